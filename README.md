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

The routed top of Top grid, crossing and ECO stage, run 2, layout R at
commit d1d5d86 (band on the north with the program-table macros at its
ends, banks 0 and 1 below it, banks 2 and 3 in the south row).

The bank `salu_bank` is **signed off**: its whole sign-off run says SIGNOFF
PASS. The top `salu` is **not signed off**. It is routed to a GDS with the
banks merged in, with no router violation left, and its whole sign-off run
on layout R (commit d1d5d86) passes routing, DRC, LVS, IR drop, slack and
clocks, and fails on the slew of its scan-enable tree and on the recorded
cell area (`signoff/pending`).
The RTL is frozen at commit 2701918.

## Targets and measured results

Bank figures are from its whole sign-off run at commit 8144c2f
(`runs/signoff.csv`, `runs/bank-route-3.rst`), made again on 22 December
from an empty build folder with the same figures. Top sign-off figures are
from its whole run on layout R at commit d1d5d86 (`runs/top-route-2.rst`),
not recorded; `runs/signoff.csv` still holds the run on trial L.
Flat timing and port budgets are the project's own scripts (`make
own-checks`), last run on layout P (commit a5c2cc2, `runs/top-route-2.rst`)
and not yet on R; the threshold-voltage mix, the layout checks and the
gate-level figures (`make gate`) are from the runs on trial L's netlists
and were not run again on P or R. Paths through the memories rest on their
typical-only views, derated by 10%, and power and drop on the memories'
estimated power, so those figures are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Sign-off | SIGNOFF PASS at each level | bank: PASS, 28 checks; top (layout R): 24 pass, electrical open on scan-enable slew, record fails on cell area | whole runs |
| Setup at SS, hold at FF, both modes | no negative slack | bank +31.6 ps, +13.7 ps; top (R) +13.2 ps, +1.5 ps | sign-off slack |
| Flat timing, top and four banks | no negative slack | layout P: setup +16.3 ps at SS, hold +5.3 ps at FF; not run on R | `make flat-timing` |
| Bank port budgets, all four placements | inputs 40%, outputs 35% of the period | layout P: inputs within budget; outputs of all four banks over (311 to 488 ps of 259.2 ps), though those paths meet setup | `make port-budgets` |
| Clock tree | skew and port skew within limits | bank skew 30.3 ps, port skew 8.3 ps, clock slew 34.8 ps; top (R) port skew 15.4 ps, clock slew 32.0 ps | sign-off clocks |
| Routing | no router violation | bank 0; top (R) 1 left by the router, 0 after the ECO stage; sign-off 0 violations, 0 shorts | flow, sign-off routing |
| Routing layers | bank M1 to M6, top M1 to M7, only M7 over a bank | bank none above M6; top none above M7, but 135 shapes over banks off M7 at that corner | `make layout-check` |
| Static IR drop | bank 0.75%, top 2.25% of the supply | bank 0.57%; top (R) 2.06% (VDD) and 1.98% (VSS) | sign-off ir |
| Partition utilization | 62% | 61.8% placed, 65.7% routed (bank 148 x 112.86 um) | bank-route-2 |
| Top outline | square | 316 x 316 um | floorplan |
| Channels between partitions | 12 um at most | 12.000 um | `make layout-check` |
| Monitor keep-out | no cells, no M1 to M7 wiring | none at either level | `make layout-check` |
| SLVT share | 35% of cells at most | bank 14.8%, top 9.0% (final netlists) | `make vt-share` |
| Flops and clock buffers | LVT | all LVT at both levels | `make vt-share` |
| Throughput | one transaction a cycle | 1,000 results per 1,000 cycles | bench, test=workload |
| Read data to predicate | within 8 cycles | 7 cycles at the ports; 7 in every bank by instance name | bench; `make gate-latency` |
| Committed write lands | within 16 cycles | 14 bounded at the ports; 10 in every bank by instance name | bench; `make gate-latency` |
| Scan | at most 2,000 flops a chain | 40 chains, longest 1,905 flops; every chain shifts on the routed netlists | `make gate-scan-bank`, `gate-scan-top` |
| Four-state start | no control output unknown after reset | none, on the routed netlists | `make gate-four-state` |
| Coverage | 90% of lines and branches | top 99.4% and 98.6%, bank 100% and 100% | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control | bank 90% and 100%, top 100% and 100% | sign-off mutants |
| Equivalence | routed netlist equal to the RTL | proved at both levels, with scan_en and test_mode at 0 | `make equivalence` |

Sizes: the bank has 20,872 cells at synthesis and 31,288 routed; the top
36,425 at synthesis and 74,903 routed, with the banks as blocks; 82 macros
in all. The plan's estimate of 58,000 cells a bank is about three times what
the function synthesizes to, so `ARRAYS_PER_BANK` is 5, the nearest value in
its range (`runs/sizing.rst`). The outlines are set from the placed area at
the frozen RTL: the bank at 61.8% (16,703 um² of die), the top 316 x 316 um
(99,856 um²).

## Open items

The rows of `signoff/pending` and their causes, from the top's whole run
on layout R:

- Electrical, slew at SS: the repairs after the clock tree had sized the
  scan-enable tree's BUFx6f down to BUFx2 and BUFx3, and 153 flop pins came
  out over 0.32 ns on layout P. With the whole tree kept as built (R), the
  flops' pins meet the limit, but 50 inputs of the tree's second level
  reach up to 0.87 ns at the ends of nets that span half the die. A trial
  that kept only the level next to the flops and left the upper levels to
  the repairs (layout S, not committed; sign-off's electrical check alone)
  still left pins over the limit, the worst at bank 2's `scan_en` pin and
  at capture flops of `u_return_path`: 45 pins at SS, the worst 0.43 ns.
  The upper levels need
  buffering by distance when the tree is built.
- Record: the cell area, 11,450 um² on R against the recorded 11,023 um²;
  the next whole run made with `--record` renews the record.

Other weaknesses, not in sign-off's list:

- Flat timing and the port budgets were not run on layout R, nor the
  threshold-voltage mix, layout checks and gate-level runs on P or R.
- The port-budget check finds the return paths of all four banks over
  their 35% output budget in the flat layout of P (up to 488 ps of 259.2
  ps): the capture registers sit far from the bank pins, behind chains of
  up to six BUFx2, though the same paths meet setup there.
- The floorplan's setup repair at both levels swaps the Vt of logic cells
  under wire-load estimates and places cells of the barred `*xp*` sizes,
  which later repairs only partly take out.
- Three of the bank's mutants survive and no port-level test can reach
  them: a register-file read enable stuck at 1 (the extra read's data is
  never captured, twice) and one macro's write clock inverted (the write
  lands half a cycle early, and the lock keeps any read of that entry at
  least five cycles away).
- With `test_mode` at 1 the bank bypasses its own reset register while the
  top's reset pipeline does not, so the banks leave reset one edge before
  the top. The specification does not define traffic in test mode.
- The testbench's control-reset check cannot tell a one-flop-late bypass of
  the control synchronizer from a correct one; only the core-reset check
  catches that fault.
- The equivalence checks hold `scan_en` and `test_mode` at 0, so test-mode
  behaviour is covered by simulation only.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | `salu_pkg`, the top's units (`rtl/top`), the bank's (`rtl/bank`), wrappers (`rtl/common`) |
| `models/` | behavioural models of the two macros and of the clock-gate cell |
| `tb/` | the testbench `salu_tb`, its reference model, and the gate-level runs (`tb/gate`) |
| `model/` | protocol models of locks, grants, commits and releases |
| `constraints/` | SDC by level and mode |
| `flow/` | flow settings and hooks by level: floorplan, pins, power grid, scan, placement, clock trees, routing |
| `scripts/` | the project's own checks: floorplan and layout, flat timing, port budgets, threshold-voltage mix, scan chains, bump plan |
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
    make model            # protocol models, outside CI
    make synth            # bank, its layout and views, then the top
    make layout           # both levels to GDS, with pictures
    make check-floorplan  # placed design against floorplan and scan targets
    make function         # sign-off's lock, design, bench, coverage and mutant checks
    make layout-signoff   # sign-off's routing and slack checks on each routed level
    make equivalence      # routed netlists against the RTL
    make gate             # scan shift, four-state and latency runs on the routed netlists
    make signoff          # whole sign-off runs of both levels, then the own checks
    make handoff          # GDS, LEF, Liberty, netlist, DEF, SPEF and SDC for integration
    make ci               # everything CI runs

The test command is `make ci`, which `.ci/run` calls after installing what
it needs. It ends with a line of the form `N passed, N failed`.
