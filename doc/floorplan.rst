Bequia-SALU floorplan and placement
===================================

Both levels are laid out by OpenROAD-flow-scripts with the project's own
hooks, from the floorplan through the clock trees and routing to GDS. The
bank ``salu_bank`` is laid out first. Its routed database, with its
extracted wires, then gives the LEF abstract and the Liberty views with
which the top ``salu`` is synthesized, floorplanned and laid out. Every size
below is a variable of a level's flow configuration (``flow/bank/config.mk``,
``flow/top/config.mk``) or of its closing settings (``closing.mk`` beside
them), and the hooks find macros, ports and flops by query, so that a new
outline or a new sizing parameter needs no other change. The plan behind the
layout is in Bequia-SALU specification, section Floorplan.

Running the flow
----------------

``flow/flow.mk`` is a make include with one set of targets for each level.
It copies the synthesized netlist into the level's work folder under
``build/<level>/flow`` and runs the stock flow there, one stage at a time,
with every stage's database kept in ``results/asap7/<level>/base``. The
floorplan and placement read the level's ``config.mk``, and the later stages
its ``closing.mk``.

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
   * - ``bank-cts``, ``top-cts``
     - ``4_cts.odb``: clock trees and the timing repair after them
   * - ``bank-grt``, ``top-grt``
     - ``5_1_grt.odb``: global route, with its congestion report
   * - ``bank-route``, ``top-route``
     - ``5_route.odb``: detailed route and fill
   * - ``bank-final``, ``top-final``
     - ``build/<level>/final.def``, ``final.v`` and ``final.gds``; the top's
       GDS holds the banks' layout
   * - ``bank-views``
     - ``build/salu_bank/views``: abstract LEF, Liberty at slow, typical and
       fast, from the routed bank on its extracted wires, one corner a session
   * - ``bank-report``, ``top-report``
     - placed timing at SS with the constraints' derates and uncertainty
   * - ``bank-trial-route``, ``top-trial-route``
     - a trial global route of the placed level, with its congestion
   * - ``bank-check``, ``top-check``
     - the floorplan check (below) on ``3_place.def``
   * - ``bank-image``, ``top-image``, ``bank-final-image``, ``top-final-image``
     - ``build/<level>/placed.png`` and ``final.png``
   * - ``floorplan-check-case``
     - the floorplan check on ``tests/cases/floorplan_pin_side``, which it must reject

A stage is redone when the checksum of its inputs changes, not their dates.
A changed netlist, flow configuration or floorplan and placement hook
rebuilds the level from its floorplan, changed closing settings or clock
hooks rebuild it from the clock tree, and a changed routing hook from the
stage that reads it. The top is synthesized against the routed bank's
slow view, so a new routed bank rebuilds the top.

Bank outline
------------

The bank is ``BANK_WIDTH`` x ``BANK_HEIGHT``, 148 x 112.86 um, with the core
1.08 um (four rows, twenty sites) inside the outline on every side. Bank
utilization is the area of cells, taps and macros over the core less the
34 x 34 um reserved area, and it must be 62%. The width is the plan's. The
height is set from the placed area: the core less the reserved area is the
placed area divided by 0.62, and the reserved area is added back.

At ``ARRAYS_PER_BANK`` = 5 the first placement (row floorplan-1 of the run
table), on a 124 um outline, used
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

In Floorplan run 2 the placed bank used 9,279 um\ :sup:`2` of the 14,988
um\ :sup:`2` available, 61.9%. The outline is a whole number of rows (418),
margins included. The clock tree and the hold buffers add cells, which the
5-point tolerance of the check absorbs. In the run record Bank grid, flop
threshold voltage and hold margin, run 2, the placed bank reads 61.8% and
its final DEF 65.7%.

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
The M5 straps end short of the area's north edge and miss the lower rail of
the first row above it, which lies 0.07 um over that edge, so that row
takes no cells either. Fed only from its ends, 34 um apart, its rail let a
clock buffer drop 0.79% of VDD against the bank's 0.75%.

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
     - straps 0.12 um wide, 0.072 um apart, every 2.16 um; three or four
       straps of each rail cross every register file and connect to its M4
       rails
   * - M6
     - straps 0.288 um wide, 0.096 um apart, every 2.16 um; these are the
       bank's supply pins, 67 shapes a rail

The M5 pitch is half the M6 pitch. The register files draw nearly all their
current through the M5 straps that cross their M4 rails, and the logic in
their pin channels reaches M5 only along the thin M1 and M2 rails. At the
M6 pitch the static drop was 0.94% on VDD, at a clock buffer in a pin
channel 2.5 um from the channel's only strap pair (Bank clock tree and
routing, run 1). At half the pitch it is 0.37% on both rails, against the
bank's share of 0.75% (Bank grid, flop threshold voltage and hold margin,
run 2).

