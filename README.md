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

The routed top of release 1.0 (layout B5 of Closure, run 1, commit
6021d8c): the band on the north with the program-table macros at its
ends, banks 0 and 1 below it, banks 2 and 3 in the south row.

**Release 1.0 is commit 6021d8c (tag `v1.0`), and it is the latest
release.** From a fresh clone with an empty build folder, `make signoff
SIGNOFF_FLAGS=--record` rebuilt both levels to GDS and made both whole
sign-off runs: the bank says SIGNOFF PASS (28 checks) and the top says
SIGNOFF PASS (29 checks), and their figures are recorded in
`runs/signoff.csv`. Both levels pass sign-off, but the design is **not
signed off**: one own check, the bank port budgets, fails for the outputs
of banks 0 and 2, and it stands in `signoff/pending`. The run is recorded in
`runs/release-1.0.rst`. The RTL is frozen at commit 2701918, with one
change since, the bank's test-mode reset (commit 6da4b43).

**Release 1.1 is in progress and not made.** Its flow (run record
`runs/closure-2.rst`) fixes the top's capture registers at the banks' pins
before placement, balances `axi_clk` to `clk`, takes the top's scan chains
leaf by leaf after the clock tree, drops the router's crosstalk buffers and
repairs the routed wires on their extraction. On release 1.0's bank the
port budgets then pass in all four placements (outputs at most 129.5 ps of
259.2 ps, inputs at most 202.9 ps of 296.3 ps), the hold buffers of the top
fall from 26,769 to about 4,800 and its cells from 86,050 to about 53,000,
and the skew between the two clocks at every crossing falls from up to
194 ps to 13 ps (layouts A7 and A8). The release candidate at commit
64745e6 failed the top's whole sign-off run on equivalence, `rtl`,
`gatesim`, `power` and `ir`, all from one fault of the scan reordering,
which commit c85a927 mends (`runs/release-1.1.rst`). Its own checks, the
hand-off set and CI's equivalence step were not passed with it. The figures
below are release 1.0's.

## Targets and measured results

All figures are from the release run at commit 6021d8c: sign-off's whole
runs of both levels (`runs/signoff.csv`) and the project's own scripts on
their outputs (`make own-checks`), except the bench figures, which are
sign-off's bench on the same commit. Paths through the memories rest on
their typical-only views, derated by 10%, and power and drop on the
memories' estimated power, so those figures are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Sign-off | SIGNOFF PASS at each level | bank: PASS, 28 checks; top: PASS, 29 checks | whole runs |
| Setup at SS, hold at FF, both modes | no negative slack | bank +23.9 ps, +13.7 ps; top +16.7 ps, +5.0 ps; TNS 0 at both | sign-off slack |
| Flat timing, top and four banks | no negative slack | setup +9.1 ps at SS and +220.1 ps at FF, hold +11.0 ps at SS and +4.9 ps at FF, TNS 0, both modes | `make flat-timing` |
| Bank port budgets, all four placements | inputs 40% (296.3 ps), outputs 35% (259.2 ps) | **not met** for the outputs of bank 0 (449.8 ps) and bank 2 (302.3 ps); banks 1 and 3 (208.7, 214.4 ps) and every input (at most 247.2 ps) within | `make port-budgets` |
| Clock tree | skew and port skew within limits | bank port skew 6.3 ps, clock slew 54.4 ps; top port skew 10.1 ps (`clk`), 3.9 ps (`axi_clk`), clock slew 33.9 ps | sign-off clocks |
| Routing | no router violation | 0 at both levels after detailed routing, 0 after the top's ECO stage; sign-off 0 violations, 0 shorts | flow, sign-off routing |
| Routing layers | bank M1 to M6, top M1 to M7, only M7 over a bank | as specified | `make layout-check` |
| Static IR drop | bank 0.75%, top 2.25% of the supply | bank 0.46% (VDD), 0.37% (VSS); top 2.06% (VDD), 1.98% (VSS) | sign-off ir |
| Slew | cells' limits | top: worst at SS `u_bank0/scan_en` 0.1127 ns of 0.1949 ns; bank outputs held to 200 ps | sign-off electrical |
| Partition utilization | 62% | 66.0% routed (bank 148 x 112.86 um) | `make layout-check` |
| Outlines | bank 16,703.3 um², top 99,856 um² (goals) | 16,703 um², 99,856 um² (316 x 316 um) | sign-off goals |
| Channels between partitions | 12 um at most | 12.000 um | `make layout-check` |
| Monitor keep-out | no cells, no M1 to M7 wiring | none at either level | `make layout-check` |
| SLVT share | 35% of cells at most | bank 18.3% of 31,747, top 10.7% of 86,044 (final netlists) | `make vt-share` |
| Flops and clock buffers | LVT | all LVT at both levels | `make vt-share` |
| Throughput | one transaction a cycle | 1,000 results per 1,000 cycles | bench, test=workload |
| Read data to predicate | within 8 cycles | 7 cycles at the ports; 7 in every bank by instance name | bench; `make gate-latency` |
| Committed write lands | within 16 cycles | 14 bounded at the ports; 10 in every bank by instance name | bench; `make gate-latency` |
| Scan | at most 2,000 flops a chain | 40 chains, longest 1,905 flops; every chain shifts on the routed netlists | `make gate-scan-bank`, `gate-scan-top` |
| Four-state start | no control output unknown after reset | none, on the routed netlists | `make gate-four-state` |
| Coverage | 90% of lines and branches | top 99.4% and 98.6%, bank 100% and 100% | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control | bank 90% and 100%, top 100% and 100% | sign-off mutants |
| Equivalence | routed netlist equal to the RTL | proved at both levels, with scan_en and test_mode at 0 | sign-off equiv |
| Power | estimate | bank 206.8 mW, top 889.9 mW at TT on the workload | sign-off power |

