Top grid, crossing and ECO stage, run 2
=======================================

The top of Top clock tree and routing, run 1 (trial L) was taken again
from its floorplan to GDS on 22 December 2026. Its detailed route did not
close and its static drop was 21.9% of the supply against 2.25%. This run
changed the power grid, the bump plan, the obstructions where the channels
cross and the scan-enable tree, and added an ECO stage on the routed
database. Trials M to O ran in a separate work tree at 4 threads on the
bank of run 2 and were judged at global route, N also through detailed
route; P and Q are ``make top-final`` in the project at 8 threads on the
bank of run 3 (Bank supply pins at twice the density, run 3), and R is
``make top-final`` at 8 threads on a new machine, from an empty build
folder, at the commit that keeps the scan-enable tree. The flow's figures
are from its own logs.

Routing
-------

In trial L the router left 6,512 violations within about 20 um of bank 2's
north-east corner, and global routing had put 311% of the capacity in the
gcell at (151.6, 126.5) um. Of the nets in those violations, 115 of the
120 with the most were the return values of bank 2: chains of buffers
from the capture registers ``u_return_path.g_capture[2]`` in the channel
between the rows to the return select in the middle of the band. The
horizontal layers were closed over the whole crossing of the two channels,
so those wires could not enter the north-south channel along the
crossing; they ran east along the channel between the rows and all turned
north in the one corner gcell west of the crossing, below bank 0's
south-east corner. The crossing is now closed on M2, M4 and M6 over its
east half only (``flow/top/fences.tcl``): bank 2's wires enter the
north-south channel along the west half, while wires between the two
halves of the channel between the rows are still kept out.

.. list-table::
   :header-rows: 1
   :widths: 6 50 22 22

   * - Trial
     - Change
     - Global route
     - Router violations
   * - M
     - L with the grid below, a scan-enable buffer for 24 flops
     - 320% at (151.6, 126.5), 306 gcell edges short
     - not run
   * - N
     - M with the crossing closed over its east half only
     - 143% at (205.2, 128.8), 29 gcell edges short
     - 0, in 554 s at 4 threads
   * - O
     - N with the core's M7 straps every 10.8 um
     - 138% at (16.0, 128.8), none short
     - not run
   * - P
     - N on the bank of run 3
     - 145% at (247.4, 128.8), 7 gcell edges short
     - 1, then 0 after the ECO stage
   * - Q
     - P with the north row's M7 straps set on the banks' pin middles
     - 143% at (225.7, 131.1), 86 gcell edges short
     - 0 after many rounds; dropped, see below
   * - R
     - P with the scan-enable tree kept as built
     - 145% at (247.4, 128.8), 7 gcell edges short
     - 0 after the ECO stage

N's final stage, with the extractor now reading the routed top, reported
+30.8 ps of setup slack. O routed more easily but left the north row's
banks with half the M7 straps, and was not kept.

P's router left one violation: an M2 piece of a scan-chain net, at x
163.90 to 164.00 um, y 127.21 um, reaching a pin beside the crossing's
M2 obstruction and touching it. Routing that net again from its global
route gave the same piece. The obstructions at the crossing stand for
nothing on the chip; they only steer the router. A stage of its own
(``flow/top/eco.tcl``, between detailed routing and the final stage)
takes them out of the routed database, joins the supply pins of the two
macro-clock root buffers, which the tree step had left off the grid, and
runs the router's own check over the whole layout, which must find no
violation. On P it found none.

Power grid and bump plan
------------------------

Sign-off's drop analysis feeds each rail at the bump plan's points on M9
and draws each bank's power at the middle of each of its M6 pin shapes
(run 3 of the bank). In trial L the worst point was in bank 2, 154 mV
(21.9%) below the supply. The grid now has:

* M8 and M9 straps 2.0 um wide, the widest the rules allow, 1.0 um apart,
  VDD and VSS alternating (a strap of each rail every 6.0 um), in place of
  1.6 um straps every 21.6 um;
* M7 every 2.7 um over the south row (banks 2 and 3), in a grid of
  their own that replaces the core's M7 over them, since no top wire
  crosses them (``flow/top/pdn.tcl``);
* M7 every 5.4 um over the rest of the die, the north row included, in
  place of 10.8 um: the north row's M7 also carries the wires to the south
  row, and its banks' M6 pins take the core's straps that cross them.

The bump plan is now 8 x 8 bumps on a 36 um pitch with 20 um pads, VDD and
VSS in a checkerboard, in place of 7 x 7 on 43.2 um with 16 um pads; its
feed points are a point every strap width along each M9 strap under each
pad (``scripts/bump_plan.py``, ``make bump-plan``).

