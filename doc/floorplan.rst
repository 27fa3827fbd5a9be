Bequia-SALU floorplan and placement
===================================

Both levels are laid out by OpenROAD-flow-scripts with the project's own
hooks, up to detailed placement. The bank ``salu_bank`` is placed first.
Its placed database then gives the LEF abstract and the Liberty views with
which the top ``salu`` is floorplanned and placed. Every size below is a
variable of a level's flow configuration (``flow/bank/config.mk``,
``flow/top/config.mk``), and the hooks find macros, ports and flops by
query, so that a new outline or a new sizing parameter needs no other
change. The plan behind the layout is in Bequia-SALU specification, section
Floorplan.

Running the flow
----------------

``flow/flow.mk`` is a make include with one set of targets for each level.
It copies the synthesized netlist into the level's work folder under
``build/<level>/flow`` and runs the stock flow there, one stage at a time,
with every stage's database kept in ``results/asap7/<level>/base``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Result
   * - ``bank-floorplan``, ``top-floorplan``
     - ``2_1`` to ``2_4`` databases: outline, macros, taps, power grid
   * - ``bank-place``, ``top-place``
     - ``3_1`` to ``3_5`` databases and ``3_place.def``; at the top this
       includes setup repair
   * - ``bank-views``
     - ``build/salu_bank/views``: abstract LEF, Liberty at slow, typical and fast
   * - ``bank-report``, ``top-report``
     - placed timing at SS with the constraints' derates and uncertainty
   * - ``bank-trial-route``, ``top-route``
     - a trial global route of the placed level, with its congestion
   * - ``bank-check``, ``top-check``
     - the floorplan check (below) on ``3_place.def``
   * - ``bank-image``, ``top-image``
     - ``build/<level>/placed.png``
   * - ``floorplan-check-case``
     - the floorplan check on ``tests/cases/floorplan_pin_side``, which it must reject

A changed netlist, flow configuration or hook rebuilds the level from its
floorplan. The top's netlist depends on the bank's abstract, so a new bank
placement rebuilds the top.

Bank outline
------------

The bank is ``BANK_WIDTH`` x ``BANK_HEIGHT``, 148 x 112.86 um, with the core
1.08 um (four rows, twenty sites) inside the outline on every side. Bank
utilization is the area of cells, taps and macros over the core less the
34 x 34 um reserved area, and it must be 62%. The width is the plan's. The
height is set from the placed area: the core less the reserved area is the
placed area divided by 0.62, and the reserved area is added back.

At ``ARRAYS_PER_BANK`` = 5 the first placement, on a 124 um outline, used
9,288 um\ :sup:`2` (5,618 of them macros, 3,559 movable cells, the rest
taps), 55.9% of its 16,613 um\ :sup:`2`.

.. list-table:: Bank height
   :header-rows: 1
   :widths: 50 25 25

   * - Step
     - Area (um\ :sup:`2`)
     - Height (um)
   * - placed area at 62%, 9,288 / 0.62
     - 14,981
     -
   * - plus the reserved area, 34 x 34
     - 16,137
     -
   * - over the core width of 145.84 um
     -
     - 110.65
   * - rounded up to whole rows of 0.27 um (410)
     - 16,145
     - 110.70
   * - plus the core margins, 2 x 1.08
     -
     - 112.86

The placed bank now uses 9,279 um\ :sup:`2` of the 14,988 um\ :sup:`2`
available, 61.9%. The outline is a whole number of rows (418), margins
included. The clock tree and the hold buffers will add cells, which the
5-point tolerance of the check must absorb.

Register files
--------------

A bank holds ``4 x ARRAYS_PER_BANK`` register-file macros of 8.36 x 33.6 um,
20 at the present value. Four macros (134.4 um) do not fit the bank's
height, so an array stands as a pair of columns two macros high that face
each other across a channel. The channel leaves room beside the pins for
the array's read select, write fan-out and write-mask ties, and it opens
north into the logic. The west column of a pair is mirrored (MY) so that its pins face
east, and the east column is upright (R0) with its pins facing west. Macros
0 and 2 of an array stand in its west column, 1 and 3 in its east column.
The backs of neighbouring pairs abut, and macros stacked in a column abut,
so every channel between macros is either a pin channel or absent. All
macros sit on the core's south edge, and the outer columns are flush with
its west and east edges, so that no short rows are left beside them.

