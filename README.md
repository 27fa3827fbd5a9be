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

<img src="doc/figures/top_placed.png" width="360" alt="salu placed: band with the program table on the north, four banks in two rows">

The top as placed in the second floorplan run (band on the north, banks 0
and 1 below it, banks 2 and 3 in the south row, the monitor keep-out in
bank 3).

The design is **not signed off**. Both levels are synthesized and placed at
full size. The bank is also through its clock tree and routing to a GDS, on
which sign-off's slack, electrical and clocks checks pass; the top's clock
tree and routing, and whole sign-off runs, are still to come.

## Targets and measured results

Layout figures are from commit 91a5ed8 and testbench and mutant figures
from commit 3e3a325, each from the run named in the last column (records in
`runs/`). Placed timing is at SS with ideal clocks, 5% OCV, 10%
on the typical-only macro views and the specification's uncertainty, so it
is an estimate until the clock trees and extraction exist.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 740.7 ps at SS | bank +33.1 ps, top -3.2 ps (2 endpoints) placed | floorplan-2 |
| Placed timing within 5% of the period | WNS >= -37 ps | met at both levels | floorplan-2 |
| Partition utilization | 62% | 61.9% (bank 148 x 112.86 um) | floorplan-2 |
| Top outline | square | 316 x 316 um | floorplan-2 |
| Channels between partitions | 12 um at most | 11.93 um | floorplan-2, `make check-floorplan` |
| Monitor keep-out | no cells, no M1 to M7 routing | placement and routing blockages in place | `make check-floorplan` |
| Routing layers | bank M1 to M6, top M1 to M7 | bank routed on M2 to M6 with no router violation; top not routed | bank-route-1 |
| Bank after routing | sign-off slack at SS and FF | setup +34.4 ps, hold +9.1 ps, skew 27.5 ps, clock slew 37.2 ps | bank-route-1 (commit b0c4749) |
| Trial global route | no overflow | bank 364 tracks over, top 869 (0.7% of the die) | floorplan-2 |
| SLVT share | 35% of cells at most | bank 12.0%, top 1.4% (synthesis) | synthesis |
| Throughput | one transaction a cycle | 1,000 results per 1,000 cycles | bench, test=workload |
| Read data to predicate | within 8 cycles | 7 cycles | bench, test=latency |
| Committed write lands | within 16 cycles | 14 cycles, bounded from the ports (10 by the stage table) | bench, test=latency |
| Lock check and insert | one cycle | registered blocked bits; grant path -3.2 ps placed | floorplan-2 |
| Static IR drop | 3% per rail (bank 0.75%, top 2.25%) | bank 0.94% on VDD, 0.86% on VSS (missed); top not measured | bank-route-1 |
| Sign-off, both levels | SIGNOFF PASS | not run whole; lock, design, bench and mutants pass (bank 27 of 30 mutants caught, top 30 of 30) | `make function` |
| Equivalence | placed netlist equal to the RTL | proved at both levels, scan held off | `make equivalence` |

Sizes at first synthesis: the bank has 20,892 cells and the top 36,256 with
the banks as black boxes, 119,820 cells and 82 macros in all. The plan's
estimate of 58,000 cells a bank is about three times what the function
synthesizes to, so `ARRAYS_PER_BANK` is 5, the nearest value in its range
(`runs/sizing.rst`).

## Open items

- The top's clock tree and routing; the top is still placed on the placed
  bank's views, not the routed ones. The bank's global route ends 692 tracks
  over the adjusted capacity above its reserved area, though detailed
  routing ends clean.
- A whole sign-off run of the routed bank passes 25 checks (routing, DRC,
  LVS, equivalence and power among them) and fails three: the static drop
  is 0.94% on VDD and 0.86% on VSS against the bank's 0.75%, all in the
  register files' pin channels; gate simulation stops on a lock-table
  assertion of the top's RTL that is evaluated from a random start state
  before reset has acted; and its figures were not recorded. The top has
  had no whole run. Flat timing across both levels and the bank port
  budgets in all four placements are not measured yet.
- The gate-level latency run on routed netlists, the scan shift simulation
  through every chain, and line and branch coverage.
- The top's placed timing misses by 3.2 ps on the grant path into the
  program-table address.
- Three of the bank's mutants survive and no port-level test can reach
  them: a register-file read enable stuck at 1 (the extra read's data is
  never captured) and one macro's write clock inverted (the write lands half
  a cycle early, and the lock keeps any read of that entry at least five
  cycles away).
- With `test_mode` at 1 the bank bypasses its own reset register while the
  top's reset pipeline does not, so the banks leave reset one edge before
  the top. The specification does not define traffic in test mode; the
  behaviour is to be settled there or in the RTL.
- The top's scan chains hold up to 1,905 flops against the limit of 2,000.
- Placement's timing repair changes flops to RVT and SLVT (the bank's placed
  netlist has 3,506 RVT and 154 SLVT scan flops of 4,322), against the
  plan's LVT flops. The flow's don't-use list must bar them.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | `salu_pkg`, the top's units (`rtl/top`), the bank's (`rtl/bank`), wrappers (`rtl/common`) |
| `models/` | behavioural models of the two macros and of the clock-gate cell |
| `tb/` | the testbench `salu_tb` and its reference model |
| `model/` | protocol models of locks, grants, commits and releases |
| `constraints/` | SDC by level and mode |
| `flow/` | flow settings and hooks by level: floorplan, pins, power grid, scan, placement |
| `scripts/` | the floorplan and scan check |
| `signoff/` | sign-off configurations, the specification's limits, pending items |
| `doc/` | specification, interface, floorplan, protocol model, design review |
| `runs/` | run table and run records |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |

## Building

The project needs the installed sign-off command `signoff`, OpenROAD with
OpenROAD-flow-scripts (`FLOW_HOME`), Verilator, and the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst`. Rumur (Debian
package `rumur`) runs the protocol models.

    make bench            # testbench on the RTL
    make model            # protocol models, outside CI
    make synth            # both levels
    make floorplan        # bank, then the top on the placed bank's views
    make place            # bank, its views, then the top
    make check-floorplan  # placed design against floorplan and scan targets
    make function         # sign-off's lock, design, bench and mutant checks
    make ci               # everything CI runs

The test command is `make ci`, which `.ci/run` calls after installing what
it needs. It ends with a line of the form `N passed, N failed`.