The M6 straps stood every 4.32 um until run 3 of the bank. The top's drop
analysis draws a bank's current into the top's grid at the middle of each
of its M6 pin shapes, a share for each shape, so the pieces of M6, V6 and
M7 next to those middles carried most of the top's drop. At 2.16 um the
bank has 67 shapes a rail instead of 35, each point carries about half the
current, and the bank's own drop is 0.57% (Bank supply pins at twice the
density, run 3).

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
grouped by location into groups of at most ``SCAN_ENABLE_FANOUT`` (48 in
the bank), each behind a ``SCAN_ENABLE_BUFFER`` (BUFx6f) at its centre,
level after level until the port drives that many or fewer. A BUFx4f
driving 43 loads spread over half the bank gave 346 ps of slew at SS in
sign-off, against the limit of 320 ps, while the router's timer read 171
ps and left the net alone (run 2 of the bank, trial B). In the flow
``scan_en`` is held by case analysis, so no repair sees these nets: the
top marks every buffer of the tree and its net to be left alone as soon as
the tree is built.

The top then takes that tree out and builds it again
(``flow/top/scan_enable_tree.tcl``), because the grouping by strips failed
the slew limit there in two ways: its upper levels spanned half the die
(0.87 ns at second-level inputs, layout R of the top's second routing
run), and a strip crossing bank 0 put flops of the channel below it and of
the band above it in one group (0.45 ns at bank 2's ``scan_en``, layouts T
and U of the third). The top's tree is built by recursive bisection at the
median of the longer side: first-level parts of at most 24 loads within 40
um (half-perimeter), clusters of at most 8 first-level buffers within 80
um, then a buffer for each pair of parts, and repeaters every 80 um to the
port. Loads in a channel's fenced group, and the pins of banks 2 and 3 that
face it, are partitioned apart; their buffers join the group. Others are
never located over a bank, a macro, a fenced region or a blockage. Each
bank's own ``scan_en`` pin has a first-level buffer of its own, because the
bank's view allows 0.195 ns of transition there against the flops' 0.32 ns;
shared with flops, bank 0's pin took 0.206 ns at SS (layout B1 of Closure,
run 1).

Threshold voltage and the floorplan repair
------------------------------------------

Flops, latches, clock gates and clock buffers are LVT at both levels.
``DONT_USE_CELLS`` is set in both configurations with ``override``, since
the platform sets its own list after the design's. It keeps the platform's
four patterns, among them the ``*xp*`` sizes, ``SDF*`` and ``ICG*``, so that
no repair resizes a scan flop or a clock gate, and adds the RVT and SLVT
flops and latches, so that the repairs keep them LVT. The floorplan hook of
each level also sources ``flow/common/sequential_lvt.tcl``, which sets every
flop, latch and clock gate to its LVT master ahead of the scan swap.

The stock floorplan step runs a setup repair on the synthesized netlist
before any step has read the don't-use list, under wire-load models. In the
bank it swapped the Vt of 7,957 cells and placed cells of the barred sizes.
A hook before that step (``flow/common/floorplan_repair.tcl``) sets the
list and turns the repair's Vt swaps off. The repair is kept, because at
the bank it sizes up 76 cells on paths that the wire-load models put 162 ps
short, so that timing-driven placement starts from the paths as
synthesized rather than from those misses. The top has no miss there and
the repair changes nothing. The threshold voltages are set by the repairs
after placement and after global routing, which see placed wires.

Top floorplan
-------------

The die is ``DIE_SIZE`` (316 um) square, with the core 3.78 um (14 rows, 70
sites) inside it, so that the banks' outer edges at 4 um lie inside the
core. Across the die, two banks, one channel and two 4 um margins give 2 x
148 + 12 + 2 x 4 = 316 um. Up the die, the 4 um margin, two banks and one
channel reach 4 + 2 x 112.86 + 12 = 241.72 um, and the band takes the
remaining 74.28 um (``BAND_HEIGHT``). The core's last whole row ends at y
312.12.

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
     - (3.792, 265.296)
     - MY
     - east
   * - program table macro 1
     - (278.880, 265.296)
     - R0
     - west

The two program-table macros (33.25 x 46.8 um) stand upright at the two ends
of the band, flush with its north edge (``flow/top/macros.tcl``). Each is
placed on the M5 pitch across and the M4 pitch up, as close as these allow
to the core's west or east edge and to its last row. A macro's signal pins
lie on M4 along its west edge. The west macro is mirrored, so that its pins
face east, and the east macro is upright, so that the two pin edges face
each other across the slot decoder, 241.84 um apart, and the pins leave on
M4 tracks.

