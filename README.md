# Bequia-SALU

Bequia-SALU is the atomic stateful register unit of a programmable switch's
match-action stage, in ASAP7 at 1.35 GHz (740.7 ps). Each cycle it takes one
request from the match logic on a credit link, locks the request's 9-bit
index, reads up to four of its twenty 512 x 64-bit register arrays, evaluates
a condition and two candidate updates in each, combines the conditions into
one predicate, and writes all selected arrays or none. One result leaves for
the next stage for every request. The top level `salu` holds the lock table,
scheduler, program table, crossbars, predicate logic and an AXI4-Lite control
port, and four copies of the hardened partition `salu_bank`, each with five
arrays of four two-port register-file macros.

<img src="doc/figures/top_routed.png" width="360" alt="salu routed: the band with the program table at its two ends on the north, four banks in two rows">

The routed top of release 1.2 (commit d4c681a): the band on the north with
the program-table macros at its ends, banks 0 and 1 below it, banks 2 and
3 in the south row.

**Release 1.2 is commit d4c681a (tag `v1.2`), and the design is signed
off on its release run.** From a fresh clone at that commit with an empty
build folder, `make signoff SIGNOFF_FLAGS=--record` rebuilt both levels to
GDS and made both whole sign-off runs: the bank says SIGNOFF PASS (28
checks) and the top says SIGNOFF PASS (29 checks), and every own check
passed, the bank port budgets in all four placements among them
(`runs/release-1.2.rst`). The figures are recorded in `runs/signoff.csv`.
Release 1.1 (commit 0851d0c, tag `v1.1`) was signed off on its own run;
release 1.0 (commit 6021d8c, tag `v1.0`) passed sign-off at both levels
but was not signed off, since its port budgets failed for banks 0 and 2.

Release 1.2 takes the bank's scan chains leaf by leaf after its clock tree,
as the top's already were, and adds a slew ECO after routing at the top
that repairs on OpenROAD's extraction, which sign-off reads, where the
router's own extraction had read long parallel wires over the north banks
up to 22% light (`runs/closure-3.rst`). The same top flow closes on two
bank builds: release 1.0's bank and this release's. Release 1.1 fixed the
top's capture registers at the banks' pins, balanced `axi_clk` to `clk`
and took the top's chains leaf by leaf (`runs/closure-2.rst`,
`doc/floorplan.rst`). The RTL is frozen at commit 2701918, with one change
since, the bank's test-mode reset (commit 6da4b43).

## Targets and measured results

