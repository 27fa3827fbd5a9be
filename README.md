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

<img src="doc/figures/top_eco2_routed.png" width="360" alt="salu routed, release 1.4: the band with the program table at its two ends on the north, four banks in two rows">

The routed top of release 1.4 (run record ECO 2, layout E2, which the
release run at commit f6222c0 repeated with the same sign-off figures):
the band on the north with the program-table macros at its ends, banks 0
and 1 below it, banks 2 and 3 in the south row. It is release 1.2's top
with ECO 2's 12 new cells in the control port.

**Release 1.4 is commit f6222c0 (tag `v1.4`): ECO 2 on release 1.3.**
The control port carries out a write or a read only at its handshake. An
access that the port had taken, whose valids fell before the next edge
because the master was reset with the port, used to be carried out: a
command write then reached the core after a control reset. Releases 1.0 to
1.3 carry that fault; release 1.4 is the first without it
(`doc/spec.rst`, Control reset alone; `runs/eco-2.rst`). From a fresh clone
with an empty build folder, `make signoff SIGNOFF_FLAGS=--record` rebuilt
release 1.2, applied ECO 1 to the bank and ECO 2 to the top, made the
whole sign-off runs of the ECO bank, of release 1.3's top and of the ECO 2
top, and ran the own checks on release 1.4's layouts
(`runs/release-1.4.rst`). The ECO bank and the ECO 2 top say SIGNOFF PASS,
so release 1.4 is signed off at both levels. Release 1.3's top, run again
for the crossings entry that changed with this release, says SIGNOFF OPEN
on its frozen check alone, which `signoff` still refuses to make on a
layout equal to its start (`signoff/pending`, a `tool:` row).

Release 1.3 (commit 88be433, tag `v1.3`) is ECO 1 on release 1.2: update
code 13 becomes `SUB_SAT`. Its bank was signed off on its release run, its
top was not, by the command's verdict, for the frozen check above.
Release 1.2 (commit d4c681a, tag `v1.2`) and release 1.1 (commit 0851d0c,
tag `v1.1`) were signed off on their own runs; release 1.0 (commit
6021d8c, tag `v1.0`) passed sign-off at both levels but was not signed off,
since its port budgets failed for banks 0 and 2. `make signoff-eco1` signs
off release 1.3 as on its release run and `make signoff-base` release 1.2;
`make handoff-eco1` and `make handoff-base` write their hand-off sets.
ECO 1's own-check targets that release 1.4's run no longer needs
(`make eco-own-checks`, `make signoff-eco1`) stay in the tree and last ran
in full at commit 88be433.

### ECO 2

`eco/eco2_rtl.patch` makes the two accept states of `salu_control_port`
act only while the valids are still 1, and return to idle with no effect
otherwise; `eco/eco2_tb.patch` adds the failing sequence to `test=axi_reset`
for `ARRAY_CMD`, `PROG_WRITE`, `CLEAR`, a read and a register write.
`make` applies both after ECO 1's patches to a copy in `build/eco2`. On
release 1.3's control port the run fails (`make eco2-bench-faults`, with
two more faulty copies of the repaired port). The top's ECO (`flow/eco`,
`make eco2-top`) is a script on release 1.3's routed top: the patched top
is synthesized with the banks as black boxes, takes the routed scan
connections, and the routed database takes on its netlist where the next
state changed. The update brought 5 gates of the patched netlist in; 12
cells came and 2 went, and the new enable's loads were split into three
buffer groups. No repair round was needed on OpenROAD's extraction.
Sign-off's frozen check confirms ports, pins, pin order, outline, clock
tree and placement, with the two removed cells under except, and the
power layers M8 and M9 unchanged. `make handoff` writes release 1.4's
hand-off set.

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
extraction. `make handoff-eco1` writes release 1.3's hand-off set.

Release 1.2 took the bank's scan chains leaf by leaf after its clock tree
and added a slew ECO after routing at the top (`runs/closure-3.rst`).
Release 1.1 fixed the top's capture registers at the banks' pins, balanced
`axi_clk` to `clk` and took the top's chains leaf by leaf
(`runs/closure-2.rst`, `doc/floorplan.rst`). The RTL is frozen at commit
2701918, with one change since, the bank's test-mode reset (commit
6da4b43), and ECO 1 and ECO 2 as patches.

## Targets and measured results

