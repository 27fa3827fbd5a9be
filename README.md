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

The routed top of release 1.1 (commit 0851d0c): the band on the north with
the program-table macros at its ends, banks 0 and 1 below it, banks 2 and
3 in the south row.

**Release 1.1 is commit 0851d0c (tag `v1.1`), and the design is signed
off on its release run.** From a fresh clone with an empty build folder,
`make signoff SIGNOFF_FLAGS=--record` at commit 11e68a4 rebuilt both levels
to GDS and made both whole sign-off runs: the bank says SIGNOFF PASS (28
checks) and the top says SIGNOFF PASS (29 checks), and every own check
passed, the bank port budgets in all four placements among them. The run
stopped in one own check's fault case, whose recipe never ran; commit
0851d0c mends that recipe alone, and the own checks and the hand-off set
were then made again in the same clone (`runs/release-1.1.rst`). The
figures are recorded in `runs/signoff.csv`. Release 1.0 (commit 6021d8c,
tag `v1.0`) passed sign-off at both levels but was not signed off, since
its port budgets failed for banks 0 and 2.

Release 1.1 fixes the top's capture registers at the banks' pins before
placement, balances `axi_clk` to `clk`, takes the top's scan chains leaf by
leaf after the clock tree, leaves out the router's crosstalk buffers and
repairs the routed wires on their extraction (`runs/closure-2.rst`,
`doc/floorplan.rst`). The RTL is frozen at commit 2701918, with one change
since, the bank's test-mode reset (commit 6da4b43).

## Targets and measured results

All figures are from the release run of release 1.1: sign-off's whole
runs of both levels (`runs/signoff.csv`) and the project's own scripts on
their outputs (`make own-checks`). Paths through the memories rest on
their typical-only views, derated by 10%, and power and drop on the
memories' estimated power, so those figures are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Sign-off | SIGNOFF PASS at each level | bank: PASS, 28 checks; top: PASS, 29 checks | whole runs |
| Setup at SS, hold at FF, both modes | no negative slack | bank +23.9 ps, +13.7 ps; top +36.2 ps, +9.7 ps; TNS 0 at both | sign-off slack |
| Flat timing, top and four banks | no negative slack | setup +23.4 ps at SS and +234.6 ps at FF, hold +25.2 ps at SS and +9.5 ps at FF (func), +5.0 ps at FF (shift), TNS 0 | `make flat-timing` |
| Bank port budgets, all four placements | inputs 40% (296.3 ps), outputs 35% (259.2 ps) | inputs at most 215.8 ps (bank 0), outputs at most 184.1 ps (bank 1) | `make port-budgets` |
| Skew between `axi_clk` and `clk` at crossings | within 40 ps (own target) | -8.2 to +9.3 ps at SS, -4.4 to +4.7 ps at FF | `make crossing-skew` |
| Clock tree | skew and port skew within limits | top: skew 26.3 ps, port skew 7.1 ps, clock slew 30.9 ps; bank: port skew 6.3 ps, clock slew 54.4 ps | sign-off clocks |
| Routing | no router violation | 0 at both levels, 0 after the top's ECO stage; sign-off routing passes | flow, sign-off routing |
| Routing layers | bank M1 to M6, top M1 to M7, only M7 over a bank | as specified | `make layout-check` |
| Static IR drop | bank 0.75%, top 2.25% of the supply | bank 0.46%, top 2.06% | sign-off ir |
| Partition utilization | 62% | 66.0% routed (bank 148 x 112.86 um) | `make layout-check` |
| Outlines | bank 16,703.3 um², top 99,856 um² (goals) | 16,703 um², 99,856 um² | sign-off goals |
| Channels between partitions | 12 um at most | 12.000 um | `make layout-check` |
| Monitor keep-out | no cells, no M1 to M7 wiring | none at either level | `make layout-check` |
| SLVT share | 35% of cells at most | bank 18.3% of 31,747, top 10.0% of 52,145 (final netlists) | `make vt-share` |
| Flops and clock buffers | LVT | all LVT at both levels | `make vt-share` |
| Throughput | one transaction a cycle | 1,000 results per 1,000 cycles | bench, test=workload |
| Read data to predicate | within 8 cycles | 7 cycles at the ports; 7 in every bank by instance name | bench; `make gate-latency` |
| Committed write lands | within 16 cycles | 14 bounded at the ports; 10 in every bank by instance name | bench; `make gate-latency` |
| Scan | at most 2,000 flops a chain | 40 chains, longest 1,905 flops; every chain shifts on the routed netlists | `make gate-scan-bank`, `gate-scan-top` |
| Four-state start | no control output unknown after reset | none, on the routed netlists | `make gate-four-state` |
| Mutants | 85% of 30, 70% of 20 in control | bank 93.3% and 100%, top 100% and 100% | sign-off mutants |
| Equivalence | routed netlist equal to the RTL | proved at both levels, with scan_en and test_mode at 0 | sign-off equiv |
| Power | estimate | bank 206.8 mW, top 884.5 mW at TT on the workload | sign-off power |

