Top clock tree and routing, run 1
=================================

The top was taken from its placement on the routed bank's views through
its clock tree, global and detailed routing and the final stage, on 21 and
22 December 2026, with ``make top-final`` at 8 threads. Each trial below
changed the floorplan or the flow scripts and was judged at the clock
tree or at global route; detailed routing ran only on trials E, G, H, I
and K. The flow's figures are from its own logs. The sign-off figures of
the final layout are in the README and in ``runs/signoff.csv``.

Clock tree
----------

The first tree on the routed bank's views had 4,078 buffers, 2,541 of
them driving a single load, 364,600 um of wire, a depth of 8 to 22
levels and latencies of 259 to 505 ps. The tree builder could not place a
buffer inside the exclusive fences of the channel between the bank rows,
so the registers there were driven from the band's south edge, 115 um
away, and every other branch was delayed to match. Opening the fences to
other cells (inclusive regions) left the buffers outside too (68,847 um of
wire, 328 ps of slew at the channel's registers, skew 439 ps). Since
placement is done when the tree is built, the fences are now taken down
before it (``flow/top/clock_prepare.tcl``).

The banks then hung on the register tree, which was to balance them by
the insertion delay of their views, but their own registers came out
about 100 ps before the top's registers at their edges. They now take a tree of their own, like the
memories, which taps the register tree where it leads the registers' mean
arrival by the bank's insertion delay at the fast corner (95 ps from the
view). In the final layout the four bank pins arrive 78.5 to 93.9 ps at
FF and the registers' mean is 181.7 ps, so the lead is 88 to 103 ps.

::

   [INFO CTS-0901]  Latency 335.6 - 349.9 ps, skew 14.3 ps, largest slew at a register 36.3 ps, wire 43516 um
   [INFO CTS-0901]  Latency 195.6 - 201.3 ps, skew 5.7 ps, largest slew at a register 28.3 ps, wire 2640 um
   [INFO FLW-0972] 4 clock pins of salu_bank on clknet_0_clk: early arrival 78.5 to 93.9, registers' mean 181.7; late 162.7 to 176.3, registers' mean 363.6

The first line is ``clk`` (13,334 sinks), the second ``axi_clk`` (698).

Routing
-------

Turned a quarter, as floorplan run 2 had them, the program table's M4
pins are 0.024 um wide at a 0.048 um pitch and can be left only upward;
global routing stopped with no access point for 902 of them (DRT-0073).
The macros now stand unturned. Side by side in the band's west end, one
macro's wires or the slot decoder's had to pass the other, whose M1 to M4
are closed; the two now stand at the band's two ends with their pin edges
facing each other.

Most of the remaining overflow was in the channel between the bank rows.
Nets between its two halves crossed at the foot of the north-south
channel, and bank 2's return paths ran along it to the band's middle.
The horizontal layers are closed at the crossing, and the return select's
first stage left the channel's fences. What is left lies within about
20 um of bank 2's north-east corner, where that bank's clock, commit,
condition, scan and issue-control pins meet the foot of the north-south
channel. The router stops there after a few rounds (DRT-9910), and the
extractor then refuses the layout (RCX-0577).

.. list-table::
   :header-rows: 1
   :widths: 6 50 16 28

   * - Trial
     - Change
     - Overflow (tracks)
     - Router violations
   * - A
     - program table turned a quarter (floorplan run 2)
     - stopped
     - 902 pins without access
   * - B
     - program macros side by side in the west, both pin edges east
     - 9,790
     - not run
   * - C
     - B with M2, M4 and M6 closed at the channel crossing
     - 1,729
     - not run
   * - D
     - C with the macros facing each other in the west
     - 19,945
     - not run
   * - E
     - C with the macros at the band's two ends
     - 308
     - 14,828 after 7 rounds, stopped
   * - F
     - E with M2 to M6 closed over the north-south channel
     - 2,228
     - not run
   * - G
     - F with the return select's first stage in the band
     - 82
     - 15,043 after 5 rounds, stopped
   * - H
     - E with the return select's first stage in the band
     - 448
     - 4,644 after 6 rounds
   * - I
     - H with the channel's horizontal layers at an adjustment of 0.6
     - not comparable
     - 8,735 after 5 rounds, stopped
   * - J
     - M2 to M7 closed over the north-south channel, exits across
     - 6,795
     - not run
   * - K
     - H with the channel's exit repeaters moved across to the band
     - 598
     - 6,659 after 4 rounds
   * - L
     - K with LVT flops kept through placement repair and a BUFx6f
       scan-enable tree
     - 750
     - 6,512 after 4 rounds

