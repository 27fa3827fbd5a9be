Bequia-SALU integration notes
=============================

The unit ``salu`` is a hard block of 316 x 316 um in ASAP7, placed once in
every match-action stage of every pipe. It holds four copies of the
hardened partition ``salu_bank``, routes its signals on M1 to M7 and uses M8
and M9 for its power grid only. Its ports, registers and protocols are
specified in Bequia-SALU interface and Bequia-SALU specification. These
notes give what the chip needs to place it, connect it and time it.

Hand-off views
--------------

``make handoff`` builds the routed levels and their views where they are
out of date, and then assembles the set in ``build/handoff`` from them, from
the whole sign-off runs of both levels and from ``make flat-timing`` and
``make port-budgets``. It remakes neither the sign-off runs nor the checks,
and it stops at the first input that is missing, older than the sign-off
run it rests on, or failing. ``SHA256SUMS`` is written last, so a set
without it is incomplete.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - File
     - Content
   * - ``salu/salu.gds``
     - layout of the unit, the banks' layout merged in
   * - ``salu_bank/salu_bank.gds``
     - layout of the bank
   * - ``LEVEL/LEVEL.lef``
     - abstract of the level
   * - ``LEVEL/LEVEL_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing models at SS, TT and FF, functional mode
   * - ``LEVEL/LEVEL.v``, ``LEVEL.def``
     - routed netlist and routed layout
   * - ``LEVEL/LEVEL_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - parasitics that sign-off extracted
   * - ``LEVEL/constraints/LEVEL_func.sdc``, ``_shift.sdc``, ``_common.sdc``,
       ``_drivers.sdc``
     - constraints by mode, with the files they source
   * - ``LEVEL/constraints/LEVEL_func_timed.sdc``, ``_shift_timed.sdc``
     - each mode as the timer held it at SS on the netlist and parasitics
       above
   * - ``budgets/partition_budgets.tsv``, ``.rst``
     - bank port budgets by port group and mode
   * - ``timing/flat/``
     - flat timing reports at SS and FF in both modes
   * - ``timing/view_against_flat.tsv``, ``.rst``
     - the unit's slow view against flat timing, port by port

``LEVEL`` is ``salu`` or ``salu_bank``. Each view is written from the
routed database in a session that reads one corner's libraries, on
sign-off's parasitics for the unit and on the flow's for the bank, without
the input drivers of the constraints. The views carry no on-chip variation,
so the chip applies its own derates to them. Read with the unit's 5%, the
slow view gives the same arrivals and requirements at the ports as flat
timing within a few picoseconds, except at the reset inputs, whose bound
ignores the clock latency that the view's arcs include. The view also has
arcs to the scan outputs, which the functional mode declares false. A view
has no registers from which the mode files could take the mean clock
arrival, so with the view those files count the port delays from the clock
port, and port slack is then off by the unit's clock latency. The run
record Hand-off views against flat timing gives the figures. ASAP7 has one
set of extraction rules, so the three SPEF files of a level are equal.

The mode files source ``/opt/signoff/sdc.tcl`` of the installed sign-off
command for their port budgets. The ``_timed`` files need no such file,
because each port delay there is written against the register clock pin
at the mean arrival, and they give the same slack as the mode files. The
register files and the program table come from the kit's LEF and Liberty
(``fakeregfile_128x64``, ``fakeram7_64x256``), which are not copied, and
their cells in the GDS are empty, because the kit has no layout for them.
Their Liberty views are typical only and are derated by 10%, so every
figure through them is an estimate. Flat timing needs the bank's netlist
once and its parasitics under each of ``u_bank0`` to ``u_bank3``, and it
must add the register files' derate, which only the bank's constraints
hold.

Outline and pins
----------------

The outline is 316 x 316 um with its origin at the lower-left corner, and
the core lies 3.78 um inside it. The exact position of every pin is in
``final.def``. Pins stand at least two tracks apart, and the south edge has
none.

.. list-table::
   :header-rows: 1
   :widths: 10 44 24 22

   * - Edge
     - Ports
     - Span (um)
     - Layers
   * - west
     - request link, ``req_*`` (305 pins)
     - y 241.72 to 265.32
     - M4, M6
   * - east
     - result link, ``res_*`` (290 pins)
     - y 241.72 to 265.32
     - M4, M6
   * - north
     - ``scan_en``, ``test_mode``, ``scan_in[39:0]``, ``scan_out[39:0]``
     - x 100 to 150
     - M5, M7
   * - north
     - ``clk``, ``axi_clk``, ``rst_n``, ``axi_rst_n``
     - x 152 to 164
     - M5, M7
   * - north
     - control port, ``s_axi_*`` (114 pins)
     - x 166 to 276.75
     - M5, M7

The request pins face the match logic that abuts the west edge, and the
result pins face the channel to the next stage on the east edge.

Supply
------

``VDD`` and ``VSS`` are the unit's M9 straps, 2.0 um wide and 1.0 um apart,
VDD and VSS alternating, a strap of each rail every 6.0 um across the core.
The unit needs the chip's bumps over it at a 36 um pitch with 20 um pads:
8 x 8 bumps centred on the die, at 32 + 36 *k* um (*k* = 0 to 7) in x and
y, VDD and VSS alternating in a checkerboard with VDD at the south-west
corner, 32 bumps of each rail. Three or four straps of each rail lie under
every pad. ``make bump-plan`` writes the feed points that sign-off uses
under each pad from the routed top (``signoff/salu.bumps.toml``). The banks
draw 0.83 W of the unit's 0.89 W at TT, so a coarser bump plan raises the
top's drop at once.

