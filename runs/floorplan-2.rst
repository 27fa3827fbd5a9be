Floorplan run 2
===============

Both levels were placed again on 21 December 2026 with a second floorplan
and judged at detailed placement and a trial global route, as in the first
placement. The netlists were those of the run record Trial synthesis of both
levels, the bank's of 20,892 cells and the top's of 36,256 cells, which was
synthesized against the bank view of 15:54 (the first placement had 36,242).
Neither was synthesized again, although the bank's views changed under the
top. Timing is at SS with ideal clocks, 5% OCV, 10% on the macro models, 22
ps of setup and 8 ps of hold uncertainty (``bank-report``, ``top-report``).
Overflow is the trial global route of ``bank-trial-route`` and ``top-route`` with
the stock adjustment of 0.25 on every layer. Every run used 8 threads.

Cause
-----

In the first placement the banks were 124 um tall and the band 52 um. The
banks close M1 to M6 to the top, so every horizontal top wire had to run in
the band or in the channel between the rows. The placer put the top's
logic into both 12 um channels, raised its density to 0.99 and left a trial
route with 216,632 tracks over capacity, 85% of them on M2, M4 and M6.

Three causes stood out once the band had room. The registers at the pin
edges of banks 2 and 3 had no place of their own, so they and whatever
logic the placer pulled after them shared the channel. Repair buffers on
wires between the band and that channel were legalized on whichever side of
a bank was nearer, often into the north-south channel, so that many nets
went down that channel and then ran along the channel between the rows. And
the bank's pins came out grouped by array. The top's return select takes bit
i of all five arrays into one multiplexer, and the crossbar drives bit i of
all five immediates from the same four slot bits, so with pins in array
order every such gate gathered its inputs from across the whole 148 um
channel.

Fixes
-----

* The bank is 148 x 112.86 um. Its placed area of 9,288 um\ :sup:`2`
  needs 14,981 um\ :sup:`2` at 62%, and with the reserved area 16,137
  um\ :sup:`2` of core, 110.65 um of height on a 145.84 um core, rounded up
  to 410 rows. The macro columns, the reserved area and bank 3's origin are
  unchanged.
* The die stays 316 um square. The banks' rows start at y 4 and 128.86, and
  the band grows to 74.28 um.
* Each of banks 2 and 3 gets an exclusive region over the full channel
  above its pin edge. Its group is found by connectivity: the registers on
  the bank's signal pins, the return select registers fed only from them,
  the clock gates of these registers and the logic between them and the
  pins, 2,729 cells a bank (1,274 registers and clock gates).
* The north-south channel has no rows and a placement blockage, from the
  core's south edge up to the band.
* Repeaters are assigned to the groups by their loads and driver after
  global placement and before each legalization. After global placement a
  repeater that feeds only a group is moved to its loads, and one that a
  group drives into the band is moved to the band straight above its driver.
* The bank's issue and return buses are placed by the bank's pin hook in
  bit slices, bit i of the four operands, the five immediates and the five
  return values side by side, 2.7 tracks apart.
* Setup repair runs at the end of placement, after legalization, with
  ``repair_design`` before it, and the new buffers join the groups before
  the last legalization. It may not rebuild logic or copy gates, so that
  every cell it adds is a buffer that the hook can place.
* The request pins stand on every second track of the 37.15 um lane.

Placement density (0.62), the routing layers and the global-route
adjustment were left as they were. The program-table macros were not moved.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - bank, run 1
     - bank, run 2
     - top, run 1
     - top, run 2
   * - stage reached
     - detailed placement
     - detailed placement
     - detailed placement
     - detailed placement
   * - outline (um)
     - 148 x 124
     - 148 x 112.86
     - 316 x 316, band 52
     - 316 x 316, band 74.28
   * - utilization
     - 55.9%
     - 61.9%
     - 89.9% with the banks
     - 83.2% with the banks
   * - setup WNS
     - +43.2 ps
     - +33.1 ps
     - -125.0 ps
     - -3.2 ps
   * - setup TNS, endpoints
     - 0
     - 0
     - -3,394.5 ps, 111
     - -6.1 ps, 2
   * - hold WNS at SS
     - +19.2 ps
     - +19.4 ps
     - +20.9 ps
     - +24.1 ps
   * - tracks over capacity
     - 7
     - 364
     - 216,632
     - 869
   * - die above capacity, worst gcell
     - 0.3%, 110%
     - 1.4%, 108%
     - 25.0%, 455%
     - 0.7%, 109%
   * - design area
     - 9,288 um\ :sup:`2`
     - 9,279 um\ :sup:`2`
     - 84,707 um\ :sup:`2`
     - 78,439 um\ :sup:`2`
   * - floorplan check
     - utilization fails
     - passes
     - passes
     - passes