All figures are from the release run of release 1.4 (commit f6222c0):
sign-off's whole runs of the ECO bank and the ECO 2 top
(`runs/signoff.csv`, `salu_bank_eco` and `salu_eco2`) and the project's own
scripts on their outputs (`make eco2-own-checks`). Paths through the
memories rest on their typical-only views, derated by 10%, and power and
drop on the memories' estimated power, so those figures are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Sign-off | SIGNOFF PASS at each level | bank: PASS, 29 checks; top (ECO 2): PASS, 30 checks; release 1.3's top: OPEN, frozen pending as a fault of the command | whole runs |
| Accesses act only at their handshake | no command without its handshake (Control reset alone) | `test=axi_reset` passes on the RTL and on the routed netlists, and fails on release 1.3's port and routed top; releases 1.0 to 1.3 carry the fault | bench; `make gate-axi-reset`, `gate-axi-reset-fault` |
| Frozen design (ECO) | bank: ports, pins, pin order, outline, clock tree, placement; top: the same, and V7 to V9 | bank: all unchanged, 844 replaced cells under except; top: all unchanged, 2 removed cells under except | sign-off frozen |
| ECO size | goals from the patch's gates at synthesis (bank 930, top 5) | bank: 3,419 added, 603 removed, 1,794 resized, 241 moved, 11,933 nets rerouted (at most 3,720, 930, 465, 13,950); top: 12 added, 2 removed, 0 resized, 0 moved, 31 nets rerouted (at most 20, 5, 2, 75) | sign-off goals |
| Setup at SS, hold at FF, both modes | no negative slack | bank +4.1 ps, +17.2 ps; top +38.1 ps, +10.1 ps (banks' minimum period +3.9 ps); TNS 0 at both | sign-off slack |
| Flat timing, top and four banks | no negative slack | setup +4.0 ps at SS and +217.0 ps at FF, hold +21.4 ps at SS and +10.1 ps at FF, in both modes, TNS 0 | `make flat-timing` |
| Bank port budgets, all four placements | inputs 40% (296.3 ps), outputs 35% (259.2 ps) | inputs at most 227.6 ps (bank 1), outputs at most 203.1 ps (bank 0) | `make port-budgets` |
| Crossings | every crossing and asynchronous input listed, with a reason | 21 crossings pass; the 19 that reach past the core synchronizer's test-mode bypass are listed by destination | sign-off crossings |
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
| SLVT share | 35% of cells at most | bank 19.0% of 33,673, top 7.8% of 52,078 (final netlists) | `make vt-share` |
| Flops and clock buffers | LVT (own target) | top: all LVT; bank: clock buffers all LVT, flops 4,073 LVT, 237 SLVT and 12 RVT of 4,322, swapped by ECO 1's repair | `make vt-share` |
| Throughput | one transaction a cycle | 1,000 results per 1,000 cycles | bench, test=workload |
| Read data to predicate | within 8 cycles | 7 cycles at the ports; 7 in every bank by instance name | bench; gate-level latency run |
| Committed write lands | within 16 cycles | 14 bounded at the ports; 10 in every bank by instance name | bench; gate-level latency run |
| `SUB_SAT` on the routed netlists | the directed test passes | 680 returned values in every bank and array, both outcomes | `make gate-eco2-sub-sat` |
| Scan | at most 2,000 flops a chain | 40 chains, longest 1,905 flops; every chain shifts on the routed netlists | `make gate-scan-bank`, `gate-scan-top` |
| Four-state start | no control output unknown after reset | none, on the routed netlists | `make gate-four-state` |
| Mutants, coverage | 85% of 30, 70% of 20 in control; coverage 90% | bank 93.3% and 100%, 100% of lines and branches; top 100% and 100%, 99.4% of lines, 98.7% of branches | sign-off mutants, coverage |
| Equivalence | routed netlist equal to the synthesized patched RTL and to the RTL | proved at both levels, with scan_en and test_mode at 0 | sign-off equiv, rtl |
| Power | estimate | bank 206.9 mW, top 883.8 mW at TT on the workload | sign-off power |

Sizes: the patched bank has 20,943 cells at synthesis and 33,673 in its
final netlist (release 1.2: 20,991 and 30,857); the patched top 36,401 at
synthesis and 52,078 in its final netlist, with the banks as blocks; 82
macros in all. Hold buffers: bank 6,815 (4,851 in release 1.2), top 5,027
(3,877 by repair and 1,150 margin buffers, as in release 1.2; ECO 2 added
none) (`make cell-kinds`). `ARRAYS_PER_BANK` is 5 (`runs/sizing.rst`).

## Open items

`signoff/pending` holds one row: the frozen check of release 1.3's top,
which `signoff` 1.6d refuses to make on a routed DEF that equals its start
byte for byte ("frozen.start is the final layout itself"). ECO 1 leaves the
top's layout as release 1.2's, so that is the expected result, and `make
eco-top-unchanged` compares the DEF and netlist in its place, in the same
run. The row's reason starts with `tool:`. It concerns release 1.3 alone:
release 1.4's top changes, and its frozen check passes. Nothing else that
sign-off or an own check judges is unmet on the release run. Weaknesses
outside that list:

- ECO 2 decides from the valids at the edge after the take. A master that
  is reset one cycle late still completes the handshake there, so the
  command runs and the port's reset then drops its response, which the
  specification allows. A master that drops a valid without a reset,
  against AXI's rules, now loses the access with no error. The repair
  also rests on the port's registers taking the control reset only at
  edge 3; a deeper or shallower synchronizer changes which accesses it
  covers.
- The new part of `test=axi_reset` runs in functional mode only (in test
  mode the port is already in reset at the handshake edge), cuts accesses
  only between the take and the handshake edge, reads only `ID`, uses one
  index and fixed data, and runs `CLEAR` at full load only. At full load
  the read 10 cycles after the release comes before a wrongly carried
  out command would take its slot, so the read once the core is idle and
  the grant predictor catch it there.
- The timings that the specification and interface now state (the
  earliest control grant, the wait limit's grant edge, the clear's last
  request grant and first slot, a refused program's finish and the
  response after a finish, a buffer entry granted at a request's arrival
  edge, the register value a read returns) describe the RTL as it stands;
  no test was added that checks each at its edge.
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
  patched copies, not the ECO layouts. On the release commit it took 64
  minutes while the release run's sign-off shared the machine, against its
  aim of 30 minutes (33 minutes for release 1.3 under a similar load); its
  time alone was not measured in this release.
- The hand-off notes' comparison of the unit's slow view with flat timing
  (within 14 ps and 5 ps, `doc/integration.rst`) was read on release 1.2;
  the hand-off sets of releases 1.3 and 1.4 passed the same check, and
  their figures were not read again into the notes.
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
  estimate and sign-off's extraction differ by -8.0 to +5.9 ps (5th to
  95th percentile) on paths between clock nets on release 1.4 (`make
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

Closed in this release: ECO 2, the control port acting only at an
access's handshake, on release 1.3's routed top with its placement, pins
and clock tree kept; the top's crossing entry for `rst_n` behind the
test-mode bypass now names its destinations, and the crossings check passes
on release 1.3's top and on release 1.4's in the release run; the
specification's statements on command acceptance in test mode and the
timings it left open.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | `salu_pkg`, the top's units (`rtl/top`), the bank's (`rtl/bank`), wrappers (`rtl/common`) |
| `models/` | behavioural models of the two macros and of the clock-gate cell |
| `tb/` | the testbench `salu_tb`, its reference model, and the gate-level runs (`tb/gate`) |
| `eco/` | ECO 1 and ECO 2: the RTL and testbench patches, and the make rules that apply them to copies and run them |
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
    make signoff          # release 1.4: release 1.2's layouts, ECO 1 on the bank, ECO 2 on the top,
                          # sign-off runs of the ECO bank, release 1.3's top and the ECO 2 top,
                          # then the own checks on release 1.4's layouts (make eco2-own-checks)
                          # (SIGNOFF_FLAGS=--record records the figures, as for a release)
    make signoff-eco1     # release 1.3's whole sign-off runs and own checks
    make signoff-base     # release 1.2's whole sign-off runs and own checks
    make eco2-bench       # testbench runs on ECO 2's patched copy (eco2-bench-faults: its fault copies)
    make handoff          # hand-off set of release 1.4 (ECO 2): GDS, LEF, Liberty, netlist, SPEF, SDC,
                          # budgets, flat timing
    make handoff-eco1     # hand-off set of release 1.3
    make handoff-base     # hand-off set of release 1.2
    make ci               # everything CI runs

CI from a fresh clone with an empty HOME at commit f6222c0, release 1.4's
commit: 14 passed, 0 failed, in 64 minutes while the release run shared
the machine. Its steps `eco-function` and `eco2-function` run the ECO
configurations' lock, design and bench checks on the patched copies; the
ECO layouts are not part of CI.

The test command is `make ci`, which `.ci/run` calls after installing what
it needs. It ends with a line of the form `N passed, N failed`.
