Bequia-SALU floorplan note
==========================

The unit ``salu`` is a 316 x 316 um square. Four copies of the hardened
bank ``salu_bank`` stand in two rows, and the top's own logic fills a band
along the north edge. Figures are in um, in the unit's frame with its origin
at the lower-left corner unless a bank's own frame is named, and describe
the layout of release 1.2 (commit d4c681a), whose floorplan, pins and grid
equal release 1.1's. Release 1.3 (ECO 1) keeps the top's layout and the
bank's outline, pins and clock tree, and the clock figures in the section
Clocks are measured on it. Their derivations are in Bequia-SALU floorplan
and placement.

.. figure:: figures/top_routed.png
   :width: 50%

   The routed top of release 1.2 at commit d4c681a. The band with a
   program-table macro at each end lies on the north, banks 0 and 1 below
   it and banks 2 and 3 in the south row, whose reserved areas show as
   lighter squares.

Outlines and partitions
-----------------------

The top's core lies 3.78 inside its outline, and the bank's core 1.08
inside the bank's 148 x 112.86 outline. Banks 0 and 2 are mirrored, so
every pin edge faces north and every bank's clock corner faces the vertical
center line. Each bank stands within one M5 track of its planned origin (x
4 or 164), so that its pins fall on the top's tracks.

.. list-table::
   :header-rows: 1
   :widths: 25 35 20 20

   * - Instance
     - Origin
     - Placement
     - Row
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
     - south
   * - ``u_bank3``
     - (163.968, 4)
     - R0
     - south

The band spans y 241.72 to 316. The north-south channel (x 152.04 to
163.968, 11.928 wide) has no rows and a placement blockage from the core's
south edge up to the band, and it carries the clock trunk and wires. The
channel between the rows spans y 116.86 to 128.86.

Before the first global placement, each of the 325 registers that take a
bank's outputs is fixed at the free site nearest its pin, in the eight rows
(2.16) outside the bank's pin edge, with two sites kept free on each side.
These are the band's lowest rows over banks 0 and 1 and the channel's lowest
rows over banks 2 and 3. No capture register stands more than 2.5 from its
pin. During placement the other edge registers of banks 2 and 3 are fenced
to the two halves of the channel, and those of banks 0 and 1 are placed in
the band without a region. While the top is routed, M2, M4 and M6 are
closed over the east half of the channels' crossing (x 158 to 164), and the
ECO stage removes these obstructions from the routed database.

Monitor keep-out
----------------

The keep-out spans x 206.2 to 236.2 and y 64 to 94, inside bank 3. Every
bank copy reserves x 40.2 to 74.2 and y 58 to 92 of its own frame, which in
bank 3 is the keep-out with 2 um around it (x 204.168 to 238.168, y 62 to
96), and the three other copies leave the same area empty. The bank keeps
it with a hard placement blockage, one more row of it above the area, with its rows cut so that no tap or
follow-pin rail lands inside, and with routing obstructions on M1 to M6,
which its abstract carries and at which its grid stops. The top adds a
placement blockage and an M7 obstruction over the keep-out itself, at which
its M7 straps stop. M8 and M9 are not blocked, and the top's supply straps
cross the keep-out on them.

Pins
----

The top has no pin on its south edge. Its signal pins stand at least two
tracks apart.

.. list-table::
   :header-rows: 1
   :widths: 10 45 27 18

   * - Edge
     - Interface
     - Span
     - Layers
   * - west
     - request link ``req_*`` (305 pins)
     - y 248.21 to 265.26
     - M4, M6
   * - east
     - result link ``res_*`` (290 pins)
     - y 244.14 to 265.26
     - M4, M6
   * - north
     - ``scan_en``, ``test_mode``, ``scan_in[39:0]``, ``scan_out[39:0]``
     - x 100.04 to 149.96
     - M5, M7
   * - north
     - ``clk``, ``axi_clk``, ``rst_n``, ``axi_rst_n``
     - x 154.76 to 163.98
     - M5, M7
   * - north
     - control port ``s_axi_*`` (114 pins)
     - x 166.03 to 276.68
     - M5, M7

All 1,031 signal pins of the bank stand on M5 along its north edge, in the
order below (bank frame). Bit slice *i* holds ``iss_operand[64k+i]`` for
the four operands, then ``iss_immediate[64a+i]`` and ``rtn_value[64a+i]``
for the five arrays, 14 pins in all. The 64 slices follow in order of *i*,
896 pins spread evenly about 2.7 M5 tracks apart, so that the top's per-bit
crossbar and return select find their inputs side by side. In banks 0 and 2
the corner lies at x 144.06 of the unit and the slices run west from it.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - x
     - Ports
   * - 7.31 to 7.98
     - ``rtn_cond[4:0]``, ``rst_n``, ``cmt_commit``, ``clk`` (north-west
       corner)
   * - 12.30 to 13.93
     - ``test_mode``, ``scan_out[7:0]``, ``scan_in[7:0]``, ``scan_en``
   * - 17.58 to 27.95
     - ``iss_op``, ``iss_index``, ``iss_enable``
   * - 28.04 to 145.98
     - ``iss_operand``, ``iss_immediate``, ``rtn_value`` in bit slices