Sizes: the bank has 20,991 cells at synthesis and 31,747 in its final
netlist; the top 36,445 at synthesis and 86,044 in its final netlist, with
the banks as blocks; 82 macros in all. The plan's estimate of 58,000 cells
a bank is about three times what the function synthesizes to, so
`ARRAYS_PER_BANK` is 5, the nearest value in its range (`runs/sizing.rst`).

## Open items

`signoff/pending` lists the one miss, an own check's:

- Bank port budgets (`make port-budgets`): the top's part of the return
  paths of bank 0 takes 449.8 ps and of bank 2 302.3 ps of the 259.2 ps
  that the bank's constraints leave it, because the top's capture
  registers stand up to 239 um and 136 um from those pins, behind chains
  of repair buffers. The paths meet setup in flat timing, since the bank's
  own part is at least 83 ps inside its share. The split itself is derived in
  `doc/floorplan.rst` (Bank port budgets) and stands. Exclusive regions at
  the pins, with the capture registers moved under them, met every budget
  on one top netlist (layout Z5) and did not hold on the next (Z6 to Z8,
  `runs/closure-1.rst`); with this, X and Y of `runs/top-route-3.rst` make
  three attempts, and the budget stays listed with its best figure.

Weaknesses outside sign-off's list:

- Release 1.1's top flow closed on one bank build, release 1.0's, and not
  on the bank with its chains taken leaf by leaf: two slews into bank 3's
  half of the channel read 0.351 and 0.340 ns at SS in sign-off, where the
  router's extraction read about 0.30 ns (`runs/closure-2.rst`, B7 to B9).
  The bank of release 1.1 therefore keeps release 1.0's scan order.
- The top layouts of `runs/closure-2.rst` carry the scan reorder fault that
  the release candidate found; their timing figures were read without a
  check of their function.

- The top's results swing with its netlist: a bank change of a few
  picoseconds in its views, or the hold margin raised from 10 to 13 ps,
  turned a clean layout into one with hundreds of router violations or
  1,009 hold misses (`runs/closure-1.rst`). Sign-off's margins at the top
  are 16.7 ps of setup and 5.0 ps of hold at FF; the hold figure includes
  8 ps of hold uncertainty and 5% OCV.
- 4,080 hold buffers stand before register inputs with hold under 16 ps in
  the flow's estimate, because sign-off at FF reads up to 11 ps less on
  short paths than the flow.
- Two of the bank's mutants survive sign-off's draw and no port-level test
  can reach them: a register-file read enable without its macro select.
  The testbench's bound checker stops such a fault in `make bench`, but
  sign-off's testbench may not reach inside the design, so its runs leave
  the checker out. The specification gives the argument (Verification,
  Faults that no port can show). The third survivor of release 1.0, an
  inverted write clock, is caught by the register-file model from the
  next release on.
- The equivalence checks hold `scan_en` and `test_mode` at 0, so test-mode
  behaviour is covered by simulation only, and neither timed mode covers
  `test_mode` at 1 with `scan_en` at 0 at speed.
- The bank's global route ends 1,939 tracks over its adjusted capacity
  above the reserved area; detailed routing ends clean.
- The macro count is 82 (80 register files and 2 program-table macros),
  not the 66 that the requirements' introduction gives; see
  `runs/sizing.rst`.

Closed in this release: the bank output slew at the top (the bank holds
its returns to 200 ps), the floorplan repair's barred sizes and Vt swaps
(none in either final netlist), the test-mode reset skew (both levels leave
reset on one edge), the bank's drop above its reserved area, and bank 0's
input budget.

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

CI from a fresh clone with an empty HOME at commit 1abbfd5, the release
with its recorded figures: 11 passed, 0 failed, in 29 minutes. At commit
64745e6, the release 1.1 candidate with `layout-port-budgets` among the
steps, 12 steps ran and 11 passed; the equivalence step failed on the scan
reorder fault that commit c85a927 mends.

The test command is `make ci`, which `.ci/run` calls after installing what
it needs. It ends with a line of the form `N passed, N failed`.
