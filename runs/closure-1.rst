Closure: port budgets, bank outputs and floorplan repair, run 1
===============================================================

This run closes the bank port budgets in all four placements, which layout
W of Top scan enable and bank outputs, run 3 missed, and the weaknesses
that its record listed. It starts from W (commit 7995e1f). Every layout ran
on 8 threads; a layout's figures at global route are the flow's own, after
its repairs there. Trials that were not kept were not committed; their
settings are given here.

Causes on layout W
------------------

A flat timer session on W's extraction showed three parts in the worst
return path, bank 0's ``rtn_value[114]`` at 474.9 ps of its 259.2 ps:

* the bank's output buffer stood 131 um from its pin (34 um on average over
  the 325 outputs), and its own wire to the pin, 21 fF, took 25.6 ps and
  left a 114 ps slew at the top's first buffer;
* the top's capture register stood in the band 145 um from the pin, behind
  a BUFx8 and seven repair buffers (290 ps);
* the capture register's clock arrived 41 ps before the bank's mean
  arrival.

Bank 0's input ``iss_immediate[121]`` (307.5 of 296.3 ps) had its launch
register far from the pin behind four BUFx2.

Bank trials
-----------

All bank trials have the floorplan hook of ``flow/common/floorplan_repair.tcl``.

.. list-table::
   :header-rows: 1
   :widths: 10 50 20 20

   * - Trial
     - Change from W's bank
     - Tracks over at global route
     - Router violations
   * - K1
     - all 1,012 port buffers moved under their pins, 8 rows
     - 3,672 to 3,898
     - 612, and extraction stopped on 171 shorts
   * - K2
     - B1 in 24 rows
     - 3,826
     - 384
   * - K3
     - return pins grouped next to the clock corner, only the 325 output
       buffers moved, 12 rows
     - 4,042
     - 412
   * - K5
     - return pins grouped next to the clock corner
     - 4,035
     - 392
   * - K4
     - none (reference)
     - 1,442
     - 0
   * - K6, kept
     - outputs held to 200 ps of transition in the bank's constraints
     - 1,507
     - 0

Both kinds of change crowd the rows above the reserved area (bank frame x
45 to 90, y 90 to 115), the bank's known tightest place: the buffers take
the top rows that the logic there used, and grouped return pins bring 320
return wires to 42 um of edge right above it. Neither was kept. The bank
instead keeps its outputs at 200 ps or less, so that its repairs size the
output drivers for its own wire, and the top's capture registers come to
the pins.

Top trials
----------

