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

The routed top of release 1.2 (commit d4c681a), which release 1.3 keeps:
the band on the north with the program-table macros at its ends, banks 0
and 1 below it, banks 2 and 3 in the south row.

**Release 1.3 is commit 88be433 (tag `v1.3`): ECO 1 on release
1.2.** Update code 13, unassigned until then, becomes `SUB_SAT`, S - A
saturated at 0, which meters and token buckets need
(`doc/spec.rst`, `doc/interface.rst`). From a fresh clone with an empty
build folder, `make signoff SIGNOFF_FLAGS=--record` rebuilt release 1.2,
applied the ECO at both levels and made both ECO sign-off runs, then ran
the own checks on the ECO layouts (`runs/release-1.3.rst`). The bank says
SIGNOFF PASS (29 checks). The top says SIGNOFF OPEN: 29 checks pass, and its
only miss is the frozen check, which `signoff` refuses to make on a layout
equal to its start (`signoff/pending`, a `tool:` row). ECO 1 leaves the
top's netlist, placement and wiring as release 1.2's, and `make
eco-top-unchanged` proves the routed DEF and netlist equal in its place.
Every own check passes. The top is therefore not signed off by the
command's verdict; the bank is.

Release 1.2 (commit d4c681a, tag `v1.2`) and release 1.1 (commit 0851d0c,
tag `v1.1`) were signed off on their own runs; release 1.0 (commit
6021d8c, tag `v1.0`) passed sign-off at both levels but was not signed off,
since its port budgets failed for banks 0 and 2. `make signoff-base` still
signs release 1.2 off: on the release 1.3 clone both levels said SIGNOFF
PASS and every own check passed. `make handoff-base` writes its hand-off
set.

### ECO 1

<img src="doc/figures/bank_eco_routed.png" width="300" alt="salu_bank after ECO 1: register-file columns along the south edge, the monitor keep-out in the middle">

The routed bank after ECO 1, from the release run at commit 88be433.

`rtl/` and `tb/` are release 1.2's and stay so, since the specification's
lock holds them, and `make` still rebuilds release 1.2's databases exactly.
`eco/` holds the change: `eco/rtl.patch` adds the case arm to
`salu_update_unit` and the constant to `salu_pkg`, and `eco/tb.patch` the
reference model, the directed test `+test=sub_sat` that every bank and
array runs in both outcomes, and the new code in the workload. `make`
applies both to a copy in `build/eco` and refuses a patch that needs an
offset or fuzz. The top passes the update codes to the banks unchanged, so
the logic change is the bank's alone.

The bank's ECO (`flow/eco`) is a script on release 1.2's routed bank:
the patched RTL is synthesized, the routed database takes on its netlist
at the registers whose next state changed (930 gates of the patched
netlist come in, 732 cells go), the drivers of the new broadcast selects
are placed among their loads and their nets split into buffer groups, the
unchanged cells stay where they were, and repair rounds on OpenROAD's
extraction, which sign-off reads, close slew, setup and hold. Pins, pin
order, outline and clock tree are unchanged and no flop is added, which
sign-off's frozen check confirms (`runs/eco-1.rst`). The top is signed off
again on the ECO bank's views, which are timed on the bank's ECO sign-off
extraction. `make handoff` writes release 1.3's hand-off set.

Release 1.2 took the bank's scan chains leaf by leaf after its clock tree
and added a slew ECO after routing at the top (`runs/closure-3.rst`).
Release 1.1 fixed the top's capture registers at the banks' pins, balanced
`axi_clk` to `clk` and took the top's chains leaf by leaf
(`runs/closure-2.rst`, `doc/floorplan.rst`). The RTL is frozen at commit
2701918, with one change since, the bank's test-mode reset (commit
6da4b43), and ECO 1 as a patch.

## Targets and measured results

