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

The routed top of Top scan enable and bank outputs, run 3, layout W at
commit 3dac7d8 (band on the north with the program-table macros at its
ends, banks 0 and 1 below it, banks 2 and 3 in the south row).

Both levels are **signed off**: the whole sign-off run of each says
SIGNOFF PASS. The top's whole run was made with `--record` on layout W at
commit 629670b, and `signoff/pending` is empty. The project's own checks
pass on W except the bank port budgets (see Open items).
The RTL is frozen at commit 2701918.

## Targets and measured results

Bank figures are from its whole sign-off run at commit 8144c2f
(`runs/signoff.csv`, `runs/bank-route-3.rst`), made again on 22 December
from an empty build folder at commit 629670b with the same figures. Top
sign-off figures are from its whole run on layout W at commit 629670b
(`runs/signoff.csv`, `runs/top-route-3.rst`). Flat timing, port budgets,
the threshold-voltage mix, the layout checks and the gate-level runs are
the project's own scripts (`make own-checks`), run on W's and the bank's
sign-off outputs at commit 629670b (the layout checks at c69875f, which
only adds the target that writes the settings file they read). Paths
through the memories rest on their typical-only views, derated by 10%, and
power and drop on the memories' estimated power, so those figures are
estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Sign-off | SIGNOFF PASS at each level | bank: PASS, 28 checks; top: PASS, 29 checks | whole runs |
| Setup at SS, hold at FF, both modes | no negative slack | bank +31.6 ps, +13.7 ps; top +19.3 ps, +6.5 ps; TNS 0 at both | sign-off slack |
| Flat timing, top and four banks | no negative slack | setup +27.2 ps at SS, hold +6.5 ps at FF, TNS 0, both modes | `make flat-timing` |
| Bank port budgets, all four placements | inputs 40%, outputs 35% of the period | **not met**: outputs of all four banks over (288.5 to 474.9 ps of 259.2 ps), bank 0's inputs over (307.5 ps of 296.3 ps); banks 1 to 3's inputs within | `make port-budgets` |
| Clock tree | skew and port skew within limits | bank skew 30.3 ps, port skew 8.3 ps, clock slew 34.8 ps; top port skew 8.0 ps (`clk`), 0.5 ps (`axi_clk`), clock slew 29.4 ps | sign-off clocks |
| Routing | no router violation | bank 0; top 0 after detailed routing and after the ECO stage; sign-off 0 violations, 0 shorts at both | flow, sign-off routing |
| Routing layers | bank M1 to M6, top M1 to M7, only M7 over a bank | bank none above M6; top none above M7, none over a bank off M7 | `make layout-check` |
| Static IR drop | bank 0.75%, top 2.25% of the supply | bank 0.57%; top 2.06% (VDD) and 1.98% (VSS) | sign-off ir |
| Slew | cells' limits | top: worst 0.3163 ns at SS against 0.32 ns, a bank output (`rtn_value[83]`) | sign-off electrical |
| Partition utilization | 62% | 61.8% placed, 65.9% routed (bank 148 x 112.86 um) | bank-route-2, `make layout-check` |
| Top outline | square | 316 x 316 um | floorplan |
| Channels between partitions | 12 um at most | 12.000 um | `make layout-check` |
| Monitor keep-out | no cells, no M1 to M7 wiring | none at either level | `make layout-check` |
| SLVT share | 35% of cells at most | bank 12.7%, top 11.5% (final netlists) | `make vt-share` |
| Flops and clock buffers | LVT | all LVT at both levels | `make vt-share` |
| Throughput | one transaction a cycle | 1,000 results per 1,000 cycles | bench, test=workload |
| Read data to predicate | within 8 cycles | 7 cycles at the ports; 7 in every bank by instance name | bench; `make gate-latency` |
| Committed write lands | within 16 cycles | 14 bounded at the ports; 10 in every bank by instance name | bench; `make gate-latency` |
| Scan | at most 2,000 flops a chain | 40 chains, longest 1,905 flops; every chain shifts on the routed netlists | `make gate-scan-bank`, `gate-scan-top` |
| Four-state start | no control output unknown after reset | none, on the routed netlists | `make gate-four-state` |
| Coverage | 90% of lines and branches | top 99.4% and 98.6%, bank 100% and 100% | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control | bank 90% and 100%, top 100% and 100% | sign-off mutants |
| Equivalence | routed netlist equal to the RTL | proved at both levels on the final netlists of W and of the bank, with scan_en and test_mode at 0 | `make equivalence` |