The rows below the macros, from bank 0's and bank 1's pin edges at y 241.72
to y 265.32, form two lanes 23.6 um tall. The request bus and its buffers
use the lane below the west macro, and the result bus the lane below the
east one (``flow/top/pins.tcl``). The ``req_*`` ports stand on the west edge
within the lane, and the ``res_*`` ports on the east edge within it, on M4
and M6 on every second track. That gives 429 places on each edge (245 on
M4, 184 on M6) for 305 request ports and 290 result ports. The north edge takes
its ports on M5 and M7.

.. list-table:: North edge of the top
   :header-rows: 1
   :widths: 25 75

   * - x (um)
     - Ports
   * - 100 to 150
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
   * - 152 to 164
     - ``clk``, ``axi_clk``, ``rst_n``, ``axi_rst_n``, at the band's center
       where the clock tree is rooted
   * - 166 to 276.75
     - ``s_axi_*``, ending 2.13 um short of the east macro

Turned a quarter, as first planned, the macros' M4 pins became strips 0.024
um wide at a 0.048 um pitch that could leave M4 only upward, between the M5
tracks. The router found no access point for 902 of them, and global
routing stopped. Side by side in the band's west part, one macro's wires or
the decoder's crowded the rows under the other, with 1,046 tracks over
capacity there, and 17,467 with the decoder placed between the macros.
These figures are from Top clock tree and routing, run 1 (trials A, C
and D).

Over the keep-out (x 206.2 to 236.2, y 64 to 94) the top adds a placement
blockage and an M7 obstruction. Bank 3 covers M1 to M6 there with its
reserved area, which, with the bank 32 nm west of its planned origin, still
extends 1.968 um beyond the keep-out on every side.

Channels between the banks
--------------------------

The pin edges of banks 2 and 3 face the channel between the rows, and the
top's edge registers for them stand in it. During placement each of the two
halves of that channel, over the full width of its bank, is an exclusive
region (``flow/top/fences.tcl``), so that its bank's group is placed only
there and no other cell of the top is. A bank's group is found by
connectivity in the floorplan step:

* the registers that drive the bank's signal inputs or take its outputs,
  through buffers and inverters at most (issue, commit, return capture and
  reset stage registers), leaving out the nets of ports;
* the clock gates whose loads are all in the group;
* the logic between these registers and the bank's pins, whose loads are
  all in the group or on the bank.

.. list-table:: Channel regions (um)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``channel_u_bank2``
     - ``channel_u_bank3``
   * - region
     - x 4 to 152, y 116.86 to 128.86
     - x 164 to 312, y 116.86 to 128.86

The rows of a region lie 1 um inside the banks' edges, 148 x 10 um. The
first stage of the return select belongs to no group and is placed in the
band, because from the channel its wires to the band's east end ran along
the channel before they rose. The crossbar ahead of the issue registers and
the decode of the return select belong to no group either. Their inputs
come from the band and serve all four banks, and the placer puts them in
the band.

The north-south channel (x 152 to 164) has no rows and a placement blockage
from the core's south edge up to the band, so that it stays free for the
clock trunk and for wires. Where it crosses the channel between the rows
(x 152 to 164, y 116.86 to 128.86), M2, M4 and M6 are closed over the
crossing's east half (x 158 to 164). Wires between the two halves of the
lower channel then rise over the banks on M7 and cross in the band, which
has room for them, and placement and repair lead their estimates the same
way. With the crossing open, 381 nets crossed there and 9,024 tracks of the
channel went over capacity. Closing M2 to M6 over the whole north-south
channel up to the band was tried as well and dropped, because the router
left about 15,000 violations on M7 along the channel's edges. Both figures
are from Top clock tree and routing, run 1 (trials B and G). Closed over
its whole width, the crossing left bank 2's return wires, which run east
along the lower channel to the return select in the middle of the band, no
way into the north-south channel but one gcell at bank 0's south-east
corner; global routing put 311% of its capacity there, and the router left
6,512 violations around it (run 1, trial L). With the west half open they
enter the north-south channel along its foot (Top grid, crossing and ECO
stage, run 2).

Buffers that placement and repair add belong to no group, and legalization
would push those inside a region out of it to whichever side of a bank is
nearer, so that a net could cross a fence several times.
``flow/top/region_members.tcl`` therefore assigns every repeater that the
floorplan did not fence by its loads and its driver. A repeater whose loads
are all in one group joins it. After global placement it is moved to its
loads. One that a group drives into the rest of the design is moved to the
nearest free row straight across from its driver, after global placement
and after each repair, so that each net leaves the fence once and at right
angles. Before each later legalization a repeater of the first kind joins
its group only where the region is nearer than any free row, and stays
where the repair put it.

The fences hold only through placement. Before the clock tree is built,
``flow/top/clock_prepare.tcl`` removes the groups and regions, so that the
tree and the repairs can put their buffers beside the registers they drive.
As exclusive regions they kept every clock buffer out of the channel, and
the registers there were driven from the band, 115 um away, with 328 ps of
slew and 439 ps of skew (Top clock tree and routing, run 1). Legalization
moves the former members only a little from there on.