The static drop below the bumps is limited to 3% per rail, 0.75% in the bank
and 2.25% in the top. In the run record Bank supply pins at twice the
density, run 3, the bank reads 0.57% and 206.7 mW at TT, both estimates
that rest on the macros' estimated power.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Clock
     - Period
     - Source
   * - ``clk``
     - 740.7 ps, 10 ns in shift
     - the core clock
   * - ``axi_clk``
     - 1481.4 ps, 10 ns in shift
     - divided by two from the source of ``clk`` outside the unit, rising
       with every other rising edge of ``clk``

Both clocks are defined at their ports, rising together at 0, and are timed
as one synchronous pair (``constraints/salu_func.sdc``). Paths between them
have no synchronizer, so the chip must deliver both with their rising edges
aligned, and any skew between the two at the unit's ports comes out of
those paths. The uncertainty is 22 ps for setup and 8 ps for hold, with 5%
OCV.

Resets
------

``rst_n`` resets the core logic on ``clk`` and ``axi_rst_n`` the control
port on ``axi_clk``. Both are active low and may be asserted and released
asynchronously at the ports. Each passes through a two-flop synchronizer,
and the wire from each port to its first flop is bounded to one period of
its clock, with no hold check. ``test_mode`` bypasses the synchronizers.
The chip must meet the following rules, given in full where cited.

* ``rst_n`` is held low for at least 8 ``clk`` cycles and ``axi_rst_n``
  for at least 8 ``axi_clk`` cycles (Bequia-SALU specification, section
  Resets).
* The sender's credit count is cleared while ``rst_n`` is low and leaves
  reset within 32 ``clk`` cycles of its rise. The first credit pulse comes
  64 to 72 cycles after ``rst_n`` rises (Bequia-SALU specification, section
  Request buffer and credits, and Bequia-SALU interface, section Request
  link).
* Software reads ``STATUS`` until bit 2 is 0 before its first command
  (Bequia-SALU specification, section Core reset alone).
* An AXI transfer in progress when ``axi_rst_n`` is asserted is lost, and
  the master must be reset with it (Bequia-SALU specification, section
  Control reset alone).

Port budgets
------------

The delays below are the chip's share of each path, outside the unit.
Every delay counts from the clock's mean arrival at the unit's registers,
not from the clock port, so logic on the other side of a port has that time
from a clock edge that reaches it together with the unit's registers.

.. list-table:: Functional mode
   :header-rows: 1
   :widths: 45 15 20 20

   * - Ports
     - Clock
     - Input delay (ps)
     - Output delay (ps)
   * - ``req_valid``, ``req_index``, ``req_program``, ``req_operand``,
       ``req_tag``
     - ``clk``
     - 300
     -
   * - ``req_credit``
     - ``clk``
     -
     - 300
   * - ``res_valid``, ``res_value``, ``res_tag``, ``res_commit``
     - ``clk``
     -
     - 330
   * - ``s_axi_*``
     - ``axi_clk``
     - 740
     - 740
   * - ``scan_in``, ``scan_out``
     -
     - not timed
     - not timed

The minimum delay is 0 on every port. Inputs are driven by a
BUFx4_ASAP7_75t_L and every output carries 10 fF. In shift mode every port
takes 3 ns, 30% of the shift period, against ``clk``, or against
``axi_clk`` for the control port and the last scan chain.

Scan
----

Scan shift runs at 10 ns (100 MHz) with ``scan_en`` and ``test_mode`` at 1.
``scan_en`` is also the test enable of every clock gate. Chain *i* runs from
``scan_in[i]`` to ``scan_out[i]`` and stays within one clock. Every flop
passes its inverted output to the next one, so a chain inverts the shifted
data once per flop, and the patterns must take each chain's length from the
netlist. The four reset synchronizer flops are on no chain.

.. list-table:: Scan chains, lengths of Floorplan run 2
   :header-rows: 1
   :widths: 30 35 15 20

   * - Chains
     - Owner
     - Clock
     - Flops
   * - 8 *b* + *c*, 0 to 31
     - chain *c* of bank *b*
     - ``clk``
     - 540 or 541
   * - 32 to 38
     - the top
     - ``clk``
     - 1,904 or 1,905
   * - 39
     - the top
     - ``axi_clk``
     - 696

Monitor keep-out
----------------

The unit leaves the pipe's thermal and process monitor a 30 x 30 um
keep-out, x 206.2 to 236.2 and y 64 to 94 in the unit's frame
(``MONITOR_KEEPOUT`` of the top), centred at 70% of the width and 25% of the
height. It holds no cell of the unit and no wire of it on M1 to M7. Bank 3
keeps a reserved area of 34 x 34 um around it (x 204.17 to 238.17, y 62 to
96) free of cells and of M1 to M6, and the top closes M7 over the keep-out.
The unit's M8 and M9 supply straps pass over it.