All figures are from the release run of release 1.2: sign-off's whole
runs of both levels (`runs/signoff.csv`) and the project's own scripts on
their outputs (`make own-checks`). Paths through the memories rest on
their typical-only views, derated by 10%, and power and drop on the
memories' estimated power, so those figures are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Sign-off | SIGNOFF PASS at each level | bank: PASS, 28 checks; top: PASS, 29 checks | whole runs |
| Setup at SS, hold at FF, both modes | no negative slack | bank +37.4 ps, +14.6 ps; top +38.1 ps, +10.1 ps; TNS 0 at both | sign-off slack |
| Flat timing, top and four banks | no negative slack | setup +36.0 ps at SS and +218.5 ps at FF, hold +21.4 ps at SS and +10.1 ps at FF, in both modes, TNS 0 | `make flat-timing` |
| Bank port budgets, all four placements | inputs 40% (296.3 ps), outputs 35% (259.2 ps) | inputs at most 229.3 ps (bank 1), outputs at most 201.4 ps (bank 0) | `make port-budgets` |
| Skew between `axi_clk` and `clk` at crossings | within 40 ps (own target) | -10.8 to +9.9 ps at SS, -5.9 to +4.2 ps at FF | `make crossing-skew` |
| Clock tree | skew and port skew within limits | top: skew 30.2 ps, port skew 10.3 ps, clock slew 31.7 ps; bank: skew 24.5 ps, port skew 6.8 ps, clock slew 53.4 ps | sign-off clocks |
| Routing | no router violation | 0 at both levels, 0 after the top's ECO stages; sign-off routing passes | flow, sign-off routing |
| Slew at SS | 320 ps | every pin within it on sign-off's extraction; the top's slew ECO sized up two drivers | sign-off electrical, flow |
| Routing layers | bank M1 to M6, top M1 to M7, only M7 over a bank | as specified | `make layout-check` |
| Static IR drop | bank 0.75%, top 2.25% of the supply | bank 0.46%, top 2.06% | sign-off ir |
| Partition utilization | 62% | 65.3% routed (bank 148 x 112.86 um) | `make layout-check` |
| Outlines | bank 16,703.3 um², top 99,856 um² (goals) | 16,703 um², 99,856 um² | sign-off goals |
| Channels between partitions | 12 um at most | 12.000 um | `make layout-check` |
| Monitor keep-out | no cells, no M1 to M7 wiring | none at either level | `make layout-check` |
| SLVT share | 35% of cells at most | bank 19.3% of 30,857, top 7.8% of 52,068 (final netlists) | `make vt-share` |
| Flops and clock buffers | LVT | all LVT at both levels | `make vt-share` |
| Throughput | one transaction a cycle | 1,000 results per 1,000 cycles | bench, test=workload |
| Read data to predicate | within 8 cycles | 7 cycles at the ports; 7 in every bank by instance name | bench; `make gate-latency` |
| Committed write lands | within 16 cycles | 14 bounded at the ports; 10 in every bank by instance name | bench; `make gate-latency` |
| Scan | at most 2,000 flops a chain | 40 chains, longest 1,905 flops; every chain shifts on the routed netlists | `make gate-scan-bank`, `gate-scan-top` |
| Four-state start | no control output unknown after reset | none, on the routed netlists | `make gate-four-state` |
| Mutants | 85% of 30, 70% of 20 in control | bank 93.3% and 100%, top 100% and 100% | sign-off mutants |
| Equivalence | routed netlist equal to the RTL | proved at both levels, with scan_en and test_mode at 0 | sign-off equiv |
| Power | estimate | bank 206.8 mW, top 883.6 mW at TT on the workload | sign-off power |

Sizes: the bank has 20,991 cells at synthesis and 30,857 in its final
netlist; the top 36,285 at synthesis and 52,068 in its final netlist (86,044
in release 1.0), with the banks as blocks; 82 macros in all. Hold buffers:
bank 4,851 (5,826 in release 1.1), top 5,027 (4,929 in release 1.1, 26,769
in release 1.0) (`make cell-kinds`). `ARRAYS_PER_BANK` is 5
(`runs/sizing.rst`).

## Open items

`signoff/pending` is empty: nothing that sign-off or an own check judges is
unmet on the release run. Weaknesses outside that list:

- The flow repairs setup and hold on the router's extraction, which reads
  long parallel wires over the north banks up to 22% (one 5 fF net 35%)
  lighter than sign-off's and most M2 wiring 20% heavier
  (`make extraction-correlation`). The slew ECO repairs slew on sign-off's
  extraction; timing is left to the margins. The wires from the band's
  edge to the south banks' pins run about 120 um over a bank, where no
  repeater can stand, and the ECO's only repair is a larger driver (a
  BUFx24 now on one such net). The top is still sensitive to its netlist
  there, and detailed routing can take such a net far from its global
  route (238 um of wire for 119 um apart on the net the ECO repaired).