Bank port budgets
-----------------

The bank's constraints leave the top 40% of the period (296.3 ps) before an
issue, commit or reset input and 35% (259.2 ps) after a return output, both
counted from the bank's mean clock arrival, and the bank the rest less the
22 ps of setup uncertainty: 422.4 ps after an input and 459.5 ps before an
output. The split follows from the distances that each side must cover,
which ``scripts/edge_distances.tcl`` measures on a routed database from each
pin to the registers behind it, through buffers and inverters, and from the
delay of a repaired wire at SS, which on the bank's longest return path
(``g_return[1].return_value[63]`` to ``rtn_value[127]``, 153.8 um) is
214 ps from the register's output to the pin, about 1.4 ps per um.

.. list-table:: Port budgets from the floorplan (SS, ps)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Side
     - Worst distance
     - Needed
     - Budget
   * - bank, after an input (worst port ``iss_enable[4]``, to a clock
       gate's enable)
     - 64.9 um
     - 325
     - 422.4
   * - bank, before an output (worst port ``rtn_value[122]``, clock to
       output 72 ps)
     - 153.8 um
     - 376
     - 459.5
   * - top, before an input (clock to output 70 ps)
     - 78.1 um
     - 180
     - 296.3
   * - top, after an output (setup 20 ps, capture clock up to 40 ps early)
     - 140 um at most
     - 259
     - 259.2

The figures of the bank are those of its sign-off layout, which is the same
in all four placements. The top's distance before an input is the worst of
its four placements. Both sides sum to 635 ps of the 718.7 ps after an
output and 505 ps before an input, so the split stands as the plan gives
it, for all four placements. The bank's figures are its own use of each
port in a timer session on its sign-off layout, as the hand-off set's
budget table gives them.

Capture registers at the pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's part of a return path ends at its capture register (E7), one per
bank output. The return select behind it is split per bank into a register
at E8, so a capture register that stands at its pin leaves the whole next
cycle to the wire and the select. Placement weighs the wire from the pin and
the wire on to the select alike, and put the capture registers of bank 0 up
to 239 um from their pins and those of bank 2 up to 136 um (release 1.0),
over the 140 um that the budget allows. Moving them after placement (run
record Closure, run 1, layouts Z1 to Z8) met the budgets on one netlist
only, because the exclusive strips that held them also kept repeaters and
logic out of the band's lowest rows, and the paths between the band and
the channel lost 45 to 70 ps from one netlist to the next.

The registers are therefore placed before the first global placement
(``flow/top/capture_registers.tcl``), and fixed there, with no region around
them. The rows they take are planned as follows.

.. list-table:: Capture register rows (um)
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - registers a bank
     - 325 (``rtn_value`` and ``rtn_cond``), SDFHx1, 1.35 um wide
   * - pin stretch
     - 118 um (bank frame x 28 to 146), five return bits in every 1.84 um
       slice, and the condition bits at the clock corner
   * - rows (``CAPTURE_ROWS``)
     - the 8 rows (2.16 um) nearest the pin edge: the band's lowest rows
       over banks 0 and 1, the channel's lowest over banks 2 and 3
   * - fill of those rows
     - 439 um of registers in 944 um of row, 46%, with two sites
       (``CAPTURE_GAP``) free on each side of every register for the
       buffers that the repairs put at its input
   * - worst distance from a register to its pin
     - 2.5 um, against 140 um allowed

The five registers of one slice then stand in the slice's column, so the
wire from a pin to its register is a single stub, and the top's part of a
return path is the register's setup, the bank output's slew and the
capture clock's offset from the bank's mean arrival. None of these depends
on where placement puts the rest of the top.

The cost moves to the path from the capture register to the select's E8
register, which has a whole period. The select of each bank is placed in
the band. From bank 0's or bank 1's rows it is at most about 150 um across
and 30 um up. From the channel it is 113 um over bank 0 or bank 1 on M7,
where no repeater can stand, 12 um of channel, and up to 150 um across the
band, about 300 um or 420 ps of repaired wire at SS, which leaves over 200
ps of the period for clock to output, the select and setup.

Wiring between the band and the channel
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every net between the band and the channel below it crosses a bank of the
north row on M7, the only layer the top has over a bank, or uses the
north-south channel. M7 runs north-south at a 64 nm pitch, 2,312 tracks over
a bank's 148 um. The M7 straps of the grid (two of 0.544 um, 0.544 um apart,
every 5.4 um) take about 31% of them, which leaves about 1,590 tracks over
each bank. In layout A1 of Release 1.1 closure 1,075 nets crossed between
the band and the west half of the channel and 1,064 the east half, 68% of
those tracks: bank 2's or bank 3's 687 issue and commit inputs, 325 return
outputs and the resets and clock-gate enables of their edge registers.