A pair is 2 x 8.36 + 7.2 = 23.92 um wide (``MACRO_CHANNEL_UM``). East of
the reserved area the core is 72.7 um wide, which takes three pairs only
while the channel is 7.5 um or less. A two-high pair reaches y = 68.3 um,
past the reserved area's lower edge at y = 58 um, so pairs stand only west
and east of it: one in the west, three in the east. An array left over lies
one macro high below the reserved area, as two pairs side by side whose
channels (8.34 um) close the gap between both groups exactly.

.. list-table:: Register files at ARRAYS_PER_BANK = 5 (bank frame, um)
   :header-rows: 1
   :widths: 12 30 20 38

   * - Array
     - Columns (x)
     - Rows (y)
     - Channel
   * - 0
     - 1.08 to 25.00
     - 1.104 to 68.304
     - 9.44 to 16.64
   * - 1
     - 25.00 to 75.12
     - 1.104 to 34.704
     - 33.36 to 41.70, 58.42 to 66.76
   * - 2
     - 75.12 to 99.04
     - 1.104 to 68.304
     - 83.48 to 90.68
   * - 3
     - 99.04 to 122.96
     - 1.104 to 68.304
     - 107.40 to 114.60
   * - 4
     - 122.96 to 146.88
     - 1.104 to 68.304
     - 131.32 to 138.52

The macros' pins lie on M4, and each row starts on the 48 nm M4 pitch, so
every pin lies on a track. Above the two-high pairs (y 68.3 um) the bank
has 43.5 um of rows up to its core's north edge, and above the reserved
area 19.8 um. Rows are cut 1 um around every macro
(``MACRO_ROWS_HALO_X``, ``MACRO_ROWS_HALO_Y``), which leaves 5.2 um of rows
in a 7.2 um channel.

Reserved area
-------------

Every copy of the bank reserves the monitor's keep-out (x 42.2 to 72.2, y 60
to 90 in bank 3's frame) with 2 um around it, x 40.2 to 74.2 and y 58 to
92. The floorplan hook puts a placement blockage and M1 to M6 routing
obstructions over it and cuts the rows around it, so that neither taps nor
follow-pin rails land inside. The power grid stops at the obstructions.

Bank pins
---------

All 1,031 signal ports stand on the north edge on M5, at least every second
track. A north-edge pin needs a vertical layer, and the bank's only vertical
layer above M3 is M5. The supply pins are the M6 straps.

.. list-table:: North edge of the bank (bank frame)
   :header-rows: 1
   :widths: 20 50 30

   * - x (um)
     - Ports
     - Placed by
   * - 2 to 8
     - ``clk``, ``rst_n``, ``cmt_commit``, ``rtn_cond``
     - the pin placer
   * - 8 to 14
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - the pin placer
   * - 14 to 28
     - ``iss_op``, ``iss_index``, ``iss_enable``
     - the pin placer
   * - 28 to 146
     - ``iss_operand``, ``iss_immediate``, ``rtn_value`` in 64 bit slices
     - the pin hook, in order

Slice *i* holds bit *i* of the four operands, then of the five immediates,
then of the five return values: ``iss_operand[64k+i]``,
``iss_immediate[64a+i]`` and ``rtn_value[64a+i]``. Its 14 pins are followed
by slice *i* + 1, and the 896 pins are spread evenly over the stretch, 2.7
M5 tracks apart. The order serves the top, whose return select takes bit
*i* of every array into one multiplexer and whose crossbar drives bit *i* of
every immediate from the same slot bits. In a 12 um channel these gates
then find their inputs side by side. The transposition to arrays is routed
in the bank, whose logic has more horizontal tracks. The pin placer keeps no
given order within a region, so ``flow/bank/pins.tcl`` places these pins
itself, and the others by regions after a first global placement.