Before its setup repair the second top starts at -158.6 ps and -15,071.6 ps
over 369 endpoints, as the repair counts them with its own margin. The
repair then resized 21,668 cells (9,704 up, 6,260 down, 5,704 to another
threshold voltage), swapped pins on 16 and added 11 hold buffers at the
program table's write data. Its buffering passes gained too little and were
taken back.

From the reports of run 2::

   u_program_table.u_program_ram0.u_macro/addr_in[0] (fakeram7_64x256)  668.7  671.9   -3.2 (VIOLATED)
   u_program_table.u_program_ram0.u_macro/addr_in[4] (fakeram7_64x256)  668.7  671.5   -2.8 (VIOLATED)
   [INFO FLW-0941] region channel_u_bank2 at 4 116.86 152.0 128.86: 2729 cells, 1274 of them registers and clock gates
   [INFO FLW-0951] 1425 repeaters joined the groups of fenced regions, 340 stand outside across from their drivers
   Total          5445511       1953203           35.87%             6 /  1 / 869
   [INFO GRT-9011] Tightest area (294.1, 128.8) (296.4, 131.1) um: 109% of what detailed routing can fill; 0.7% of the die is above 100%.

The two misses are the grant cycle into the program table's address. The
scheduler was placed at x 270 to 275 um in the band's east half, and its
program-number select drives 250 um of wire to the macro's pins at x 4 to
97 um through two BUFx2, 154 ps of the path. The bank's worst path is inside
it, from array 3's E5 operand to its return register.

Trials
------

Five trials on the way (rows ``floorplan-2 trial`` of the run table) show
what each fix does, each differing in one point from the run it is compared
with. Trials A to D used an earlier version of the buffer hooks, which also
moved the slew repair's buffers and ran no slew repair after legalization.
With a soft blockage over the north-south channel (trial A), about 1,100
repair buffers were legalized there and the trial route overflowed by 61,213
tracks. Closing the channel took that to 701 (trial B). Putting the bank's
pins back into array order took it to 54,189 and the slack from -1.9 to
-96.3 ps (trial C), so the bit-slice order is what keeps the channel
routable. Without the setup repair, trial B placed at -263.5 ps (trial D).
Trial B also left 220 pins over the slew limit, because its buffer hooks put
the buffers of long nets next to their drivers. The final hooks bring that
to 4. Trial E, the final scripts with the buffers that stand across from
their drivers placed half a cell further east, reached +28.7 ps and 857
tracks, so results of these runs vary by about 30 ps and 10% of the overflow
with small changes.

Not run and open
----------------

* No clock tree, detailed routing, DRC or sign-off was run. Overflow is from
  a global route of the placed design only.
* The flow's clock tree step legalizes its buffers before any hook runs, so
  clock buffers in the channel regions would be pushed out of them. The
  region hook must run there before the tree is legalized.
* The bank's trial route went from 7 to 364 tracks over capacity, because
  each array's buses now cross the bank above its reserved area, where only
  20 um of rows remain.
* The top's remaining overflow, read by area from the congestion report of
  this route, is mostly in the request lane under the program-table macros
  (471 of the 869 tracks, 377 of them in the lane's east 17 um under macro
  1), then east of the macros up to x 180 um (246) and over the macros
  (151). About a third of the overflowing edges in the lane carry request
  nets, so the lane is not yet shown to be routable. The route log's
  tightest area, (294.1, 128.8) um, lies at bank 1's south edge.
* The top was not synthesized against the bank's new views. The views are
  written from the placed bank with ideal clocks, so the top's figures rest
  on estimates.
