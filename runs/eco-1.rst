ECO 1 on the bank
=================

Update code 13 becomes ``SUB_SAT`` (S - A, saturated at 0) as a functional
ECO on release 1.2's routed databases. This record covers the bank's ECO
script, from the first netlist update to the layout that the release run
repeats. Every layout ran on 8 threads from release 1.2's bank as ``make``
builds it. Slacks of the rounds are OpenROAD's extraction of the round's
layout at SS (the measure of ``flow/eco/bank_repair.tcl``), on which
release 1.2's bank read +36.0 ps against sign-off's +37.4 ps.

The change
----------

The top passes the 4-bit update codes to the banks unchanged.
``salu_slot_decoder`` copies ``true_op`` and ``false_op`` of the matching
slot into each array's operation, and the top itself writes only
``UPDATE_SET_A`` and ``UPDATE_KEEP`` (program table, internal slot) and
``UPDATE_CLEAR`` (clear). No logic of the top decodes code 13, so the
change is one case arm in ``salu_update_unit`` and the constant
``UPDATE_SUB_SAT`` in ``salu_pkg`` (``eco/rtl.patch``). The arm reuses the
unit's ``difference`` and ``stored_below_a``.

The patched bank synthesizes to 20,963 cells, against 21,011 for release
1.2, with the same 4,322 registers. The router's netlist update found 61 of
20,649 register, macro and output-port inputs with another function. It
brought 930
gates of the patched netlist into the routed bank, moved 1,384 gate inputs
and proved the other 4,400 compared nets equal. 732 cells went and 1,532
came; 3,429 nets changed pins. These 930 gates are the patch's size at
synthesis, from which the ECO configuration's goals are set. The log
excerpts are in ``tools/README.rst``.

Cause: a select broadcast after the carry
-----------------------------------------

The new arm's select (code 13 and not ``stored_below_a``) is known only
after the 64-bit subtraction's borrow, and goes to every bit of the
array's new value. Synthesis drives it from one gate per array to 40 to 64
bit slices spread over the array's update logic. Left where the update put
it, at one end of its loads, it took up to 220 ps to reach the far bits.

Layouts
-------

E1 to E3 ran on an earlier build of release 1.2's bank, whose logs were
lost with that machine's build folder; their figures are those read during
the runs. E3's rounds repeat exactly in E4, on release 1.2 rebuilt.

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - Run
     - Change
     - Result
   * - E1
     - new cells as the update left them, repair rounds on the router's
       default price
     - -646 ps at the first extraction; the repair stopped at -80 ps with
       7% of the core free, weighing area over slack
   * - E2
     - every new cell at the centroid of its pins
     - 5,077 router violations in the crowded update logic; rejected
   * - E3
     - drivers of more than 8 loads at their loads' centroid (28), a
       BUFx4f for each group of up to 10 neighbouring loads on new nets of
       more than 20 (50), repair price of the period raised
     - rounds read -261.3, -77.1, +0.4, +5.4 ps; rounds 4 and 5 read 5.1
       and 4.8 ps; no router violation
   * - E4
     - E3 on release 1.2 rebuilt in this session, checked by sign-off's
       frozen check
     - the same slacks; placement fails on 840 changes: 603 cells removed,
       233 resized and shifted, and 4 unchanged cells moved, two flops
       among them; the final layout has no fillers
   * - E5
     - unchanged cells locked while each round places, fillers put back
       after every round
     - the repair found no free site (fillers fill every one) and sized
       49 cells; -175.2 to -144.7 ps after three rounds; failed
   * - E6
     - E5 with the fillers put back once, after the last round
     - -77.1, +0.8, +7.0 ps with one slew miss of 0.9 ps, +7.1 ps after
       round 4; the same 4 unchanged cells moved, since the repair
       legalizes as it goes
   * - E7
     - E6 with the router's option to move no cells
     - the same slacks and the same 4 cells moved
   * - E8
     - every cell locked before the repair
     - the repair sizes no locked cell: -264 to -267 ps over five rounds;
       failed
   * - E9
     - E6, with the unchanged cells returned to their places after each
       round's repair and locked while the changes are placed
     - -78.9, +0.2, +3.9 (one slew miss), +2.9, +4.0 ps; frozen passes;
       kept

