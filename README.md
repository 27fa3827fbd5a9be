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

The routed top of Top clock tree and routing, run 1 (band on the north with
the program-table macros at its ends, banks 0 and 1 below it, banks 2 and 3
in the south row).

The bank `salu_bank` is **signed off**: its whole sign-off run says SIGNOFF
PASS. The top `salu` is **not signed off**. It is routed to a GDS with the
banks merged in and has had a whole sign-off run, which fails on the items
in `signoff/pending`: its detailed route does not close at one corner,
which leaves shorts and DRC faults, its scan-enable tree is over the slew
limit, and its power grid drops far more than its share. The
RTL is frozen at commit 2701918.

## Targets and measured results

Bank figures are from its whole sign-off run at commit e20d4cc
(`runs/signoff.csv`, `runs/bank-route-2.rst`). Top figures are from its
whole sign-off run on the layout of commit 80a18c6 (`runs/top-route-1.rst`,
trial L), recorded in `runs/signoff.csv`.
Flat timing, port budgets, the threshold-voltage mix and the layout checks
are the project's own scripts (`make own-checks`) on those two runs'
netlists and parasitics, and the gate-level figures are from `make gate` on
the same routed netlists. Paths through the memories rest on their
typical-only views, derated by 10%, and power and drop on the memories'
estimated power, so those figures are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Sign-off | SIGNOFF PASS at each level | bank: PASS, 27 checks; top: 24 pass (levels and mutants among them), fails routing, DRC, LVS, electrical and IR drop | whole runs |
| Setup at SS, hold at FF, both modes | no negative slack | bank +31.6 ps, +12.6 ps; top +7.2 ps, +5.3 ps | sign-off slack |
| Flat timing, top and four banks | no negative slack | setup -1.7 ps at SS on one endpoint; hold +5.3 ps at FF | `make flat-timing` |
| Bank port budgets, all four placements | inputs 40%, outputs 35% of the period | inputs within budget; outputs of banks 0, 1 and 2 over (271 to 434 ps of 259.2 ps) | `make port-budgets` |
| Clock tree | skew and port skew within limits | bank skew 35.0 ps, port registers within 12.0 ps, clock slew 37.0 ps; top clocks check passes | sign-off clocks |
| Routing | no router violation | bank 0; top 6,512 left by the router at bank 2's north-east corner | flow, sign-off routing |
| Routing layers | bank M1 to M6, top M1 to M7, only M7 over a bank | bank none above M6; top none above M7, but 135 shapes over banks off M7 at that corner | `make layout-check` |
| Static IR drop | bank 0.75%, top 2.25% of the supply | bank 0.37%; top 21.9% (VDD) and 15.5% (VSS) | sign-off ir |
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

The rows of `signoff/pending` and their causes, from the top's whole run:

- Detailed routing of the top does not close. The router stops with about
  6,500 violations, all within about 20 um of bank 2's north-east corner,
  where that bank's clock, commit, condition, scan and issue-control pins
  meet the foot of the north-south channel (Top clock tree and routing,
  run 1). The shorts there also fail LVS and the deck's DRC (21 spacing
  faults, all at that corner), and leave some top wires over the banks
  below M7 and a few long nets over the slew limit.
- The top's static drop is far over its 2.25%. The banks' 0.83 W reach
  their M6 pins through the top's M9, M8 and M7 straps from the bump plan's
  feed points, and M9 and M8 at 1.6 um every 21.6 um are too thin for that
  current. Each register file is counted at its Liberty power plus the
  specification's 2.5 mW (about 9.9 mW), where the requirements state 2.5
  mW; the specification's limits file sets the 2.5 mW, which sign-off adds
  to the Liberty figure.

Other weaknesses, not in sign-off's list:

- Flat timing, with the top and four banks extracted, misses setup at SS
  by 1.7 ps on one endpoint. Its parasitics item also fails on 32 carry
  outputs of the bank's full adders that the netlist leaves unconnected,
  which the script takes for nets without wires: a fault of the script.
- The port-budget check finds the return paths of banks 0, 1 and 2 over
  their 35% output budget in the flat layout (up to 434 ps of 259.2 ps),
  though the same paths meet setup there.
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
