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
     - ``3_1`` to ``3_5`` databases and ``3_place.def``
   * - ``bank-views``
     - ``build/salu_bank/views``: abstract LEF, Liberty at slow, typical and fast
   * - ``bank-report``, ``top-report``
     - placed timing at SS with the constraints' derates and uncertainty
   * - ``bank-route``, ``top-route``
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

The bank is ``BANK_WIDTH`` x ``BANK_HEIGHT``, at present the plan's first
cut of 148 x 124 um, with the core 1.08 um (four rows, twenty sites) inside
the outline on every side. Bank utilization is the area of cells, taps and
macros over the core less the 34 x 34 um reserved area. The outline is set
again from the placed area at RTL freeze: the core less the reserved area
must be the placed area divided by 0.62, and the reserved area is added
back.

At ``ARRAYS_PER_BANK`` = 5 the placed bank uses 9,288 um\ :sup:`2` (5,618 of
them macros, 3,559 movable cells, the rest taps), 55.9% of the 16,613
um\ :sup:`2` available. 62% needs 9,288 / 0.62 = 14,981 um\ :sup:`2`, plus
1,156 for the reserved area, so the core would be 9.8% smaller. The clock
tree and the hold buffers still add cells, so the outline is not changed
before they are placed.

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
every pin lies on a track. Rows are cut 1 um around every macro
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

All 1,031 signal ports stand on the north edge on M5, every second track at
least, which takes 99 um of the edge. A north-edge pin needs a vertical
layer, and the bank's only vertical layer above M3 is M5. The clock, reset,
commit and condition ports take x 2 to 8 um at the north-west corner, the
test ports x 8 to 14 um, and the issue and return buses the rest of the
edge. The pin placer orders them within these ranges
after a first global placement. The supply pins are the M6 straps.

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
core. Each bank is moved by less than one M5 track from its planned origin,
toward the vertical center line, so that its M5 pins, mirrored or not, lie
on the top's tracks. The north-south channel is then 11.928 um wide, and the
channel between the rows 12 um.

.. list-table:: Top placement (um)
   :header-rows: 1
   :widths: 40 20 15 25

   * - Instance
     - Origin
     - Placement
     - Pins
   * - ``u_bank0``
     - (4.040, 140)
     - MY
     - north
   * - ``u_bank1``
     - (163.968, 140)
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
their pins face south to the slot decoder. The 14.9 um of rows between them
and bank 0's pin edge is the lane of the request bus: the ``req_*`` ports
stand on the west edge within the lane, on M4 and M6, on every track,
since 305 ports need more than every second track there. Results leave on
the east edge within the band. Clocks and resets enter the north edge at its
center, the test ports west of them and the control port east of them.

Over the keep-out (x 206.2 to 236.2, y 64 to 94) the top adds a placement
blockage and an M7 obstruction. Bank 3 covers M1 to M6 there with its
reserved area, which, with the bank 32 nm west of its planned origin, still
extends 1.968 um beyond the keep-out on every side.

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

Both levels were run from the netlists synthesized at ``ARRAYS_PER_BANK`` =
5 (the bank's 21,850 cells, the top's 36,242), with the bank's placed views
under the top. Timing is at SS with ideal clocks, 5% OCV, 10% on the
register-file and program-table models and 22 ps of setup and 8 ps of hold
uncertainty, from ``bank-report`` and ``top-report``. Overflow is from the
trial global route of ``bank-route`` and ``top-route`` (adjustment 0.25).

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Figure
     - ``salu_bank``
     - ``salu``
   * - stage reached
     - detailed placement
     - detailed placement
   * - instances (taps and endcaps)
     - 28,613 (3,812)
     - 48,631 (3,318)
   * - utilization
     - 55.9% (target 62%)
     - 89.9% with the banks, no target
   * - setup WNS, TNS
     - +43.2 ps, 0
     - -125.0 ps, -3,394.5 ps on 111 endpoints
   * - hold WNS
     - +19.2 ps
     - +20.9 ps
   * - scan chains
     - 8 of 540 or 541 flops
     - 7 of 1,904 or 1,905 on ``clk``, 1 of 696 on ``axi_clk``
   * - ``scan_en`` tree
     - 4,358 loads, 100 + 4 buffers
     - 14,094 loads, 306 + 9 buffers
   * - trial global route
     - 7 tracks over on 7 gcell edges, 0.3% of the die above capacity
     - 216,632 tracks over, 25.0% of the die above capacity
   * - floorplan check
     - fails utilization only
     - passes

.. figure:: figures/bank_placed.png

   The bank after detailed placement (``bank-place``, ``bank-image``): five
   arrays of register files along the south edge, the reserved area, and
   the pins on the north edge.

.. figure:: figures/top_placed.png

   The top after detailed placement (``top-place``, ``top-image``): the four
   banks, the program table in the band's west part, and the top's cells in
   the band and both channels.

Open problems
-------------

The bank's utilization is 55.9%, below the specification's 62% by more than
the check's tolerance, because the first-cut outline was sized for the
plan's estimate of cells. The outline is to be set from the placed area at
RTL freeze, as described above, and the top's outline follows it.

The top is not routable as placed. In the trial global route M2, M4 and M6
carry 85% of the overflow, while M7 is 30% used. The tightest places are
the north-south channel next to bank 1 (455% of capacity), the channel
between the rows, and the band's west part around the program table and the
request lane. To make room for the wires, the placer raised its target
density from 0.62 to 0.99, so the top's own rows are too few for its cells
and buses. Room for the top can come from the bank's outline: at 62% a bank's
core is about a tenth smaller, and within the present die that area can go
to the band.

The top's setup misses by 125 ps at placement, before any timing repair. The
worst path runs from the packet context's slot map in the band to the first
return select of bank 3, in the east half of the channel between the rows.

Neither level has a clock tree, routing or sign-off run yet. The bank's
views are written from the placed database with ideal clocks, so the top's
timing against them is an estimate.