Trials A to H ran on the bank of run 1 and I to K on the bank of run 2. K is the committed layout. In E, repair at global route took
setup from -447.6 ps to +26.6 ps and added 11,682 hold buffers; in K it
went from 1,503 failing endpoints to +25.6 ps and added 4,094. G's
violations were shorts on M7 along the edges of the closed channel, and
those of H and K lie within 20 um of bank 2's north-east corner:

::

   [WARNING GRT-9012] 8% of the die asks for more than detailed routing can fill, up to 269% near (151.6, 117.4) um.
   [WARNING DRT-9910] 6659 violations are left after 4 rounds; this call does not close the route.
   [ERROR RCX-0577] 297 faults of the layout; no parasitics are kept.

Sign-off
--------

Whole sign-off runs were made on K and L (``build/signoff/salu``, 8
threads). On K, structure and crossings failed for entries missing from
the configuration (the low address bits that the specification ignores,
and the two reset synchronizers), which a run of those two checks alone
then passed; slack failed by 12 ps on one path; and 428 scan-enable pins
and 90.6% RVT flops showed that the top's placement repair read no
don't-use list and that its scan-enable buffers were too weak. L carries
those fixes. On L, slack, clocks, power, gate simulation, coverage,
equivalence, structure, crossings, mutants and levels pass (24 in all),
and routing, DRC, LVS, electrical and IR drop fail (68 minutes at 8
threads, most of it the deck's DRC):

::

   PASS  slack        36 of 36 items passed, 695 s
   FAIL  electrical   7 of 13 items passed, 689 s
           fail slew/func/SS: 356 pins over; worst load_slew43814/A 0.5192 ns (at most 0.32)
   FAIL  lvs          6 of 7 items passed, 1242 s
           fail shorts: 20 shorts: net20804 to net50760, net22428 to net25660, ...
   FAIL  routing      4 of 42 items passed, 1540 s
   FAIL  ir           0 of 2 items passed, 1832 s
           fail drop/VDD: 21.938 % (at most 2.25), 154 mV at u_bank2 (82.008, 64.729)
           fail drop/VSS: 15.522 % (at most 2.25), 109 mV at u_bank0 (82.008, 189.205)
   FAIL  drc          3 of 9 items passed, 4086 s
           fail rule/M4.S.2: 6 of 'Min. horizontal spacing between M4 : 40nm' at (151.73, 128.22) in salu, ...

Sign-off's worst setup slack on L is +7.2 ps at SS and its worst hold
slack +5.3 ps at FF. The scan-enable tree still gives about 0.37 ns at the
flops' SE pins with 48 loads a BUFx6f, while the flow's timer reads it
within the limit.

Failed and not done
-------------------

* Detailed routing of the top does not close. The likely cure is to move
  the issue controls and test pins of banks 2 and 3 away from their inner
  corners, or to give the north-south channel's foot more room; neither
  was tried.
* K's change to the exit repeaters was kept although H, without it, ended
  with fewer violations; H ran on the earlier bank, so the two are not a
  clean comparison.
* The top's final report times on global-route estimates, since the
  extractor refuses the layout.
* The top's grid is far too weak for the banks' current: thicker M8 and M9
  straps, more of them over the banks, and M7 straps at a finer pitch are
  to be tried.
* The scan-enable tree needs fewer loads a buffer at the top.