Bank power grid
---------------

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Layer
     - Shapes
   * - M1, M2
     - rails on every row, 18 nm wide
   * - M5
     - straps 0.12 um wide, 0.072 um apart, every 4.32 um; they cross every
       register file at least once and connect to its M4 rails
   * - M6
     - straps 0.288 um wide, 0.096 um apart, every 4.32 um; these are the
       bank's supply pins

Taps are placed every 25 um along each row, under the 30 um limit of the
kit, and at both ends of every row segment, channels included.

Scan
----

After the floorplan every D flop becomes its scan twin (DFFHQN to SDFH,
DFFLQN to SDFL) with its D and QN nets kept. Both invert alike, so the
function is unchanged and each chain inverts at every stage. A flop with a
true Q output would get an inverter on D, and none is in either netlist.
``SE`` joins ``scan_en`` at once. Flops matching ``SCAN_EXCLUDE`` stay as
they are: the four reset synchronizer flops of the top.

After the first global placement, flops are split by their clock port and,
within a clock, into vertical strips of equal count, one for each chain.
A chain runs down the west half of its strip and back up the east half,
so both of its ends lie near the scan ports on the north edge.
``scan_in[c]`` drives the first flop's ``SI`` and the last flop's ``QN``
drives ``scan_out[c]``, whose tie-low driver from the RTL is removed. The
bank's chains are 0 to 7, the top's own are 32 to 39, the last one on
``axi_clk``.

After the full global placement, the buffers and inverters that the
placer's repair has put on ``scan_en`` are removed, and its loads are
grouped by location into groups of at most 48 (``SCAN_ENABLE_FANOUT``),
each behind a BUFx4f at its centre, level after level until the port drives
48 or fewer.

Top floorplan
-------------

The die is ``DIE_SIZE`` (316 um) square, with the core 3.78 um (14 rows, 70
sites) inside it, so that the banks' outer edges at 4 um lie inside the
core. Across the die, two banks, one channel and two 4 um margins give 2 x
148 + 12 + 2 x 4 = 316 um. Up the die, the 4 um margin, two banks and one
channel reach 4 + 2 x 112.86 + 12 = 241.72 um, and the band takes the
remaining 74.28 um (``BAND_HEIGHT``). The shorter banks give the band 22.28
um more than the first cut.

Each bank is moved by less than one M5 track from its planned origin,
toward the vertical center line, so that its M5 pins, mirrored or not, lie
on the top's tracks. The north-south channel is then 11.928 um wide, and
the channel between the rows 12 um (y 116.86 to 128.86).

.. list-table:: Top placement (um)
   :header-rows: 1
   :widths: 40 20 15 25

   * - Instance
     - Origin
     - Placement
     - Pins
   * - ``u_bank0``
     - (4.040, 128.86)
     - MY
     - north
   * - ``u_bank1``
     - (163.968, 128.86)
     - R0
     - north
   * - ``u_bank2``
     - (4.040, 4)
     - MY
     - north
   * - ``u_bank3``
     - (163.968, 4)
     - R0
     - north
   * - program table macro 0
     - (3.792, 278.87)
     - MXR90
     - south
   * - program table macro 1
     - (50.592, 278.87)
     - MXR90
     - south

The two program-table macros lie side by side in the west of the band,
flush with its north edge. Turned a quarter, they are 33.25 um tall and
their pins face south to the slot decoder. The 37.15 um of rows between
them and bank 0's pin edge is the lane of the request bus. The ``req_*``
ports stand on the west edge within the lane, on M4 and M6 on every second
track, which gives 679 places for 305 ports. Results leave on the east edge
within the band. Clocks and resets enter the north edge at its center, the
test ports west of them and the control port east of them.

Over the keep-out (x 206.2 to 236.2, y 64 to 94) the top adds a placement
blockage and an M7 obstruction. Bank 3 covers M1 to M6 there with its
reserved area, which, with the bank 32 nm west of its planned origin, still
extends 1.968 um beyond the keep-out on every side.

Top placement regions
---------------------

The pin edges of banks 2 and 3 face the channel between the rows, and the
top's registers for them stand in it. Each of the two halves of that
channel, over the full width of its bank, is an exclusive region
(``flow/top/fences.tcl``), so that its bank's group is placed only there
and no other cell of the top is. A bank's group is found by connectivity in
the floorplan step:

