Bank clock tree and routing, run 1
==================================

The placed bank of the run record Floorplan run 2 (148 x 112.86 um, 61.9%
utilization) was taken on 21 December 2026 through the clock tree, global
and detailed routing and the final stage to a DEF, a GDS and its views for
the top, without being placed again. The targets ``bank-cts``,
``bank-grt``, ``bank-route``, ``bank-final`` and ``bank-final-views`` run
the stock flow's stages with the settings of ``flow/bank/closing.mk``, each
from the database of the stage before. Every run used 6 threads, and the
whole chain takes under three minutes. The trial global route of the placed
bank, which was ``bank-route`` in the run record Floorplan run 2, is now
``bank-trial-route``.

Figures at a stage are from one session for each corner, with the
functional constraints read after the tree, on placement estimates after
the tree, global-route estimates after global routing and the extracted
SPEF at the end. Sign-off figures are from ``signoff run --only
slack,electrical,clocks`` on ``build/salu_bank/final.def``. Paths through the
register files rest on their typical-only model and are estimates.

Cause
-----

The register files' clock pins need about 50 ps of hold at every input. A
trial of the stock clock tree on this placement had inserted 5,898 hold
buffers, stopped at the buffer limit with hold still failing, and missed
setup by 25 ps on a ``rtn_value`` output. Trial A of this run took the
macros' clock pins off the net before the tree and hung them back, four pins
to a buffer, on tree nets chosen by arrival. The buffers stood at their taps,
far from the macros, so the macros were clocked 220 to 446 ps late against a
register mean of 235 ps. Hold repair again ran into its limit.

The inputs ``iss_*``, ``cmt_commit`` and ``rst_n`` have a minimum input delay
of 0 at the mean clock arrival, as the specification's port budgets require.
With 5% derates on a latency of about 220 ps, the reference register's early
arrival and the capturing register's late one lie about 20 ps apart, so
these paths miss hold by up to 32 ps at SS before repair. They take most of
the hold buffers of the final run.

The first detailed route (trial B) left 1,620 violations, 1,257 of them on
M4 at the pin edges of two macro columns, x 90.68 and x 107.40. At these two
edges an M5 track runs straight over the M4 pins, and the router dropped its
vias onto the pins. The via's M4 metal then reaches into the macro, within
spacing of the supply rails that start 0.048 um inside its edge. The other
six pin edges lie between M5 tracks and had few.

The first sign-off (trial C) failed hold in shift mode on four paths from
``scan_in`` to the first flop of a chain, by up to 25.3 ps at SS. The
functional constraints take the scan ports out of timing, so the flow had
never repaired them.

Fix
---

The macro clock pins are taken off the clock net before the tree is built
(``flow/common/cts_prepare.tcl``) and get a tree of their own
(``flow/common/macro_clock.tcl``). One root buffer taps the clock port's net
where it comes nearest the macros, and the tree builder balances the 40 pins
under it (26 buffers, three levels). The hook picks the tap by arrival for a
lead of ``MACRO_CLOCK_LEAD`` (25 ps) at the fast corner, and the port's net
is the earliest tap there is. Clock wires are estimated on M5, the register
tree is built of BUFx12f and BUFx6f with ``-max_skew 20``, and timing repair
runs in the post-tree hook (``flow/common/cts_repair.tcl``) once the
functional constraints have been read again with the tree built. There the
hold side of the scan port paths is timed again, which adds the shift-mode
hold of ``scan_in`` and ``scan_out`` to the repair. Setup and hold margins
are 10 ps, and the corners are slow and fast.

Before detailed routing, ``flow/common/macro_pin_access.tcl`` closes the cut
layer above each signal pin of a macro, so the router leaves a pin on M4
before it changes layer.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - floorplan-2
     - trial A
     - trial C
     - run 1
   * - stage reached
     - detailed placement
     - clock tree, repaired
     - final, GDS
     - final, GDS, views
   * - setup WNS at SS
     - +33.1 ps (ideal)
     - +9.4 ps
     - +30.7 ps (sign-off)
     - +26.6 ps (+34.4 sign-off)
   * - setup TNS
     - 0
     - 0
     - 0
     - 0
   * - hold WNS
     - +2.1 ps at FF (ideal)
     - -229.6 ps
     - -25.3 ps, shift at SS
     - +9.2 ps at FF (+9.1 sign-off)
   * - hold buffers
     - none
     - 5,880, at the limit
     - 3,280
     - 3,168
   * - tracks over adjusted capacity
     - 364 (trial route)
     - not routed
     - 717
     - 692
   * - router violations
     - not routed
     - not routed
     - 0 (1,620 in trial B)
     - 0
   * - design area, utilization
     - 9,279 um\ :sup:`2`, 61.9%
     - not measured
     - 9,683 um\ :sup:`2`, 64.6%
     - 9,673 um\ :sup:`2`, 64.6%

