Bank grid, flop threshold voltage and hold margin, run 2
========================================================

The bank of the run record Bank clock tree and routing, run 1 was built
again on 21 December 2026 from synthesis to GDS (``make bank-final``, 6
threads) with three changes: a denser M5 grid (``flow/bank/pdn.tcl``), LVT
flops after the floorplan (``flow/bank/floorplan.tcl`` and the don't-use
list in ``flow/bank/config.mk``), and a larger hold margin
(``flow/bank/closing.mk``). A stronger scan-enable buffer followed from a
slew failure on the way. The figures of run 1 below were measured again on
a rebuild of its scripts in the same tree, and equal those of its record.
Sign-off figures are from ``signoff run`` on ``build/salu_bank/final.def``.
Paths through the register files rest on their typical-only model, and
power and drop rest on the register files' estimated power, so both are
estimates.

Cause
-----

Sign-off feeds each rail at its 34 M6 pin shapes, so the whole drop lies
below M6. In run 1 the worst points were the leaf buffers of the register
files' clock tree (BUFx12f and BUFx16f, about 42 µW each), which stand in
the pin channels just below the top edge of the lower macro row. The one at
(112.8, 32.67) in array 3's channel was 2.5 um from the only M5 strap pair
of that 7.2 um channel. Its current reached M5 along the 18 nm M1 and M2
rails, about 28 ohm/um in parallel, and through an M2 to M5 stack of three,
two and two cuts (about 20 ohm), which account for most of its 6.57 mV. The
register files themselves read 3.8 to 5.1 mV. Each draws about 10 mW at the workload,
and only two straps of each rail cross its 8.36 um width at the 4.32 um
pitch, so a repair of the channels alone would have left the macros above
0.65%.

The flops leave LVT in the floorplan step, not in placement. The stock
floorplan step runs a setup repair with Vt swapping on the synthesized
netlist under wire-load estimates (175 endpoints, worst -162 ps), before
any step reads the don't-use list. It resized 9,879 cells, 7,957 of them by
Vt, and set 3,506 flops to RVT and 154 to SLVT. The same repair placed 2,318
cells of the ``*xp*`` sizes that the platform bars, which shows that no list
is read there. The scan swap keeps each flop's Vt, and once the flops are
scan flops no later repair can change them, because the platform bars
``SDF*`` and ``ICG*``. All 4,322 flops of ``1_synth.odb`` are LVT, and the
counts of ``2_1_floorplan.odb`` are already those of the placed netlist.

With LVT flops and the 10 ps margin (trial B), sign-off hold at FF fell to
+5.1 ps, on scan links between arrays 1 and 2 (``QN`` to ``SI``). Sign-off
times hold with 5% OCV and the flow does not. On such links, whose clock
paths part near the root, sign-off read +7.6 ps where the flow had repaired
to 15 ps (trial C).

Trial B also failed sign-off slew at the slow corner. One BUFx4f of the
scan-enable tree drove 43 loads spread from (27, 28) to (59, 93), 86 fF in
all, and gave 346 ps at ``g_array[1].u_array.u_read_gate.u_icg/SE``. The
router's timer read 171 ps on the same parasitics, so no repair touched the
net.

Fix
---

M5 straps are placed every 2.16 um, half the M6 pitch, with the width and
spacing of run 1, so the via arrays are those that passed DRC before (a
two-cut V2 is added where a rail ends under a strap). Array 3's channel now
has strap pairs at x 108.12, 110.28 and 112.44 where it had one, as the
picture of the placed bank showed, and each register file is crossed by
three or four straps of each rail where it had two.

``flow/common/sequential_lvt.tcl``, sourced by the floorplan hook, sets every flop, latch and clock gate that the
floorplan's repair moved back to its LVT master, ahead of the scan swap.
``DONT_USE_CELLS`` is set in ``flow/bank/config.mk`` with ``override``,
since the platform sets its own list after the design's file. It keeps the
platform's four patterns and adds the RVT and SLVT flops and latches
(``DFF*``, ``DHL*``, ``DLL*``), so that the later repairs, which read the
list, keep them LVT. The variable file that ``make bank-check`` writes
holds the whole list. The list alone does not reach the floorplan's repair.

``HOLD_SLACK_MARGIN`` is 17 ps. On one placement, 15 ps left +7.6 ps at
sign-off and 20 ps gave +16.5 ps for 389 more hold buffers than 17 ps.
The scan-enable tree is built of BUFx6f, and the bank's worst slew at SS is
now 267 ps.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - run 1
     - run 2
   * - static drop, VDD
     - 0.94% (6.57 mV), macro clock leaf buffer in array 3's channel
     - 0.37% (2.57 mV), register file 1 of array 0
   * - static drop, VSS
     - 0.86% (6.01 mV), the same buffer
     - 0.37% (2.56 mV), the same register file
   * - drop at the register files
     - 3.8 to 5.1 mV
     - 2.2 to 2.6 mV
   * - setup WNS at SS, func and shift
     - +34.4 ps, +6,484 ps
     - +31.6 ps, +6,507 ps
   * - setup WNS at FF, func and shift
     - +243.1 ps, +6,723 ps
     - +227.3 ps, +6,732 ps
   * - hold WNS at SS, func and shift
     - +28.8 ps, +28.8 ps
     - +22.5 ps, +22.5 ps
   * - hold WNS at FF, func and shift
     - +9.1 ps, +9.1 ps
     - +12.6 ps, +12.6 ps
   * - hold buffers (tree, global route)
     - 3,168 (2,492, 676)
     - 5,522 (4,588, 934)
   * - area and utilization of the final DEF
     - 9,673 um\ :sup:`2`, 64.5%
     - 9,841 um\ :sup:`2`, 65.7%
   * - tracks over adjusted capacity at global route
     - 692 on 639 gcell edges
     - 944 on 890 gcell edges
   * - router violations
     - 0
     - 0
   * - scan flops by Vt (LVT, RVT, SLVT)
     - 662, 3,506, 154
     - 4,322, 0, 0
   * - clock gates and clock-tree buffers
     - 36 and 289, all LVT
     - 36 and 303, all LVT
   * - cells, SLVT share (limit 35%)
     - 29,249, 22.9%
     - 31,288, 14.8%
   * - power at TT
     - 206.4 mW
     - 206.6 mW