* the registers that drive the bank's signal inputs or take its outputs,
  through buffers and inverters at most (issue, commit, return capture and
  reset stage registers), leaving out the nets of ports;
* the registers fed through logic from these and from no other bank's pin
  registers (the first stage of the return select);
* the clock gates whose loads are all in the group;
* the logic between these registers and the bank's pins, whose loads are
  all in the group or on the bank.

.. list-table:: Channel regions
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``channel_u_bank2``
     - ``channel_u_bank3``
   * - region (um)
     - x 4 to 152, y 116.86 to 128.86
     - x 164 to 312, y 116.86 to 128.86
   * - cells at the floorplan, registers and clock gates
     - 2,729, 1,274
     - 2,729, 1,274
   * - cells after placement, area
     - 3,793, 688 um\ :sup:`2`
     - 3,738, 698 um\ :sup:`2`

The rows of a region lie 1 um inside the banks' edges, 148 x 10 um, so the
groups fill about 47% of them. The crossbar ahead of the issue registers
and the decode of the return select belong to no group. Their inputs come
from the band and serve all four banks, and the placer puts them at the
band's south edge.

The north-south channel (x 152 to 164) has no rows and a placement blockage
from the core's south edge up to the band, so that it stays free for the
clock trunk and for wires.

Buffers that placement and repair add belong to no group, and legalization
would push those inside a region out of it to whichever side of a bank is
nearer, so that a net could cross a fence several times.
``flow/top/region_members.tcl`` therefore assigns every repeater that the
floorplan did not fence by its loads and its driver. A repeater whose loads
are all in one group joins it. After global placement it is moved to its
loads, and one that a group drives into the rest of the design is moved to
the nearest free row straight across from its driver, so that each net
crosses the fence once and at right angles. Before each later legalization
either kind joins its group only where the region is nearer than any free
row, and stays where the repair put it.

Placement repair at the top
---------------------------

The top's paths cross the die, and the stock placement repairs only slew,
capacitance and wire length, before legalization. After detailed
placement the top's hook (``flow/top/repair_placed.tcl``) runs
``repair_design`` and ``repair_timing -setup`` on the legal places, without
logic rebuilds or gate copies so that every cell it adds is a buffer, then
the region hook, a second legalization and the DEF. The placed timing of
the top is read after this repair.

Top power grid
--------------

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Layer
     - Shapes
   * - M1, M2
     - rails on the top's rows
   * - M5, M6
     - as in the bank, over the top's own rows; the banks' abstracts keep
       them off the banks
   * - M7
     - straps 0.544 um wide, 0.544 um apart, every 10.8 um, over everything
       but the keep-out; vias to the banks' M6 pins and to the top's M6
       straps at a cut pitch of 0.078 um
   * - M8
     - straps 1.6 um wide every 21.6 um
   * - M9
     - straps 1.6 um wide every 21.6 um, joined to M8 at a cut pitch of
       0.114 um; these are the unit's supply pins

The turned program-table macros carry their M4 rails north-south, so they
join the M6 straps above them through stacked vias.

Floorplan check
---------------

``scripts/check_floorplan.tcl`` runs in OpenROAD on a placed DEF, with the
settings the flow recorded for that level (``vars.tcl`` in the flow's
objects folder) and the level's targets (``flow/bank/targets.tcl``,
``flow/top/targets.tcl``). It prints one line for each check and exits
with 1 when any check fails or cannot run.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Rule
   * - reserved area setting
     - the flow's keep-out and margin reserve at least the target's box
   * - keep-out
     - a hard placement blockage and routing obstructions, or a block's
       obstructions, cover it on every layer up to M6 (bank) or M7 (top);
       no instance and no supply wire lies in it
   * - utilization (bank)
     - within 5 points of 62%, by the definition above; the top reports its
       own without a target
   * - pin sides and layers
     - every port on the side of its interface and no higher than the
       level's top routing layer; the bank's clock, commit and condition
       ports within 10 um of its north-west corner
   * - supply pins
     - on M6 (bank) or M9 (top)
   * - routing layers
     - the flow's ``MAX_ROUTING_LAYER`` and every signal wire no higher than
       M6 (bank) or M7 (top)
   * - macros
     - the expected count, orientations and pin side, inside the core, and
       4 um free in front of the pin edge
   * - channels between macros
     - closed, or at least 4 um wide
   * - channels between partitions (top)
     - at most 12 um
   * - scan chains
     - each chain from ``scan_in[c]`` to ``scan_out[c]`` within one clock,
       at most 2,000 flops, every scan flop on a chain and no plain flop
       left but the excluded ones; at the top, each bank's ports reached
       from the top's own