Every top trial adds, to W's flow, an exclusive region for each bank's
edge registers just outside its pin edge (banks 2 and 3 kept their channel
halves, banks 0 and 1 got a strip of the band over their pins' extent) and
moves registers under their pins after global placement.

.. list-table::
   :header-rows: 1
   :widths: 8 44 16 16 16

   * - Layout
     - Change
     - Tracks over at global route
     - Setup WNS at global route
     - Outcome
   * - Z1
     - all 1,012 edge registers of each bank moved to their pins' x, band
       strips 12 um deep
     - 10,384
     - -164.3 ps
     - stopped
   * - Z2
     - Z1 with the scan chains stitched again after the move
     - 1,651
     - -765.0 ps
     - stopped
   * - Z4
     - only the 325 capture registers of each bank moved; bank with its
       outputs held to 200 ps; top hold margin 16 ps
     - 305
     - -77.7 ps
     - stopped
   * - Z5
     - Z4 with the top's hold margin back at 10 ps
     - 346
     - -21.2 ps
     - routed: worst slack +28.75 ps, 0 violations; port budgets pass
   * - Z6
     - Z5 on the bank with the row above its reserved area emptied
     - 505
     - -284.0 ps
     - 864 router violations, ECO stage stopped
   * - Z7
     - Z6 with the band strips 6 um deep
     - 767
     - -152.5 ps
     - routed clean after the ECO stage; worst slack -200.0 ps, slews up
       to 1,115 ps into bank 3's channel
   * - Z8
     - Z7 with one more repair of slew, capacitance and setup on the final
       global routes
     - 767
     - -89.2 ps after that repair
     - routed clean; sign-off setup -23.6 ps, hold -4.0 ps; bank 0's
       budgets missed (319.9 and 309.8 ps)
   * - W rebuilt
     - W's commit 7995e1f, same machine and thread count, for reference
     - 177
     - -25.1 ps
     - stopped at global route

Z1 moved the registers after the chains had been stitched by the earlier
places, so every moved register's scan wire ran along its channel to its
old neighbours; global routing ended 10,384 tracks over, nearly all in the
channel above bank 2. Stitched again (Z2), the overflow fell to 1,651, but
the launch registers of banks 2 and 3, now spread along the whole channel,
drew the crossbar's wires from the band: a BUFx16f drove 93 fF to
``u_slot_decoder.g_bank[3].issue_immediate[2]``, 709 ps of wire. Z4 moves
only the capture registers and leaves the launch registers where placement
puts them in their region.

Z4 also raised the top's hold margin from 10 to 16 ps, for the 6.5 ps of
hold left at FF on W. The repair after global routing then added 9,963 hold
buffers (7,952 at 10 ps), and setup there read -77.7 ps, on paths from the
program table's word register to the issue registers of banks 2 and 3. Z5
kept 10 ps and read -21.2 ps, against -25.1 ps for W's own flow rebuilt on
this machine; it routed clean with +28.75 ps in the flow's final report.
The hold margin of sign-off is discussed under Hold at FF below.

Z5 passed the port budgets in all four placements on sign-off's extraction
(outputs at most 221.6 ps of 259.2 ps, inputs at most 237.9 ps of 296.3
ps), with capture registers within 18.1 um of their pins and launch
registers within 83.0 um, and sign-off's electrical and slack checks
passed (setup +38.0 ps at SS, hold +7.5 ps at FF). Its bank, however,
failed the whole bank run on static drop (0.79% of 0.75%; see Bank drop
below). The bank that mends the drop changed the bank's views a little,
and the top, synthesized again against them, came out differently: the
same flow gave Z6, whose global routes went round crowded gcells on their
way between the band and the channel below it (a BUFx10 drove 73 fF over
bank 1, 1,395 ps of slew) and whose detailed routing ended with 864
violations. Shallower band strips (Z7) and a last repair on the final
global routes (Z8) brought the top back to -23.6 ps at sign-off, but with
repair buffers in chains of eight at bank 0's pins, which put bank 0 over
both its budgets again.

The edge regions thus met the budgets once, on one netlist, and not on the
next. The paths between the band and the channel below it, which they
lengthen, have 45 to 70 ps less slack from one netlist to the next, and
that is more than the regions leave them.

Layouts B: the top's flow of W on the new bank
----------------------------------------------

The B layouts keep W's top flow (edge registers of banks 2 and 3 fenced to
their channel halves, banks 0 and 1's placed freely in the band, no moves)
on the bank with the mended drop.

.. list-table::
   :header-rows: 1
   :widths: 8 44 16 16 16

   * - Layout
     - Change
     - Flow's final worst slack
     - Sign-off setup at SS, hold at FF
     - Electrical
   * - B1
     - W's top flow
     - +42.09 ps
     - +48.0 ps, +5.3 ps
     - bank 0's ``scan_en`` 0.2056 ns (at most 0.1949 ns)
   * - B2
     - each bank's ``scan_en`` pin gets a first-level buffer of its own
     - +20.78 ps
     - +19.9 ps, -1.2 ps on two SI pins
     - passes
   * - B3
     - B2 with the top's hold margin at 13 ps
     - -38.39 ps
     - -30.4 ps, -30.2 ps on 1,009 endpoints
     - not read
   * - B4
     - B2 with a buffer before every SI pin under 16 ps of hold after
       global routing (3,805)
     - +18.26 ps
     - +24.2 ps, -0.04 ps on one data input
     - passes
   * - B5, kept
     - B2 with a buffer before every D or SI input under 16 ps of hold and
       over 150 ps of setup slack after global routing (4,080)
     - +16.72 ps
     - +16.7 ps, +5.0 ps
     - passes

B5 is the layout of release 1.0. Its port budgets fail for the outputs of
banks 0 and 2 (449.8 and 302.3 ps of 259.2 ps, capture registers up to 239
and 136 um from the pins); those of banks 1 and 3 and every input pass,
bank 0's inputs among them (201.3 ps, launch registers within 66.4 um).

Bank drop
---------

The bank of Z5 failed its whole run on static drop: 0.79% of VDD against
0.75%, at ``clkbuf_leaf_2_clk`` (68.7, 92.07) in the first row above the
reserved area. The drop map peaked in that row alone, 4.6 to 5.5 mV over x
40 to 80, with 0.5 mV one row higher. The M5 straps end short of the
reserved area's M5 obstruction at y 92.0, and the lower rail of that row
lies at y 92.07, so no strap reached it over the area's width and the rail
was fed from its ends, 34 um apart. The bank's floorplan hook now keeps
that row free of cells (one more row of placement blockage above the
area). Sign-off's ir check then read 0.46% (VDD) and 0.37% (VSS).

Floorplan repair
----------------

With the don't-use list set and Vt swaps off before the floorplan stage
(``flow/common/floorplan_repair.tcl``), the bank's floorplan repair sizes
up 76 cells for -162.4 ps of wire-load slack, against 9,879 cells resized
(7,957 of them by Vt) before. The bank's final netlist has no ``*xp*`` cell.
At the top the repair finds no violation and changes nothing.

Hold at FF
----------

W's top kept 6.5 ps of hold at FF on a scan shift path inside the request
buffer. The flow's repair holds 10 ps in its own estimate, and on short
paths between neighbouring registers sign-off read up to 11 ps less, which
is where the margin went. Raising the repair's margin moved the whole
layout (Z4 at 16 ps, B3 at 13 ps). The hold buffers of B5 widen the margin
where the estimate is short, on inputs with setup to spare; sign-off's
hold figure includes 8 ps of hold uncertainty and 5% OCV.