All figures are from the release run of release 1.3 (commit 88be433):
sign-off's whole runs of the ECO bank and the ECO top (`runs/signoff.csv`,
`salu_bank_eco` and `salu_eco`) and the project's own scripts on their
outputs (`make eco-own-checks`). Paths through the memories rest on their
typical-only views, derated by 10%, and power and drop on the memories'
estimated power, so those figures are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Sign-off | SIGNOFF PASS at each level | bank: PASS, 29 checks; top: OPEN, 29 checks pass, frozen pending as a fault of the command | whole runs |
| Frozen design (ECO) | bank: ports, pins, pin order, outline, clock tree, placement; top: netlist, placement, pins, outline, clock tree, every layer | bank: all unchanged, 844 replaced cells under except; top: DEF and netlist equal to release 1.2's | sign-off frozen; `make eco-top-unchanged` |
| ECO size (goals from 930 patch gates) | added 3,720, removed 930, moved 465, rerouted 13,950 at most | 3,419 added, 603 removed, 1,794 resized, 241 moved, 11,933 nets rerouted | sign-off goals |
| Setup at SS, hold at FF, both modes | no negative slack | bank +4.1 ps, +17.2 ps; top +38.1 ps, +10.1 ps (banks' minimum period +3.9 ps); TNS 0 at both | sign-off slack |
| Flat timing, top and four banks | no negative slack | setup +4.0 ps at SS and +217.0 ps at FF, hold +21.4 ps at SS and +10.1 ps at FF, in both modes, TNS 0 | `make flat-timing` |
| Bank port budgets, all four placements | inputs 40% (296.3 ps), outputs 35% (259.2 ps) | inputs at most 227.6 ps (bank 1), outputs at most 203.1 ps (bank 0) | `make port-budgets` |
| Skew between `axi_clk` and `clk` at crossings | within 40 ps (own target) | -10.8 to +9.9 ps at SS, -5.9 to +4.2 ps at FF | `make crossing-skew` |
| Clock tree | skew and port skew within limits | top: skew 30.2 ps, port skew 10.3 ps, clock slew 31.7 ps; bank: skew 28.0 ps, port skew 8.4 ps, clock slew 54.2 ps | sign-off clocks |
| Routing | no router violation | 0 at both levels and after every ECO round; sign-off routing passes | flow, sign-off routing |
| Slew at SS | 320 ps | every pin within it on sign-off's extraction | sign-off electrical |
| Routing layers | bank M1 to M6, top M1 to M7, only M7 over a bank | as specified | `make layout-check` |
| Static IR drop | bank 0.75%, top 2.25% of the supply | bank 0.46%, top 2.06% | sign-off ir |
| Partition utilization | 62% | 66.5% routed (bank 148 x 112.86 um), within the layout check's 5 points | `make layout-check` |
| Outlines | bank 16,703.3 um², top 99,856 um² (goals) | 16,703 um², 99,856 um² | sign-off goals |
| Channels between partitions | 12 um at most | 12.000 um | `make layout-check` |
| Monitor keep-out | no cells, no M1 to M7 wiring | none at either level | `make layout-check` |
| SLVT share | 35% of cells at most | bank 19.0% of 33,673, top 7.8% of 52,068 (final netlists) | `make vt-share` |
| Flops and clock buffers | LVT | all LVT at both levels | `make vt-share` |
| Throughput | one transaction a cycle | 1,000 results per 1,000 cycles | bench, test=workload |
| Read data to predicate | within 8 cycles | 7 cycles at the ports; 7 in every bank by instance name | bench; gate-level latency run |
| Committed write lands | within 16 cycles | 14 bounded at the ports; 10 in every bank by instance name | bench; gate-level latency run |
| `SUB_SAT` on the routed netlists | the directed test passes | 680 returned values in every bank and array, both outcomes | `make gate-sub-sat` |
| Scan | at most 2,000 flops a chain | 40 chains, longest 1,905 flops; every chain shifts on the routed netlists | `make gate-scan-bank`, `gate-scan-top` |
| Four-state start | no control output unknown after reset | none, on the routed netlists | `make gate-four-state` |
| Mutants, coverage | 85% of 30, 70% of 20 in control; coverage 90% | bank 93.3% and 100%, 100% of lines and branches; top 100% and 100% | sign-off mutants, coverage |
| Equivalence | routed netlist equal to the synthesized patched RTL and to the RTL | proved at both levels, with scan_en and test_mode at 0 | sign-off equiv, rtl |
| Power | estimate | bank 206.9 mW, top 883.8 mW at TT on the workload | sign-off power |

Sizes: the patched bank has 20,943 cells at synthesis and 33,673 in its
final netlist (release 1.2: 20,991 and 30,857); the top 36,285 at
synthesis and 52,068 in its final netlist, with the banks as blocks; 82
macros in all. Hold buffers: bank 6,815 (4,851 in release 1.2), top 5,027
(3,877 by repair and 1,150 margin buffers, as in release 1.2) (`make
cell-kinds`). `ARRAYS_PER_BANK` is 5 (`runs/sizing.rst`).

## Open items

`signoff/pending` holds one row: the ECO top's frozen check, which
`signoff` 1.6d refuses to make on a routed DEF that equals its start byte
for byte ("frozen.start is the final layout itself"). ECO 1 leaves the
top's layout as release 1.2's, so that is the expected result, and `make
eco-top-unchanged` compares the DEF and netlist in its place. The row's
reason starts with `tool:`; the top says SIGNOFF OPEN until the command
can make the check. Nothing else that sign-off or an own check judges is
unmet on the release run. Weaknesses outside that list:

- The ECO bank's setup margin is thin: +4.1 ps at SS in sign-off and +4.0
  ps in flat timing (release 1.2: +37.4 and +36.0 ps), on the new select
  of array 2 into the return multiplexer, and the minimum period at the
  banks' clock pins is +3.9 ps at the top. Past round 2 the ECO's repair
  gains a few ps a round at most (`runs/eco-1.rst`).
- The ECO's repair rounds hold the whole bank to the flow's hold margin of
  17 ps on OpenROAD's extraction, which release 1.2's bank did not keep,
  so most of the 1,964 hold buffers they add pad scan paths that the ECO
  did not change. A hold aim at release 1.2's own level was not run.
- The bank's utilization after the ECO is 66.5%, 0.5 points under the
  layout check's bound of the 62% target plus 5 points; a larger change
  would need room.
- Cell kinds counts 190 of the netlist update's new gates as logic, since
  they keep their synthesized names; the ECO's list of added cells has
  them.
- CI runs the ECO configurations' lock, design and bench checks on the
  patched copy, not the ECO layout, which would take CI past its 30
  minutes (33 minutes on the release commit; the ECO stages took about
  15 more in the release run).
- The hand-off notes' comparison of the unit's slow view with flat timing
  (within 14 ps and 5 ps, `doc/integration.rst`) was read on release 1.2;
  release 1.3's hand-off set passed the same check, and its figures were
  not read again into the notes.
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
- The top's slew ECO holds the cells' 320 ps limit less 5%; a pin with
  a tighter limit of its own (a bank input, from the bank's view) is held
  to that limit without the margin.
- The hold margin at the top is 10.1 ps at FF in sign-off and in flat
  timing, with 8 ps of hold uncertainty and 5% OCV on top. The flow's
  estimate and sign-off's extraction differ by -8.0 to +5.8 ps (5th to
  95th percentile) on paths between clock nets on release 1.3 (`make
  hold-correlation`), so 1,150 margin buffers stand before register inputs
  under 16 ps of hold in the flow.
- The router's crosstalk buffers are off at the top; sign-off times no
  crosstalk, so its effect on the nets over the banks is not known.
- Two of the bank's mutants survive sign-off's draw (93.3% caught): a
  register-file read enable without its macro select. The testbench's
  bound checker stops such a fault in `make bench`, but sign-off's
  testbench may not reach inside the design. The specification gives the
  argument (Verification, Faults that no port can show).
- A second draw of the patched bank's mutants (seed 2, outside sign-off)
  caught 75% of the control mutants, against sign-off's 100% on its own
  draw; the survivors were not traced to a missing test.
- The equivalence checks hold `scan_en` and `test_mode` at 0, so test-mode
  behaviour is covered by simulation only.
- The bank's global route ends over its adjusted capacity above the
  reserved area; detailed routing ends clean.
- The macro count is 82 (80 register files and 2 program-table macros),
  not the 66 that the requirements' introduction gives; see
  `runs/sizing.rst`.
- The banks' clock pins lead the top's registers by less than the banks'
  insertion delay, since the top's tree is shorter: on release 1.3 the
  banks' registers are clocked 9.3 to 9.8 ps (banks 0 and 1) and 23.1 to
  26.1 ps (banks 2 and 3) after the top's in flat timing at FF (`make
  integration-figures`, `doc/floorplan_note.rst`). The port budgets pass
  with it.
- The layouts of `runs/closure-2.rst` before A10 carry a scan reorder fault
  (a repair buffer shared with functional loads was moved), found by the
  release 1.1 candidate's sign-off (`runs/release-1.1.rst`); their timing
  figures were read without a check of their function.

Closed in this release: ECO 1, the saturating subtract as update code 13,
on release 1.2's routed bank with its placement, pins and clock tree kept,
and the integration notes' clock lead, crossing bounds and hold
correlation measured again on the release run.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | `salu_pkg`, the top's units (`rtl/top`), the bank's (`rtl/bank`), wrappers (`rtl/common`) |
| `models/` | behavioural models of the two macros and of the clock-gate cell |
| `tb/` | the testbench `salu_tb`, its reference model, and the gate-level runs (`tb/gate`) |
| `eco/` | ECO 1: the RTL and testbench patches, and the make rules that apply them to a copy and run it |
| `model/` | protocol models of locks, grants, commits and releases |
| `constraints/` | SDC by level and mode |
| `flow/` | flow settings and hooks by level: floorplan, pins, power grid, scan, placement, clock trees, routing; the ECO stages (`flow/eco`) |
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
    make signoff          # release 1.2's layouts, ECO 1 at both levels, the ECO sign-off runs,
                          # then the own checks on the ECO layouts (make eco-own-checks)
                          # (SIGNOFF_FLAGS=--record records the figures, as for a release)
    make signoff-base     # release 1.2's whole sign-off runs and own checks
    make handoff          # hand-off set of release 1.3 (ECO 1): GDS, LEF, Liberty, netlist, SPEF, SDC,
                          # budgets, flat timing
    make handoff-base     # hand-off set of release 1.2
    make ci               # everything CI runs

CI from a fresh clone with an empty HOME at commit 88be433, release 1.3's
commit: 13 passed, 0 failed, in 33 minutes while the release run shared
the machine. Its step `eco-function` runs the ECO configurations' lock,
design and bench checks on the patched copy; the ECO layout is not part
of CI.

The test command is `make ci`, which `.ci/run` calls after installing what
it needs. It ends with a line of the form `N passed, N failed`.