With the capture registers at the pins, each bank's 325 return wires rise
in the columns of their pins over the whole 118 um of the pin stretch,
instead of gathering where placement drew the registers. The issue inputs
come from the crossbar in the band to launch registers that placement keeps
in the channel's exclusive region, near their pins. Both leave the band's
and the channel's rows free for the repeaters at both ends of each M7
crossing, so the global route has no reason to detour round crowded gcells
between the band and the channel, as in layout Z6, or to drive a long
crossing with slow edges, as in layout Z7.

Placement repair at the top
---------------------------

The top's paths cross the die, and the stock placement repairs only slew,
capacitance and wire length, before legalization. After detailed
placement the top's hook (``flow/top/repair_placed.tcl``) runs
``repair_design`` and ``repair_timing -setup`` on the legal places, without
logic rebuilds or gate copies so that every cell it adds is a buffer, then
the region hook, a second legalization and the DEF. The placed timing of
the top is read after this repair.

Clock trees
-----------

Each level builds one register tree for ``clk`` from the clock port, of
BUFx12f and BUFx6f, with a skew bound of 20 ps (``CTS_MAX_SKEW``). Clock
wires are priced on M5 (``CLOCK_WIRE_LAYER``), at 19 ohm/um instead of the
platform's 51 ohm/um. The skew and slew bounds reach the tree builder
through ``tools/layout.mk``.

Macro clock pins are no sinks of the register tree. Before the tree is
built, ``flow/common/cts_prepare.tcl`` takes every pin named in
``MACRO_CLOCK_GROUPS`` off the clock net. Once the register tree stands,
``flow/common/macro_clock.tcl`` gives each group (master, pins, lead) a tree
of its own, with a skew bound of 15 ps and a slew bound of 70 ps, under one
BUFx12f. That buffer is then connected to the net of the register tree,
among those that the port reaches through buffers alone, at which the
group's pins arrive earlier than the registers' mean arrival at the fast
corner by the group's lead. A net farther from the buffer pays a small cost
for the longer wire. The register tree is left as it was built.

.. list-table:: Macro clock groups
   :header-rows: 1
   :widths: 12 22 14 52

   * - Level
     - Master
     - Pins
     - Lead
   * - bank
     - ``fakeregfile_128x64``
     - ``rclk``, ``wclk``
     - 25 ps, for the hold of about 50 ps at every memory input
   * - top
     - ``fakeram7_64x256``
     - ``clk``
     - 25 ps, for the same reason
   * - top
     - ``salu_bank``
     - ``clk``
     - the bank's insertion delay at the fast corner, read from its fast
       view when the tree is built (about 95 ps)

With each bank's clock pin ahead of the top's registers by the bank's own
insertion delay, the registers on both sides of a bank's edge are balanced.
All four banks hang on one tree, so they differ from each other only by
that tree's skew.

``axi_clk`` is divided from the source of ``clk`` outside the unit, so the
two are synchronous, and data cross between them on every control access.
The tree builder balances each clock alone, and the tree of ``axi_clk``
(about 700 registers) came out some 110 ps shorter at SS than that of
``clk``. Every crossing from the control side then needed that much hold
padding: at the top's clock-tree stage of release 1.0, 7,924 endpoints were
under hold, the worst at -131 ps on ``control_program_word[434]``, and the
repair stopped at its buffer limit after 9,731 hold buffers. Once both
trees stand, ``flow/common/clock_balance.tcl`` puts a chain of
``CLOCK_BALANCE_BUFFER`` (BUFx4f) ahead of the tree of each clock named in
``CLOCK_BALANCE``, one buffer at a time, until its registers' mean early
arrival at FF comes within half a stage of its reference clock's. At the
top eight buffers take ``axi_clk`` from 87.7 to 157.4 ps against 158.1 ps
for ``clk``. Skew between the two at every crossing is then the trees' own
skew, which sign-off's crossing and slack checks read in both modes.

The scan chains are stitched by location before the tree exists, so
neighbours in a chain often hang on different leaves of it, and a link from
one flop's QN to the next flop's SI, the shortest path in the design, then
needs hold buffers for the skew and the derated branches between the
leaves. ``flow/common/scan_reorder.tcl`` keeps each chain's flops and ports
but takes them leaf by leaf, the leaves in the order of their flops' mean
place in the chain and the flops of a leaf in their old order. At the top
the links across leaves fell from 10,057 to 1,348. A level takes it with
``SCAN_REORDER``, and both levels take it from release 1.2 on. In the bank
the links across leaves fell from 2,449 to 391 and the hold buffers of its
clock-tree stage from 4,828 to 3,829 (bank C of run record Closure on a
second bank build). Release 1.1's top flow did not close on such a bank
(bank B of Release 1.1 closure), for the slews that the next section's ECO
mends.