Layers and power grid
---------------------

The bank routes signals on M2 to M6 and has its supply pins on its M6
straps, 67 shapes a rail. The top routes signals on M2 to M7, crosses a bank
only on M7 and has its supply pins on its M9 straps (51 of VDD, 52 of VSS).
The router puts no buffers against crosstalk on the top's nets into and over
the banks, and the top's routed wires are repaired on their own extraction.
Straps of the two rails stand in pairs, and the pitch below is that of one
rail.

.. list-table::
   :header-rows: 1
   :widths: 10 12 14 12 12 40

   * - Level
     - Layer
     - Direction
     - Width
     - Pitch
     - Notes
   * - both
     - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - rails on every row
   * - bank
     - M5
     - vertical
     - 0.12
     - 2.16
     - joined to the register files' M4 rails
   * - bank
     - M6
     - horizontal
     - 0.288
     - 2.16
     - supply pins
   * - top
     - M5, M6
     - as the bank
     - as the bank
     - 4.32
     - over the top's rows only; M5 joined to the program table's M4 rails
   * - top
     - M7
     - vertical
     - 0.544
     - 5.4
     - 2.7 over banks 2 and 3, which no top wire crosses; vias to the banks'
       M6 pins and the top's M6 at a cut pitch of 0.078
   * - top
     - M8
     - horizontal
     - 2.0
     - 6.0
     - 1.0 between the rails
   * - top
     - M9
     - vertical
     - 2.0
     - 6.0
     - supply pins; vias to M8 at a cut pitch of 0.114

The grid is fed from the chip's 8 x 8 bumps over the unit, 20 um pads on a
36 um pitch centred at 32 + 36 *k* (*k* = 0 to 7) in x and y, VDD and VSS in
a checkerboard with VDD at the south-west bump, 32 of each rail. Every VDD
pad lies over three VDD straps of M9 and every VSS pad over four VSS straps.
Sign-off feeds each of these straps every 2 um (one strap width) over the
pad's height, at 960 points of VDD and 1,280 of VSS, which
``scripts/bump_plan.py`` writes from the routed top into
``signoff/salu.bumps.toml``.

Macros
------

The two program-table macros (``fakeram7_64x256``, 33.25 x 46.8) stand
upright in the band's north-west and north-east corners of the core, with
rows cut 1 um around them. Their M4 pin edges face each other across the slot
decoder, 241.84 apart. Below each lies a lane (y 241.72 to 265.32), the west
one for the request bus and its buffers, the east one for the result bus.

.. list-table::
   :header-rows: 1
   :widths: 46 24 14 16

   * - Instance
     - Origin
     - Placement
     - Pin edge
   * - ``u_program_table.u_program_ram0.u_macro``
     - (3.792, 265.296)
     - MY
     - east
   * - ``u_program_table.u_program_ram1.u_macro``
     - (278.880, 265.296)
     - R0
     - west

A bank holds 20 register files (``fakeregfile_128x64``, 8.36 x 33.6), four
to an array, on the core's south edge from y 1.104, with their pins on M4.
An array stands as two columns that face each other across a pin channel,
the west column mirrored (MY) and the east one upright (R0), and
neighbouring columns abut back to back. Arrays 0, 2, 3 and 4 are two macros
high. Array 1 lies below the reserved area, one macro high, as two such
pairs side by side. Their positions are listed in Bequia-SALU floorplan and
placement, section Register files.

Clocks
------

``clk`` and ``axi_clk`` enter the north edge at the band's center. The root
buffer of the register tree of ``clk`` stands in the band at (144.2, 262.2),
and the tree of ``axi_clk`` stays in the band. The ``axi_clk`` port drives a
chain of eight BUFx4f beside that tree's root (214.8, 302.7), which delays
the tree to the mean arrival of ``clk`` (157.4 against 158.1 ps at FF in the
flow's estimate). The banks' clock pins hang on a tree of their own. Its
root, a BUFx12f beside the register tree's root, is driven by the ``clk``
port and drives one leaf buffer for each bank, two at the foot of the band
for banks 0 and 1 and two in the channel between the rows for banks 2 and 3,
whose wires run down along the north-south channel on M7. A bank's clock pin
is at its north-west corner, at (144.06, 241.68) for bank 0, (171.948,
241.68) for bank 1, (144.06, 116.818) for bank 2 and (171.948, 116.818) for
bank 3. The banks' tree should lead the top's registers by the bank's
insertion delay at the fast corner (102.7 ps, the shortest path of the
bank's tree in its fast view of release 1.3), so that the registers on both
sides of each pin edge are balanced. Tapped at the port itself, it leads
the top's registers (mean early arrival 162.3 ps on sign-off's extraction
at FF) by 99.8 and 100.3 ps at banks 0 and 1 and by 83.4 and 86.7 ps at
banks 2 and 3. By the view the banks' registers are then clocked 2.4 to 2.8
ps (banks 0 and 1) and 15.9 to 19.3 ps (banks 2 and 3) after the top's; in
flat timing, where the mean arrival of the banks' own registers counts, 9.3
to 9.8 ps and 23.1 to 26.1 ps (``make integration-figures``). The program-table
macros have a tree of their own that leads the registers by 25 ps, for their
hold.