Run 1 by stage, from single-corner sessions:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - clock tree
     - global route
     - final, extracted
   * - setup WNS, SS and FF
     - +23.7, +237.1 ps
     - +18.2, +233.5 ps
     - +26.6, +243.9 ps
   * - hold WNS, SS and FF
     - +25.2, +9.6 ps
     - +28.7, +10.4 ps
     - +28.8, +9.2 ps
   * - setup and hold TNS
     - 0
     - 0
     - 0
   * - hold buffers added
     - 2,492
     - 676
     - none
   * - cells, utilization
     - 28,206, 63.9%
     - 29,249, 64.6%
     - 29,249, 64.6%

The register tree has 274 buffers, up to seven levels through the 36 clock
gates, and a latency of 218.8 to 229.5 ps at SS by the tree builder's
estimate. The macros' clock arrives at 105.7 to 110.6 ps early at FF against
a register mean of 119.5 ps, and at 199.2 to 203.4 ps late at SS against
241.3 ps, so it leads by 9 to 14 ps at FF and 38 to 42 ps at SS. At sign-off
the latency is 221.3 ps at SS, the skew 27.5 ps, the port registers lie
within 11.2 ps of the mean at every corner (limit 30 ps), and the worst clock
pin slew at TT is 37.2 ps (limit 60 ps). Of the 3,168 hold buffers, the
last of a chain drives 771 flop data inputs (625 of them issue registers),
537 scan inputs and 334 register-file inputs, and 1,393 more stand inside
chains.

From the logs and reports::

   [INFO FLW-0972] 40 macro clock pins on clk: early arrival 105.7 to 110.6, registers' mean 119.5; late 199.2 to 203.4, registers' mean 241.3
   [INFO GRT-9010] 639 gcell edges exceed the adjusted capacity by 692 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (66.1, 99.2) (68.4, 101.5) um: 111% of what detailed routing can fill; 2.0% of the die is above 100%.
   [INFO DRT-0199]   Number of violations = 0.
   PASS  slack        36 of 36 items passed, 183 s
   PASS  clocks       10 of 10 items passed, 856 s

From trials A, B and C::

   [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after inserting 5880 buffers, because its limit is 5882.
   Violations left: 755 Metal Spacing on M4, 213 Lef58EolKeepOut on M4, 206 Lef58SpacingEndOfLine on M4, 160 Short on M4, 100 Corner Spacing on M4
   fail hold/shift/SS: -0.025297 ns (at least 0), scan_in[2] to issue_op[79]$_DFF_P_/SI; 4 of 10280 endpoints miss

Sign-off
--------

A whole sign-off run on the same DEF and GDS (``build/signoff/bank-full``,
with 6 threads, 21 minutes) passed 25 checks: lock, placement, grid, size,
structure, design, equiv, lvs, macros, electrical, parasitics, slack,
corners, crossings, routing, coverage, bench, rtl, power, drc, mutants,
exceptions, clocks, constrained and sdc. The router's rules, opens and
shorts are clean on 31,776 signal nets, the deck's 258 rules leave no
marker, and power is 206.4 mW at TT, 198.0 mW of it in the register files.
Three checks failed:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Check
     - Failure
   * - ir
     - 0.94% on VDD and 0.86% on VSS against the bank's 0.75%, worst at a
       leaf buffer of the macro tree in array 3's pin channel (112.8, 32.7),
       halfway up its two-high pair; 28 of 67,700 supply pins are over the
       limit, all in pin channels at that height
   * - gatesim
     - 0 of 22 runs pass, on the synthesized netlist as on the final one:
       the lock table's assertion in the top's RTL, which the testbench holds
       around the bank, fails from random start states
   * - record
     - the run was not recorded (``--record``), so ``runs/signoff.csv`` has
       no row for the bank

Failed, not run and open
------------------------

* Global routing still ends 692 tracks over the capacity left by the stock
  adjustment of 0.25, on 639 gcell edges, none over its full track count.
  The overflow lies in the band above the reserved area, mostly at its
  north-east corner (x 64 to 75, y 88 to 112), where the buses between the
  east and west arrays pass. An adjustment of 0.15 still left 64 tracks, and
  the tightest gcell stayed at 111 to 114% of what detailed routing can
  fill. Detailed routing was started with this overflow and ended clean. The
  cure lies in placement, which this run did not change.
* The macros lead the registers by only 9 to 14 ps at FF, short of the 25 ps
  aimed at, because the macro tree's root sits at the north-east corner of
  the reserved area and its wires run around it to the macros. The
  register-file inputs still take 334 chains of hold buffers.
* Utilization after the tree and repair is 64.6%, within the 5-point
  tolerance of the 62% target, and most of the growth is hold buffers at
  the input ports.
* The static drop fails sign-off. The register files draw nearly all the
  bank's power, and the pin channels are fed only through the M5 straps
  that cross them and the M1 and M2 rails. A denser grid over the arrays
  is a change of the floorplan stage, which this run did not make.
* Gate-level simulation fails on the synthesized netlist as well, so its
  cause lies outside the layout. It was not looked into further here.
* The routed views (``build/salu_bank/final_views``) were written but not
  read by the top, which still uses the placed views of
  ``build/salu_bank/views``.
* The fast view reads both the 2021 and the 2025 characterization of the
  RVT SIMPLE cells at FF, and takes its delays from the later one.