At the top, ``flow/top/clock_prepare.tcl`` also takes the channel fences
down before the tree (see Channels between the banks). After the trees,
``flow/common/cts_repair.tcl`` reads the constraints again, with the port
budgets counted from the tree's mean arrival, and repairs setup with a
margin of 10 ps and hold with a margin of 17 ps in the bank and 10 ps at the
top. The bank's hold margin leaves room for flat timing, which reads 4 to 6
ps less hold inside a bank than the bank alone. The functional constraints
take the scan ports out of timing, but their hold does not depend on the
period, so it is timed and repaired here too.

Hold in the flow and in sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow reads the same constraints as sign-off, derates included, and
repairs hold at both corners on its estimate of the wires: from the
placement at the clock-tree stage, from the global routes after global
routing. Sign-off reads its own extraction, one corner a session.
``scripts/hold_correlation.tcl`` times a level at one corner on both and
compares the register inputs that sign-off reads under a given hold slack.
On release 1.0's top at FF, with the global-route estimate of the flow's
database after global routing, the data and the capture clocks both arrive
about 55 ps earlier in sign-off, and the hold slack moves as follows.

.. list-table:: Hold slack, sign-off less the flow's estimate (FF, ps)
   :header-rows: 1
   :widths: 46 18 12 12 12

   * - Register inputs under 40 ps in sign-off
     - Count
     - 5th
     - median
     - 95th
   * - launched from a register on the same clock leaf
     - 4,561
     - -2.3
     - -0.5
     - +0.7
   * - launched from a register on another leaf
     - 11,889
     - -7.0
     - +0.5
     - +15.3

The estimate errs by branch of the tree, not by path: where launch and
capture share a leaf the error cancels, and between leaves it reaches 7 ps
or more either way. Of the 4,480 inputs under 20 ps in sign-off, 4,158 were
scan inputs, and all were launched from another leaf. Taking the chains leaf
by leaf removes most of those links, and the remaining paths between leaves
keep the repair's margin and the margin buffers after global routing (see
Routing). On the top of release 1.3 (``make hold-correlation`` on the ECO
sign-off run; the top is release 1.2's), 12,907 of the 17,032 register
inputs under 40 ps are launched from their capture's own clock net, with
changes of -2.6 to +0.6 ps (5th to 95th percentile), and 4,125 from another
net, with -8.0 to +5.8 ps. 13,301 of the 17,032 are scan inputs.

Routing
-------

The bank routes signals on M2 to M6 and the top on M2 to M7. Before
detailed routing, ``flow/common/macro_pin_access.tcl`` closes the cut layer
above every signal pin of every macro, so that wires leave a pin on its own
layer first. A via dropped onto a macro's edge pin lands its metal inside
the macro, one pitch from its supply rails, wherever a track of the layer
above runs over the pin. Without the hook 1,257 violations stayed on M4 at
the register files' pin edges (Bank clock tree and routing, run 1, trial B).

The router's own repair after global routing also buffers nets into and
over hardened blocks, and resets, against the slow edges that switching
neighbours could give them. No limit asks for that, and sign-off does not
time crosstalk. At the top it put 13,406 buffers on 11,564 nets into the
band and the channels (layout B3 of Release 1.1 closure), and the
incremental routes round them took a trunk net of the clock tree, whose
first global route was 206 um, 50 um up the band and back in about 420 um
of guides. Its 148 ps at FF clocked the issue registers of bank 1 130 ps
after the program table's word register, and the repair put 7,837 hold
buffers in, against 3,003 on the other bank build, some of them on paths
that then missed setup by 21.8 ps. The top turns these cures off
(``ROUTER_CROSSTALK_CURES``, see ``tools/README.rst``), and keeps the
repairs that its slew, capacitance and timing limits ask for.

The top's global route is allowed to end with congestion, which the
detailed router is left to resolve. On the layout of Top grid, crossing and
ECO stage, run 2, it left one violation: a wire reaching a pin beside the
crossing's M2 obstruction and touching its edge. The obstructions at the
crossing only steer the router and stand for nothing on the chip, so the
ECO stage after routing (``flow/top/eco.tcl``) takes them out of the routed
database, joins the supply pins of the macro clock trees' root buffers, and
runs the router's own check over the whole layout, which must find no
violation; the stage fails otherwise.

After that stage, rounds of a slew ECO (``flow/common/eco_slew.tcl``,
settings in ``flow/top/eco.mk``) repair slew on the extraction that
sign-off reads. The router's extraction and OpenROAD's agree within 3% per
micron on M5 to M7 on average, but on nets from the band over the north
banks to the south banks' pins, long M7 runs in bundles of parallel wires,
OpenROAD's reads up to 22% more capacitance (run record Closure on a second
bank build). Such nets passed the repair of the routed wires at 10% under
the limit and failed sign-off's 0.32 ns at SS (layouts B7 and B8 of Release
1.1 closure). Each round extracts the routed top with OpenROAD
(``flow/common/open_extract.tcl``), sizes up the driver of every net with a
load over 304 ps (5% under the limit), and places and routes the change; the
next round extracts again, and the flow stops if a pin is over its limit
after the last. The wire from the band's edge to a south bank's pin is about
120 um over a bank, where no repeater can stand, so a larger driver is the
only repair there: a BUFx5 became a BUFx24 on bank C's layout (345.7 to
299.8 ps), and a BUFx12f a BUFx24 on bank A's (312.7 to 300.2 ps).