It is the only project-written check of the floorplan and scan targets.
The case ``tests/cases/floorplan_pin_side`` is a 40 x 40 um placed design
whose only fault is one port on the east edge where its targets want the
north. ``make -f flow/flow.mk floorplan-check-case`` passes only when the
check rejects it with exactly that failure.

Results
-------

Both levels were run from the netlists of the run record Trial synthesis of
both levels at ``ARRAYS_PER_BANK`` = 5 (the bank's 20,892 cells, the top's
36,256), with the bank's placed views under the top. Timing is at SS with
ideal clocks, 5% OCV, 10% on the register-file and program-table models and
22 ps of setup and 8 ps of hold uncertainty, from ``bank-report`` and
``top-report``. Overflow is from the trial global route of ``bank-trial-route``
and ``top-route`` (adjustment 0.25). The figures are those of the run
record Floorplan run 2.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Figure
     - ``salu_bank``
     - ``salu``
   * - stage reached
     - detailed placement
     - detailed placement and setup repair
   * - instances (taps and endcaps)
     - 28,658 (3,628)
     - 50,636 (2,158)
   * - utilization
     - 61.9% (target 62%)
     - 83.2% with the banks, no target
   * - setup WNS, TNS
     - +33.1 ps, 0
     - -3.2 ps, -6.1 ps on 2 endpoints
   * - hold WNS
     - +19.4 ps
     - +24.1 ps
   * - scan chains
     - 8 of 540 or 541 flops
     - 7 of 1,904 or 1,905 on ``clk``, 1 of 696 on ``axi_clk``
   * - ``scan_en`` tree
     - 4,358 loads, 100 + 4 buffers
     - 14,094 loads, 306 + 9 buffers
   * - trial global route
     - 364 tracks over, 1.4% of the die above capacity, worst 108%
     - 869 tracks over, 0.7% of the die above capacity, worst 109%
   * - floorplan check
     - passes
     - passes

.. figure:: figures/bank_placed.png

   The bank after detailed placement (``bank-place``, ``bank-image``): five
   arrays of register files along the south edge, the reserved area, and
   the pins on the north edge.

.. figure:: figures/top_placed.png

   The top after detailed placement and setup repair (``top-place``,
   ``top-image``): the four banks, the program table in the band's west
   part, the top's cells in the band and in the two channel regions, and
   the empty north-south channel.

Open problems
-------------

The top misses by 3.2 ps on two bits of the program table's address. The
scheduler is placed in the band's east half, about 180 um from the macros,
so the grant cycle spends 154 ps of its period on that wire. Placements of
the top differ by about 30 ps with small changes of the hooks.

The trial global routes leave 869 tracks over capacity at the top, most of
them in the request lane under the program-table macros (471, of which 377
in the lane's east 17 um under macro 1), then east of the macros (246) and
over them (151). About a third of the overflowing edges in the lane carry
request nets. The bank's route went from 7 to 364 tracks over capacity
with the bit-slice pin order, over its reserved area, where 19.8 um of rows
carry the buses between the arrays west and east of it.

The clock tree step of the flow legalizes its buffers before any hook runs,
so clock buffers in the channel regions would be pushed out of them. The
region hook has to run there before the tree is legalized.

Four pins at the top remain over their slew limit: the last scan input of
banks 2 and 3, and two buffers in bank 2's channel region driven from the
band.

The floorplan check does not yet hold the channel regions, their members
or the closed north-south channel to the plan.

Neither level has a clock tree, routing or sign-off run yet. The bank's
views are written from the placed database with ideal clocks, so the top's
timing against them is an estimate, and the top's netlist was synthesized
against an earlier bank view.