These choices were compared before the runs with OpenROAD's static solver
on the layouts of L and of the trials, with the instance powers of L's
sign-off run and each bank at its own run's power, in exploratory scripts
that are not part of the project. On L's layout that solver read 18.9%
where sign-off read 21.9%, so its figures served only to rank the choices.
In its ranking, the wider M8 and M9 and the denser M7 took the worst VDD
drop from 18.9% to 3.5% on the bank of run 2; the bank's doubled pins
took it to 2.8%; the larger bumps at the finer pitch to 2.1%; and the
north row's straps on the pin middles to 1.8%.

Q, with the north row's M7 straps set over the middles of its banks' pin
shapes, ranked best in that solver but was dropped: its router needed many
more rounds, and its final stage reported -232.7 ps of setup slack, where
a repair buffer placed across the crossing drew one net round a detour of
about 230 um. The layout kept is P's.

Scan-enable tree
----------------

The whole sign-off run on P (08:39 on 22 December, not recorded) passed
routing, DRC, LVS and IR drop (2.06% against 2.25%) and failed only the
electrical item: 153 scan-enable pins of the top's flops over the 0.32 ns
slew limit at SS, the worst 0.346 ns in ``u_request_buffer``. The tree is
built after global placement from BUFx6f cells, one for at most 24 loads
(``flow/common/scan_enable_tree.tcl``), but in the database after the
clock tree only 40 of its 627 buffers were still BUFx6f: the timing repair
after the tree sizes all cells together for slack and area and had turned
the rest into BUFx2, BUFx3, BUFx5 and BUFx8 of the regular Vt, and the
repair after global route took 103 of them to BUFx2, which drove up to 29
loads over 85 um of wire. The top now marks the tree's buffers and nets to
be left alone as soon as they are built (``flow/top/global_place.tcl``,
message FLW-0934); in R all 627 are still BUFx6f in the routed database.
R's final stage reported -0.98 ps of setup slack on the flow's own
extraction, against +23.13 ps in P.

Whole sign-off run on R
-----------------------

``signoff run signoff/salu.toml -j 8`` (signoff 1.6d) on R, at commit
d1d5d86, 22 December 2026, without ``--record``; the bank's whole run on
the same machine, from the same empty build folder, said SIGNOFF PASS.
Excerpts of its output and report:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 50 pins over; worst scan_en_tree_2_2013243/A 0.8665 ns (at most 0.32)
   FAIL  routing      6 of 7 items passed
         fail pending/*: nothing fails under the pending row salu:routing: remove the row
   FAIL  ir           2 of 3 items passed
         fail pending/*: nothing fails under the pending row salu:ir: remove the row
   FAIL  drc          3 of 4 items passed
         fail pending/*: nothing fails under the pending row salu:drc: remove the row
   FAIL  lvs          7 of 8 items passed
         fail pending/*: nothing fails under the pending row salu:lvs: remove the row
   FAIL  record       20 of 21 items passed
         fail cell_area_um2: 11450, recorded as 11023 (within 220)
   slack  setup/func/SS 0.013249 ns, u_control_core.control_index[6] to u_scheduler.control_locked_q
   slack  hold/func/FF 0.001454 ns, req_operand[219] to u_request_buffer.arrival_operand[219]
   ir     drop/VDD 2.0586 % (at most 2.25), 14.4 mV at u_bank1
   ir     drop/VSS 1.9786 % (at most 2.25), 13.8 mV at u_bank0
   routing rules 0 violations; shorts 0; opens 0 of 79804 signal nets
   clocks port_skew/func/SS/clk 0.015423 ns (at most 0.037035); slew/func/TT 32.036 ps (at most 60)
   figures: power_mw=888.02 wire_length_um=1.1491e+06 cell_area_um2=11450
   SIGNOFF FAIL salu (not signed off): 24 passed; failed: routing, ir, drc, lvs, record; open: electrical

Routing, DRC, LVS and IR drop now pass, and their rows left
``signoff/pending``. The flops' scan-enable pins all meet the limit; the 50
pins over it at SS are inputs of the tree's second level, at the ends of
the third level's nets, which the repairs no longer buffer. The record
fails on the cell area, 3.9% over the recorded run's, which the next run
made with ``--record`` renews; it stands in ``signoff/pending`` until then.

Trial S kept only the tree's level next to the flops as built and left
the upper levels to the repairs (not committed). The flow ran through
with no router violation after the ECO stage and -2.25 ps on its own
extraction; sign-off's electrical check alone (``--only electrical``)
still found 45 pins over the limit at SS, the worst bank 2's ``scan_en``
pin at 0.4258 ns (its limit 0.3101 ns) and a capture flop of
``u_return_path.g_capture[2]`` at 0.4275 ns. The tree's upper levels need
buffers placed by distance when the tree is built.