Sizes: the bank has 20,991 cells at synthesis and 31,747 in its final
netlist; the top 36,445 at synthesis and 52,145 in its final netlist (86,044
in release 1.0), with the banks as blocks; 82 macros in all. The top's hold
buffers fell from 26,769 in release 1.0 to 4,929 (`make cell-kinds`).
`ARRAYS_PER_BANK` is 5 (`runs/sizing.rst`).

## Open items

`signoff/pending` is empty: nothing that sign-off or an own check judges is
unmet on the release run. Weaknesses outside that list:

- The top's flow closed on one bank build, release 1.0's, and not on the
  bank with its chains taken leaf by leaf, which passes its own sign-off:
  two slews into bank 3's half of the channel read 0.351 and 0.340 ns at SS
  in sign-off, where the router's extraction read about 0.30 ns
  (`runs/closure-2.rst`, B7 to B9). So the release 1.1 request's closure
  on two bank builds is not met, and the bank keeps release 1.0's scan
  order. The top is still sensitive to its netlist where wires cross the
  north row of banks on M7, and detailed routing can take such a net far
  from its global route.
- The layouts of `runs/closure-2.rst` before A10 carry a scan reorder fault
  (a repair buffer shared with functional loads was moved), found by the
  release candidate's sign-off (`runs/release-1.1.rst`); their timing
  figures were read without a check of their function.
- The hold margin at the top is 9.7 ps at FF in sign-off and 5.0 ps in
  flat timing in shift mode, with 8 ps of hold uncertainty and 5% OCV on
  top. The flow's estimate and sign-off's extraction differ by -7 to +15 ps
  on paths between clock leaves (`make hold-correlation`), so 889 margin
  buffers stand before register inputs under 16 ps of hold in the flow.
- The router's crosstalk buffers are off at the top; sign-off times no
  crosstalk, so its effect on the nets over the banks is not known.
- Two of the bank's mutants survive sign-off's draw (93.3% caught): a
  register-file read enable without its macro select. The testbench's
  bound checker stops such a fault in `make bench`, but sign-off's
  testbench may not reach inside the design. The specification gives the
  argument (Verification, Faults that no port can show).
- The equivalence checks hold `scan_en` and `test_mode` at 0, so test-mode
  behaviour is covered by simulation only.
- The bank's global route ends 1,939 tracks over its adjusted capacity
  above the reserved area; detailed routing ends clean.
- The macro count is 82 (80 register files and 2 program-table macros),
  not the 66 that the requirements' introduction gives; see
  `runs/sizing.rst`.
- The banks' clock pins lead the top's registers by less than the banks'
  insertion delay in release 1.1, since the top's tree is shorter: the
  banks' registers are clocked 22 ps (banks 0 and 1) and 38 ps (banks 2
  and 3) after the top's at FF (`doc/integration.rst`). The port budgets
  pass with it.

Closed in this release: the bank port budgets in all four placements, the
hold buffers of the top (26,769 to 4,929), the skew between the two clocks
at their crossings (up to 194 ps to 9.3 ps), the control-reset check's
blind spot for a late test-mode bypass, and the surviving mutant with an
inverted write clock.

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
    make handoff          # hand-off set: GDS, LEF, Liberty, netlist, SPEF, SDC, budgets, flat timing
    make ci               # everything CI runs

CI from a fresh clone with an empty HOME at commit 11e68a4, the commit of
release 1.1's run, whose layouts and CI steps equal the release's: 12
passed, 0 failed, in about 28 minutes, `layout-port-budgets` among them.

The test command is `make ci`, which `.ci/run` calls after installing what
it needs. It ends with a line of the form `N passed, N failed`.