Each bank output's timing view starts from the 22 to 31 fF of wire inside
the bank up to its pin: ``rtn_value[83]`` switches in 265 ps at SS with
nothing outside the bank. The repair after global routing hung a BUFx12f
(2.2 fF) on that pin of all four banks, and sign-off read 0.339 ns there
against 0.32 ns (layout V of Top scan enable and bank outputs, run 3). A
hook after global routing (``flow/top/global_route.tcl``) swaps any buffer
on a bank output over ``BANK_OUTPUT_SLEW`` (300 ps) for a BUFx2 of its Vt,
and routes the changed nets again. On V's extraction at SS, a timer
session read 0.316 ns at that pin with a BUFx2 in the BUFx12f's place; in
layout W the hook swapped the four, and sign-off's electrical check
passes. Since the bank holds its return outputs to 200 ps of transition
(``constraints/salu_bank_common.sdc``), the hook swaps none; the worst bank
output in the top's sign-off is well inside the limit.

The same hook then gives register inputs a margin of hold that the repair's
estimate does not: the flow holds hold slack to ``HOLD_SLACK_MARGIN`` (10
ps), and sign-off at FF read up to 11 ps less on short paths between
neighbouring registers, two scan inputs missing by 1.2 ps (layout B2). A
higher margin for the whole repair broke the layout (13 ps: 1,009 hold
misses, layout B3). Every D or SI input still under ``HOLD_BUFFER_MARGIN``
(16 ps) of hold with over ``HOLD_BUFFER_SETUP`` (150 ps) of setup slack
gets one BUFx2 in front of it, 4,080 in layout B5, and the changed nets are
routed again.

Last in that hook, every input port gets back a buffer of its own where
the repairs had taken it out: in layout A5 the port ``req_valid`` drove a
clock gate's enable directly, which sign-off's electrical check fails. Every
buffer on an input port is then left alone by the later repairs.