E9 returned 2, 5, 2, 0 and 1 unchanged cells to their places in rounds 0
to 4. Its rounds resized 216, 805, 235, 0 and 57 cells (146, 469, 104, 0
and 29 of them to another threshold voltage) and put in 1,129, 671, 99, 40
and 25 hold buffers. The round checks hold against the flow's margin of 17
ps, which release 1.2's bank itself did not keep on this extraction. Round
0's hold repair took on 124 endpoints at 11 to 17 ps, and those that its
table names are inputs of unchanged registers, scan inputs among them, so
much of the 1,964 hold buffers pads paths that the ECO did not change. A
hold aim at release 1.2's own level would have left those alone; that was
not run. Setup stops gaining
past round 2, so the rounds end at 3 ps on this extraction
(``ECO_SETUP_AIM``), which leaves about 3 ps in flat timing.

The worst path after round 4, at +4.0 ps, runs from array 2's operand
register through the borrow chain and the new select (an AO33x2 that
drives 10.5 fF to the select's AND2x6 among its loads) into the buffer
groups and the return multiplexer of ``g_return[2].return_value[0]``. The
next path is at +10.0 ps.

What a metal-only ECO would have needed
---------------------------------------

Release 1.2 has no spare cells, so this ECO places new cells on free sites
and changes every layer. A metal-only ECO would have needed spare cells of
the patch's kinds within reach of each array's update logic: 930 gates,
mostly AO and OA complex gates and inverters, plus about 50 buffers for the
select groups and the hold buffers, in five clusters, one per array, and a
base layer that repairs could not size.

Figures
-------

Sign-off's whole run of the ECO bank in the release run (``make signoff
SIGNOFF_FLAGS=--record``, run record Release 1.3) against release 1.2's.
E9's layout is the same in every run of this record's flow at 8 threads.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2
     - ECO 1 (E9)
   * - cells added, removed, resized, moved
     - -
     - 3,419, 603, 1,794, 241
   * - nets rerouted
     - -
     - 11,933
   * - setup at SS, FF (func)
     - +37.4, +241.1 ps
     - +4.1, +239.9 ps
   * - hold at SS, FF (func)
     - +35.7, +14.6 ps
     - +44.1, +17.2 ps
   * - TNS, setup and hold
     - 0
     - 0
   * - hold buffers (``make cell-kinds``)
     - 4,851
     - 6,815
   * - cell area, utilization
     - 4,071.2 um², -
     - 4,236.7 um², 61.7%
   * - wire length
     - 270,369 um
     - 278,456 um
   * - router violations, DRC
     - 0, 0
     - 0, 0
   * - IR drop, power at TT
     - 0.46%, 206.8 mW
     - 0.46%, 206.9 mW

Sign-off counts 603 cells removed where the netlist update removed 732: 129
of the new cells took the name of a removed one, and those count as
resized or moved instead. The goals on these figures derive from the
patch's 930 gates (``signoff/salu_bank_eco.toml``): at most 3,720 added,
930 removed, 465 moved and 13,950 rerouted; all four pass.

Setup and hold paths
--------------------

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Check
     - Release 1.2
     - ECO 1
   * - setup SS
     - +37.4 ps
     - +4.1 ps, array 2's ``operand_a_e5[0]`` to
       ``g_return[2].return_value[0]``, through the new select
   * - setup TT
     - -
     - +184.4 ps, array 2's ``stored_e5[9]`` to the same register
   * - setup FF
     - +241.1 ps
     - +239.9 ps, ``iss_enable[4]`` to the issue clock gate, as in
       release 1.2
   * - hold SS
     - +35.7 ps
     - +44.1 ps, a scan input of array 1
   * - hold FF
     - +14.6 ps
     - +17.2 ps, a scan input of array 3's pending line

The new arm sets the worst setup path at SS and TT. The path's placement
cause (a select driven from one end of its loads) is fixed in the ECO
script, and the rest of the path is the borrow chain and the return
multiplexer of release 1.2, which the ECO does not place again. No
latency changes, since the new arm adds no register stage.

Not run
-------

The ECO was not tried with spare cells or as a metal-only change, since
release 1.2 has none. No seed or thread count other than 8 was run. A hold
aim at release 1.2's own level, which would add far fewer hold buffers,
was not run.