- The ECO's slew margin holds the cells' 320 ps limit less 5%; a pin with
  a tighter limit of its own (a bank input, from the bank's view) is held
  to that limit without the margin.
- The hold margin at the top is 10.1 ps at FF in sign-off and in flat
  timing, with 8 ps of hold uncertainty and 5% OCV on top. The flow's
  estimate and sign-off's extraction differ by -7 to +15 ps on paths
  between clock leaves (`make hold-correlation`, release 1.1), so 1,150
  margin buffers stand before register inputs under 16 ps of hold in the
  flow.
- The router's crosstalk buffers are off at the top; sign-off times no
  crosstalk, so its effect on the nets over the banks is not known.
- Two of the bank's mutants survive sign-off's draw (93.3% caught): a
  register-file read enable without its macro select. The testbench's
  bound checker stops such a fault in `make bench`, but sign-off's
  testbench may not reach inside the design. The specification gives the
  argument (Verification, Faults that no port can show).
- The equivalence checks hold `scan_en` and `test_mode` at 0, so test-mode
  behaviour is covered by simulation only.
- The bank's global route ends over its adjusted capacity above the
  reserved area; detailed routing ends clean.
- The macro count is 82 (80 register files and 2 program-table macros),
  not the 66 that the requirements' introduction gives; see
  `runs/sizing.rst`.
- The banks' clock pins lead the top's registers by less than the banks'
  insertion delay, since the top's tree is shorter: in release 1.1 the
  banks' registers were clocked 22 ps (banks 0 and 1) and 38 ps (banks 2
  and 3) after the top's at FF (`doc/integration.rst`); release 1.2's
  port-budget run reads the banks' mean arrival at SS 312.0 to 325.3 ps
  against the top's 292.3 ps. The port budgets pass with it.
- The layouts of `runs/closure-2.rst` before A10 carry a scan reorder fault
  (a repair buffer shared with functional loads was moved), found by the
  release 1.1 candidate's sign-off (`runs/release-1.1.rst`); their timing
  figures were read without a check of their function.

Closed in this release: the top's flow closes on two bank builds, release
1.0's bank (layout A11) and bank C (layout C2, the release's), which the
release 1.1 request asked for; the bank's scan chains are taken leaf by
leaf, cutting its clock-tree hold buffers from 4,828 to 3,829.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | `salu_pkg`, the top's units (`rtl/top`), the bank's (`rtl/bank`), wrappers (`rtl/common`) |
| `models/` | behavioural models of the two macros and of the clock-gate cell |
| `tb/` | the testbench `salu_tb`, its reference model, and the gate-level runs (`tb/gate`) |
| `model/` | protocol models of locks, grants, commits and releases |
| `constraints/` | SDC by level and mode |
| `flow/` | flow settings and hooks by level: floorplan, pins, power grid, scan, placement, clock trees, routing |
| `scripts/` | the project's own checks: floorplan and layout, flat timing, port budgets, threshold-voltage mix, scan chains, bump plan; the hand-off set |
| `signoff/` | sign-off configurations, the specification's limits, the bump plan's feed points, pending items |
| `doc/` | specification, interface, floorplan, integration notes, protocol model, design review |
| `runs/` | run table, run records and the sign-off record |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |

## Building

The project needs the installed sign-off command `signoff`, OpenROAD with
OpenROAD-flow-scripts (`FLOW_HOME`), KLayout, Verilator, and the synthesis,
layout, simulation and equivalence tools named in `tools/README.rst`.
Rumur (Debian package `rumur`) runs the protocol models. Layout runs use 8
threads (`NUM_CORES`); their results are repeatable at that count.

    make bench            # testbench on the RTL
    make bench-faults     # testbench runs that must fail on faulty copies of the RTL
    make model            # protocol models, outside CI
    make synth            # bank, its layout and views, then the top
    make layout           # both levels to GDS, with pictures
    make check-floorplan  # placed design against floorplan and scan targets
    make function         # sign-off's lock, design, bench, coverage and mutant checks
    make layout-signoff   # sign-off's routing and slack checks on each routed level
    make equivalence      # routed netlists against the RTL
    make gate             # scan shift, four-state and latency runs on the routed netlists
    make signoff          # whole sign-off runs of both levels, then the own checks
                          # (SIGNOFF_FLAGS=--record records the figures, as for a release)
    make handoff          # hand-off set of release 1.3 (ECO 1): GDS, LEF, Liberty, netlist, SPEF, SDC,
                          # budgets, flat timing
    make handoff-base     # hand-off set of release 1.2
    make ci               # everything CI runs

CI from a fresh clone with an empty HOME at commit d4c681a, release 1.2's
commit: 12 passed, 0 failed, in 34 minutes while the release run shared
the machine (release 1.1's took 27 minutes alone).

The test command is `make ci`, which `.ci/run` calls after installing what
it needs. It ends with a line of the form `N passed, N failed`.