Utilization is the project's measure (cells, taps and macros over the core
less the reserved area) applied to the final DEF. The placed bank reads
61.8%. Global routing lost 13% of its M5 capacity and 5% of M3 and M4 to the
added straps and stacks. The tightest gcell stays at 111% of what detailed
routing can fill, above the reserved area, and detailed routing ends clean.
Flops by Vt were counted in the final database: 4,171 SDFHx1, 126 SDFHx2 and
25 SDFHx3, all LVT.

The trials:

.. list-table::
   :header-rows: 1
   :widths: 22 26 13 13 13 13

   * - Trial
     - Change
     - hold at FF
     - setup at SS
     - hold buffers
     - drop VDD, VSS
   * - A
     - M5 every 2.16 um
     - not run
     - not run
     - not counted
     - 0.44%, 0.37%
   * - B
     - A, LVT flops, margin 10 ps
     - +5.1 ps
     - +34.4 ps
     - 3,467
     - not run
   * - C
     - B, BUFx6f, margin 15 ps
     - +7.6 ps
     - +39.5 ps
     - 4,746
     - not run
   * - D
     - C, margin 20 ps
     - +16.5 ps
     - +24.1 ps
     - 5,911
     - not run
   * - run 2
     - C, margin 17 ps
     - +12.6 ps
     - +31.6 ps
     - 5,522
     - 0.37%, 0.37%

Trials C and D and run 2 share one placement. Trial C's final DEF had
65.3% utilization and trial D's 66.0%.

From the logs and reports::

   fail drop/VDD: 0.93929 % (at most 0.75), 6.57 mV at clkbuf_leaf_13_macro_clock (112.806, 32.67)
   fail drop/VSS: 0.85814 % (at most 0.75), 6.01 mV at clkbuf_leaf_13_macro_clock (112.806, 32.94)
   fail slew/func/SS: 1 pins over; worst g_array[1].u_array.u_read_gate.u_icg/SE 0.3463 ns (at most 0.32)
   [INFO FLW-0904] 3660 sequential cells set back to LVT
   [INFO DRT-0199]   Number of violations = 0.
   pass drop/VDD: 0.36671 % (at most 0.75), 2.57 mV at g_array[0].u_array.g_macro[1].u_regfile.u_macro (20.82, 18.048)
   pass hold/func/FF: 0.012566 ns (at least 0), g_array[0].u_array.operand_a_e4[60]$_DFF_P_/QN to g_array[2].u_array.operand_b_e5[58]$_DFF_P_/SI

Sign-off
--------

A whole sign-off run of run 2 (``build/signoff/bank-full``, 6 threads, 19
minutes) passed 26 checks: lock, placement, grid, size, structure, design,
lvs, macros, equiv, crossings, routing, parasitics, electrical, slack,
corners, rtl, bench, coverage, drc, power, mutants, exceptions, clocks,
constrained, sdc and ir. Antenna, frozen, rebuilt, levels, goals and faults
had nothing to judge. The router's rules, opens and shorts are clean on
33,803 signal nets, the deck's 258 rules leave no marker, the port registers
lie within 12.0 ps of the mean arrival, and the worst clock pin slew at TT is
37.0 ps. Two checks failed:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Check
     - Failure
   * - gatesim
     - 0 of 22 runs pass, on the synthesized netlist as on the final one:
       the lock table's assertion in the top's RTL, which the testbench holds
       around the bank, fails from random start states, as in run 1
   * - record
     - the run was not recorded (``--record``), so ``runs/signoff.csv`` has
       no row for the bank

Failed, not run and open
------------------------

* The hold margin costs about 2,000 hold buffers over the 10 ps margin with
  LVT flops, and 1.2 points of utilization over run 1. Setup at SS is 2.8 ps
  below run 1's.
* Global routing ends 944 tracks over the adjusted capacity, 252 more than
  run 1, still none over a gcell edge's full track count.
* The floorplan's setup repair still swaps the Vt of logic cells under
  wire-load estimates, and still places cells of the barred ``*xp*`` sizes,
  which later repairs partly take out. Only the sequential cells are set
  back.
* The top's flow has the same floorplan repair and was not changed or
  checked here.
* Sign-off's slew and the router's timer disagree by a factor of two on the
  long scan-enable net. Other long nets were not compared.
* The routed views (``build/salu_bank/final_views``) were not written again,
  and no flat timing across both levels was run.