After detailed routing the router repairs the top on its extracted wires
(``ROUTED_REPAIR_ROUNDS``, 3 rounds at most, with the flow's setup and hold
margins; see ``tools/README.rst``), routes what it changed and takes back a
round that makes things worse. Without the crosstalk buffers, two nets from
bank 3's half of the channel to the band were routed in detail down over
bank 3, along the die's south margin and up the north-south channel,
about 350 um. The estimate after global routing saw the short routes (for
bank 3's ``scan_in[6]``, through the corner of the closed crossing), and
sign-off read 0.491 ns of slew at SS (layout A5). Only the extracted wires
show such a detour.

In the final stage ``flow/top/upper_layers.tcl`` gives M8 and M9 the
resistance of the kit's extraction rules, which the platform leaves at
zero, for the drop analysis, and the banks' GDS is merged into the top's.

Top power grid
--------------

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Layer
     - Shapes
   * - M1, M2
     - rails on the top's rows
   * - M5
     - straps 0.12 um wide, 0.072 um apart, every 4.32 um, over the top's
       own rows; the banks' abstracts keep them off the banks
   * - M6
     - as in the bank, over the top's own rows
   * - M7
     - straps 0.544 um wide, 0.544 um apart, every 5.4 um, over everything
       but the keep-out and the south row of banks, where they stand every
       2.7 um in a grid of those banks' own, since no top wire crosses them;
       vias to the banks' M6 pins and to the top's M6 straps at a cut pitch
       of 0.078 um
   * - M8
     - straps 2.0 um wide, the widest the rules allow, 1.0 um apart, VDD
       and VSS alternating, a strap of each rail every 6.0 um
   * - M9
     - as M8, joined to M8 at a cut pitch of 0.114 um; these are the unit's
       supply pins

The program-table macros carry their M4 rails east-west, and the M5 straps
that cross them are joined to them.

The static drop limit of 3% per rail is shared between the levels, because
their drops add, as 0.75% in the bank and 2.25% in the top. Sign-off holds
each level to its share (``ir_drop_pct`` in each level's limits). The banks
draw 0.83 W of the unit's 0.89 W, 12 W per square millimetre of bank, and
reach it only through M7 from M8 and M9, so M8 and M9 are as wide as the
rules allow and M7 as dense as the wires over the north row can spare.
With 1.6 um straps every 21.6 um on M8 and M9 and M7 every 10.8 um, the
drop was 21.9% (Top clock tree and routing, run 1); the changes are in
Top grid, crossing and ECO stage, run 2.

Bump plan
~~~~~~~~~

The top's supply is fed at the chip's bumps over the unit: 8 x 8 bumps on a
36 um pitch with 20 um pads, VDD and VSS in a checkerboard, centred on the
die. Eight pitches take 288 um of the 316 um die, so the bump centres lie at
32 + 36 *k* um (*k* = 0 to 7) in both directions, and the bump at the
south-west corner is VDD. That gives 32 bumps of each rail. Until run 2 of
the top the plan was 7 x 7 bumps on a 43.2 um pitch with 16 um pads; the
finer plan halves the distance that M8 and M9 carry the current.

The M9 straps of each rail stand every 6 um, so three or four straps of
each rail lie under every pad. ``scripts/bump_plan.py`` generates sign-off's
feed points from the routed top's DEF: for every pad it takes the M9 straps
of the pad's net whose centre lies within the pad, and puts a feed point
every strap width along each, over the pad's height, each standing for a
square of the strap. It fails when a pad has no strap of its net under it.
``make bump-plan`` (in ``scripts/checks.mk``) runs it on
``build/salu/final.def`` and writes ``signoff/salu.bumps.toml`` when the
points change. The top's sign-off configuration includes that file.

Floorplan check
---------------

``scripts/check_floorplan.tcl`` runs in OpenROAD on a placed or routed
DEF, with the settings the flow recorded for that level (``vars.tcl`` in the
flow's objects folder) and the level's targets (``flow/bank/targets.tcl``,
``flow/top/targets.tcl``). ``bank-check`` and ``top-check`` run it on the
placed DEFs, and ``layout-check`` (in ``scripts/checks.mk``) on the final
DEFs of both levels. A placed layout is held to its blockages and a routed
one to its wires. The check prints one line for each check and exits with 1
when any check fails or cannot run.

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
       no instance and no supply wire lies in it; on a routed layout, no
       wire on those layers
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
   * - wires over partitions (routed top)
     - over a bank only M7, but for the stubs that reach its pins
   * - macros
     - the expected count and orientations (program table MY or R0), inside
       the core, the pin side where the targets name one, and 4 um free in
       front of the pin edge
   * - macro placement
     - inside the die, on the manufacturing grid, fixed and not overlapping
   * - supply connections
     - every supply pin of every instance on a supply net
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

The figures below are the placed ones of the run record Floorplan run 2,
taken before the program-table macros moved to the band's ends, before the
channel groups lost the return select and before the flops were set back to
LVT. Both levels
were run from the netlists of the run record Trial synthesis of both levels
at ``ARRAYS_PER_BANK`` = 5 (the bank's 20,892 cells, the top's 36,256), with
the bank's placed views under the top. Timing is at SS with ideal clocks, 5%
OCV, 10% on the register-file and program-table models and 22 ps of setup
and 8 ps of hold uncertainty, from ``bank-report`` and ``top-report``.
Overflow is from the trial global route of each placed level (adjustment
0.25). The routed bank's figures are in the run record Bank grid, flop
threshold voltage and hold margin, run 2.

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

   The bank after detailed placement in Floorplan run 2 (``bank-place``,
   ``bank-image``): five arrays of register files along the south edge, the
   reserved area, and the pins on the north edge.

.. figure:: figures/top_placed.png

   The top after detailed placement and setup repair in Floorplan run 2
   (``top-place``, ``top-image``): the four banks, the program table of that
   run, turned and side by side in the band's west part, the top's cells in
   the band and in the two channel regions, and the empty north-south
   channel.

Open problems
-------------

The flow's repairs read the router's extraction, and sign-off reads
OpenROAD's, which sees up to 22% more capacitance on long parallel runs
over the north banks (run record Closure on a second bank build). The slew
ECO after routing closes that gap for slew only: setup and hold are still
repaired on the router's extraction, with the margins above, and the top
is still sensitive to its netlist where wires cross the north row of banks
on M7.

Detailed routing can still take a net between the band and the channel
far from its global route, round the die's south margin (layout A5). The
cause, global routes through the corner of the closed crossing or a full
M7 over a bank, was not settled.

The bank's global route ends over the adjusted capacity above the reserved
area (1,939 tracks in the final layout), where 19.8 um of rows carry the
buses between the arrays west and east of it. No gcell edge is over its
full track count, and detailed routing ends clean. Grouping the return pins
at the clock corner, or moving the port buffers under their pins, doubled
that overflow and left 384 to 612 router violations.

Sign-off's slew and the router's timer differ by a factor of two on the
bank's long scan-enable net (run 2 of the bank). Other long nets were not
compared.

The floorplan check does not hold the channel groups, the north-south
channel's blockage or the closed crossing of the channels to the plan.