Sizes: the bank has 20,872 cells at synthesis and 31,923 in its final
netlist; the top 36,251 at synthesis and 76,980 in its final netlist, with
the banks as blocks (cell counts of `make vt-share`); 82 macros in all. The
plan's estimate of 58,000 cells a bank is about three times what the
function synthesizes to, so `ARRAYS_PER_BANK` is 5, the nearest value in
its range (`runs/sizing.rst`). The outlines are set from the placed area at
the frozen RTL: the bank at 61.8% (16,703 um² of die), the top 316 x 316 um
(99,856 um²).

## Open items

`signoff/pending` is empty: nothing that sign-off judges is open.

Misses and weaknesses outside sign-off's list:

- Bank port budgets (`make port-budgets`, a failing own check): on W the
  top's part of the return paths from all four banks takes more than the
  35% of the period that the bank's constraints leave it (bank 0 474.9 ps
  at `rtn_value[114]`, bank 2 426.5 ps, bank 3 307.5 ps, bank 1 288.5 ps,
  against 259.2 ps), and bank 0's input `iss_immediate[121]` arrives
  after its 40% (307.5 ps of 296.3 ps). The capture registers of banks 0
  and 1 stand in the band, which no fence ties to the banks' pins, and
  those of banks 2 and 3 along the whole width of their channel. The same
  paths meet setup in flat timing (the least margin +31.7 ps, bank 0's
  outputs), because the banks' own paths are shorter than their budgets.
  Two trials that moved the registers to the banks' pins after global
  placement failed, one with 662 router violations, the other with -81.8
  ps of setup slack after global routing (trials X and Y in
  `runs/top-route-3.rst`).
- The banks' outputs leave the top little slew margin: `rtn_value[83]`
  reaches 0.3163 ns at SS against 0.32 ns with a BUFx2 on the pin, since
  the bank's view starts its transition table at the bank's own 31 fF of
  wire. The bank's own sign-off, with 5 fF on every output, passes.
- The top's hold margin at FF is 6.5 ps (a scan shift path in the request
  buffer), in sign-off and in flat timing alike.
- The floorplan's setup repair at both levels swaps the Vt of logic cells
  under wire-load estimates and places cells of the barred `*xp*` sizes,
  which later repairs only partly take out.
- Three of the bank's mutants survive and no port-level test can reach
  them: a register-file read enable without its macro select (the extra
  read's data is never captured, twice) and one macro's write clock
  inverted (the write lands half a cycle early, and the lock keeps any read
  of that entry at least five cycles away). The specification gives the
  argument (Verification, Faults that no port can show).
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
    make model            # protocol models, outside CI
    make synth            # bank, its layout and views, then the top
    make layout           # both levels to GDS, with pictures
    make check-floorplan  # placed design against floorplan and scan targets
    make function         # sign-off's lock, design, bench, coverage and mutant checks
    make layout-signoff   # sign-off's routing and slack checks on each routed level
    make equivalence      # routed netlists against the RTL
    make gate             # scan shift, four-state and latency runs on the routed netlists
    make signoff          # whole sign-off runs of both levels, then the own checks
    make handoff          # hand-off set: GDS, LEF, Liberty, netlist, SPEF, SDC, budgets, flat timing
    make ci               # everything CI runs

The test command is `make ci`, which `.ci/run` calls after installing what
it needs. It ends with a line of the form `N passed, N failed`.
