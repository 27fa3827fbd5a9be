Bequia-SALU integration notes
=============================

The unit ``salu`` is a hard block of 316 x 316 um in ASAP7, placed once in
every match-action stage of every pipe. It holds four copies of the
hardened partition ``salu_bank``, routes its signals on M2 to M7 and uses M8
and M9 for its power grid only. Its ports, registers and protocols are
specified in Bequia-SALU interface and Bequia-SALU specification, and its
layout is summarized in Bequia-SALU floorplan note. These notes give what
the chip needs to place the unit, connect it, time it and test it.

Hand-off views
--------------

``make handoff`` writes the set of release 1.4, which is ECO 2 at the top on
release 1.3, whose bank is ECO 1 on release 1.2. It builds the ECO layouts
of both levels and their views where they are out of date, and then
assembles the set in ``build/handoff`` from them, from the whole ECO
sign-off runs (``build/signoff/salu_bank_eco`` and
``build/signoff/salu_eco2``) and from the flat timing and port budgets on
those runs in ``build/checks-eco2``. ``make handoff-eco1`` assembles release
1.3's set. ``make handoff-base`` assembles release 1.2's set in the same way
in ``build/handoff-base``, from release 1.2's layouts, views and sign-off
runs and from ``make flat-timing`` and ``make port-budgets``. None
remakes the sign-off runs or the checks, and each stops at the first input
that is missing, older than the sign-off run it rests on, or failing.
``SHA256SUMS`` is written last, so a set without it is incomplete.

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
   * - ``RELEASE``
     - the release of the set, in the sets of releases 1.3 and 1.4 only

``LEVEL`` is ``salu`` or ``salu_bank``. Each view is written from the routed
database in a session that reads one corner's libraries, on sign-off's
parasitics for the unit and on the flow's for the bank, without the input
drivers of the constraints. In release 1.4 the unit's views are written from
the ECO 2 database, on the parasitics of its own sign-off run, with the ECO
bank's views in place of release 1.2's, and the ECO bank's views on the
parasitics of its own sign-off run. The views carry no on-chip
variation, so the chip applies its own derates to them. Read with the unit's
5%, the slow view gives the same arrivals and requirements at the ports as
flat timing within 14 ps (the request operands' hold) and 5 ps at every
other data port, except at the reset inputs, whose bound ignores the clock
latency that the view's arcs include. The view also has arcs to the scan
outputs, which the functional mode declares false. A view has no registers
from which the mode files could take the mean clock arrival, so with the
view those files count the port delays from the clock port, and port slack
is then off by the unit's clock latency. The run record Hand-off views
against flat timing gives the figures. ASAP7 has one set of extraction
rules, so the three SPEF files of a level are equal.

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
``final.def``, and the spans are listed in Bequia-SALU floorplan note,
section Pins. Pins stand at least two tracks apart, and the south edge has
none.

.. list-table::
   :header-rows: 1
   :widths: 12 63 25

   * - Edge
     - Ports
     - Layers
   * - west
     - request link, ``req_*`` (305 pins)
     - M4, M6
   * - east
     - result link, ``res_*`` (290 pins)
     - M4, M6
   * - north
     - ``scan_en``, ``test_mode``, ``scan_in[39:0]``, ``scan_out[39:0]``
     - M5, M7
   * - north
     - ``clk``, ``axi_clk``, ``rst_n``, ``axi_rst_n``, at the band's center
     - M5, M7
   * - north
     - control port, ``s_axi_*`` (114 pins)
     - M5, M7

The request pins face the match logic that abuts the west edge, and the
result pins face the channel to the next stage on the east edge. Inside the
unit each input port drives one buffer of its own, except ``clk``, which
drives the root buffers (BUFx12f) of two clock trees, and
``s_axi_araddr[1:0]`` and ``s_axi_awaddr[1:0]``, which are not connected.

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
     - the core clock divided by two outside the unit

The unit has no divided or generated clock of its own. ``axi_clk`` enters on
its own port, and at that port it must rise together with every second
rising edge of ``clk`` at the ``clk`` port. Every register of the unit is
rising-edge triggered. Both clocks are defined at their ports, rising
together at 0, and are timed as one synchronous pair. The uncertainty is 22
ps for setup and 8 ps for hold, with 5% OCV.

Paths between the two clocks have no synchronizer, and each is timed from
its launching edge to the next capturing edge, one ``clk`` period in either
direction. A skew between the two ports comes out of these paths. With the
ports aligned, a flat timing session on the sign-off netlists and
extraction of release 1.4 (``make integration-figures``, which ``make
eco2-own-checks`` runs) read the following
worst slacks on them, so ``axi_clk`` may reach its port at most 20.0 ps
before ``clk`` and at most 33.2 ps after it. Hold at FF sets both bounds.
Release 1.3's top, which is release 1.2's, reads the same hold slacks, and
a setup slack of +160.7 ps from ``clk`` to ``axi_clk`` at SS.

.. list-table:: Paths between the clocks, release 1.4
   :header-rows: 1
   :widths: 30 35 35

   * - Direction
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - ``clk`` to ``axi_clk``
     - +154.8
     - +33.2
   * - ``axi_clk`` to ``clk``
     - +157.3
     - +20.0

Each clock drives its own tree inside the unit. A chain of eight BUFx4f
after the ``axi_clk`` port delays that tree to the mean arrival of ``clk``,
so that paths between the clocks see only the trees' own skew. Port budgets
count from the mean arrival of the clock at the unit's registers. Sign-off's
clock check reported that mean on release 1.4 as follows, the same as on
releases 1.2 and 1.3, with the port skew, the largest distance
of a port register's clock from it.

.. list-table:: Mean clock arrival, release 1.4 (ps)
   :header-rows: 1
   :widths: 19 16 16 16 33

   * - Clock
     - SS
     - TT
     - FF
     - Port skew at SS
   * - ``clk``
     - 292.3
     - 217.4
     - 175.4
     - 8.2 (595 registers)
   * - ``axi_clk``
     - 299.9
     - 217.5
     - 170.9
     - 1.9 (95 registers)

Resets
------

Each domain has its own active-low reset, asserted and released
asynchronously at its port, and a ``salu_reset_sync`` of two flops without
asynchronous clear. Assertion and release therefore both reach the logic on
a clock edge, and all logic resets synchronously. The wire from each port to
its first flop is bounded to one period of its clock, with no hold check.

Core reset
~~~~~~~~~~

``rst_n`` must be held low for at least 8 ``clk`` cycles. Its synchronizer
is followed by ``RESET_PIPELINE_DEPTH`` (2) register stages of equal depth
to every destination. The first stage is in the top, with one copy for each
bank that drives the bank's ``rst_n`` pin, and the second is in the bank, or
in the top for its own logic. The top and all four banks therefore enter and
leave reset on the same edge. Counting the first ``clk`` edge that samples
``rst_n`` high as edge 1, the synchronizer's output rises at edge 2, the
reset input of the core logic rises at edge 4 and its registers leave their
reset state at edge 5. Assertion takes as many edges.

A core reset alone empties the request buffer and the lock table and
discards every transaction whose result has not been sent, with no write. It
keeps the arrays and the program table, clears the event counters and
``ARRAY_RDATA``, and restarts the credits (see Credit link start-up). While
the core logic is in reset, ``req_credit`` and ``res_valid`` are 0 and
requests are dropped. The control port keeps running on ``axi_clk``.
``STATUS`` bit 2 reads 1 from the second ``clk`` edge after ``rst_n`` falls
until edge 4 of the release, a command in flight ends with SLVERR, new
commands are refused with SLVERR and no effect, and other registers answer
OKAY. Software reads ``STATUS`` until bit 2 is 0 before its first command.
The full rules are in Bequia-SALU specification, sections Resets and Core
reset alone.

Control reset
~~~~~~~~~~~~~

``axi_rst_n`` must be held low for at least 8 ``axi_clk`` cycles. Its
synchronizer runs on ``axi_clk``, and its output is the control port's reset
with no further stage. Counting the first ``axi_clk`` edge that samples
``axi_rst_n`` high as edge 1, the control port's registers leave their reset
state at edge 3, and assertion takes as many edges.

A control reset alone clears ``PROG_INDEX``, ``PROG_STAGE``, ``ARRAY_ADDR``
and ``ARRAY_WDATA`` and leaves traffic running, with the counters counting.
While the control port is in reset, ``s_axi_awready``, ``s_axi_wready``,
``s_axi_arready``, ``s_axi_bvalid`` and ``s_axi_rvalid`` are 0. An AXI
transfer in progress when ``axi_rst_n`` is asserted is lost, and the master
must be reset with it. A command write whose handshake has not happened when
``axi_rst_n`` is asserted has no effect. A command that the core has already
accepted is finished by the core without a response. Once out of reset, the
port accepts no command until the core is idle, and holds ``s_axi_awready``
and ``s_axi_wready`` at 0 for a command write until then. Outside a core
reset ``STATUS`` bit 0 shows this. During one, the write is held until the
core logic's registers take their reset state, and is then refused. The full
rules are in Bequia-SALU specification, section Control reset alone.

Credit link start-up
~~~~~~~~~~~~~~~~~~~~

After a core reset the sender's credit count is 0. The sender's count must be
cleared while ``rst_n`` is low and must leave reset within 32 ``clk`` cycles
of ``rst_n`` rising. ``CREDIT_START_DELAY`` (64) cycles after the reset
input of the core logic rises, the unit owes all 16 credits and drives
``req_credit`` to 1 on at least 16 consecutive cycles. Counting as above,
the first pulse is driven at edge 68 and sampled at edge 69, and a sender
must allow for it anywhere from 64 to 72 cycles after ``rst_n`` rises.
Requests may be sent on the first credits, and each one granted while the
pulses run lengthens the run by one cycle (Bequia-SALU interface, section
Request link).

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

Partition budgets
-----------------

The bank is signed off alone against its own constraints, which leave the
top a fixed share of every path that crosses a bank's pin edge. The shares
hold in all four placements, and each counts from the mean arrival of
``clk`` at the bank's registers.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Bank ports
     - Direction
     - Outside the bank
   * - ``iss_*``, ``cmt_commit``, ``rst_n``
     - input
     - 296.3 ps, 40% of the period
   * - ``rtn_value``, ``rtn_cond``
     - output
     - 259.2 ps, 35% of the period
   * - ``scan_in``, ``scan_out``
     - input, output
     - 3 ns in shift, not timed in func

The bank's constraints drive its inputs from a BUFx4_ASAP7_75t_L and load its
outputs with 5 fF. The top's share of these paths, measured by ``make
port-budgets`` at SS in each of the four placements, is listed in the budget
table of the hand-off set. On release 1.4 the worst ports of each bank used
the following, as on release 1.3.

.. list-table:: Top's use of the bank port budgets, release 1.4 (SS, ps)
   :header-rows: 1
   :widths: 16 14 30 14 26

   * - Bank
     - Inputs
     - Worst input
     - Outputs
     - Worst output
   * - ``u_bank0``
     - 196.8
     - ``iss_op[94]``
     - 203.1
     - ``rtn_value[317]``
   * - ``u_bank1``
     - 227.6
     - ``iss_operand[168]``
     - 178.1
     - ``rtn_value[317]``
   * - ``u_bank2``
     - 175.4
     - ``iss_operand[28]``
     - 106.5
     - ``rtn_value[37]``
   * - ``u_bank3``
     - 171.9
     - ``iss_operand[212]``
     - 105.5
     - ``rtn_value[37]``

Every bank is within its 296.3 ps of input and 259.2 ps of output budget.

Test and scan
-------------

Scan is full at both levels and shifts at 10 ns (100 MHz) on both clocks,
with ``scan_en`` and ``test_mode`` at 1. ``scan_en`` is also the test enable
of every clock gate. Chain *i* runs from ``scan_in[i]`` to ``scan_out[i]``
and stays within one clock. The banks' chains reach the top's scan ports
directly. Every scan flop passes its inverted output to the next, so a
chain of even length delivers its data true and one of odd length inverted.
The lengths below are those that the gate-level scan runs (``make
gate-scan-bank``, ``make gate-scan-top``) found and shifted on release 1.2's
routed netlists. From release 1.2 the chains of both levels are taken again
leaf by leaf of the clock tree once it is built, so their order must be read
from the routed netlist, not from the placed one; each chain keeps its
flops and its length.

.. list-table:: Scan chains, release 1.2
   :header-rows: 1
   :widths: 30 25 15 15 15

   * - Chains
     - Owner
     - Clock
     - Flops
     - Data out
   * - 8 *b* + *c*, *c* = 0, 1, 2, 4, 5, 6
     - chain *c* of bank *b*
     - ``clk``
     - 540
     - true
   * - 8 *b* + 3, 8 *b* + 7
     - chain 3 or 7 of bank *b*
     - ``clk``
     - 541
     - inverted
   * - 32, 34, 36
     - the top
     - ``clk``
     - 1,904
     - true
   * - 33, 35, 37, 38
     - the top
     - ``clk``
     - 1,905
     - inverted
   * - 39
     - the top
     - ``axi_clk``
     - 696
     - true

That is 4,322 flops a bank and 14,028 in the top, 31,316 in all, and the
longest chain sets 1,905 shift cycles. The four flops of the two reset
synchronizers are on no chain.

``test_mode`` bypasses the two reset synchronizers and nothing else, so
the reset ports then drive the synchronizers' outputs directly. The core reset
still passes both stages of the reset pipeline, the bank's own last stage
included, so that, counting as in Core reset, the reset input of the core
logic rises at edge 2 in the top and in every bank alike. The control
port's reset then follows ``axi_rst_n`` directly. The bank's ``test_mode``
pin is not read. In
shift mode the reset ports are bounded to 7 ns, the 70% of the shift
period left inside the unit.

Supply and IR drop
------------------

``VDD`` and ``VSS`` are the unit's M9 straps, 2.0 um wide and 1.0 um apart,
VDD and VSS alternating, a strap of each rail every 6.0 um across the core.
The unit needs 8 x 8 of the chip's bumps over it on a 36 um pitch with 20
um pads, placed as described in Bequia-SALU floorplan note, section Layers
and power grid. ``make bump-plan`` writes the feed points that sign-off
uses under each pad from the routed top (``signoff/salu.bumps.toml``). The
banks draw 0.83 W of the unit's 0.88 W at TT, so a coarser bump plan raises
the top's drop at once.

The static drop below the bumps is limited to 3% per rail. Because the drops
of the two levels add, the limit is shared as 0.75% in the bank, measured
from ideal supplies at the bank's M6 pins, and 2.25% in the top, measured
from the feed points to the banks' pins and the top's own cells. The chip's
drop above the bumps is not part of these figures.

.. list-table:: Static IR drop, whole sign-off runs of release 1.2
   :header-rows: 1
   :widths: 25 25 25 25

   * - Level
     - Share
     - VDD
     - VSS
   * - ``salu_bank``
     - 0.75%
     - 0.46%
     - 0.37%
   * - ``salu``
     - 2.25%
     - 2.06%
     - 1.98%

The two worst VDD figures add up to 2.52%, inside the 3%. The
power behind these figures, at TT, is 206.8 mW a bank and 884.5 mW for the
unit.

Monitor keep-out
----------------

The unit leaves the pipe's thermal and process monitor a 30 x 30 um
keep-out, x 206.2 to 236.2 and y 64 to 94 in the unit's frame, centred at
70% of the width and 25% of the height. It holds no cell of the unit and no
wire of it on M1 to M7. The unit's M8 and M9 supply straps pass over it.
How each level keeps it is described in Bequia-SALU floorplan note, section
Monitor keep-out.

Figures that rest on estimates
------------------------------

* The kit's Liberty views of ``fakeregfile_128x64`` and ``fakeram7_64x256``
  are typical only. They are read at every corner and derated by 10% (0.90
  early, 1.10 late) beyond the 5% OCV. Every path through a memory, the
  bank's views at SS, TT and FF, and the timing figures built on them are
  estimates.
* The kit gives both memories as abstract macros, with LEF and Liberty
  only. The GDS holds them as empty cells, so DRC and LVS do not see inside
  them.
* The simulation models of both memories (``models/``) are the project's
  own behavioural models. The testbench, the gate-level runs and the
  equivalence checks rest on them.
* Memory power is estimated at 2.5 mW for each register file and 4 mW for
  each program-table macro, 50 mW a bank and 208 mW in the unit. The power
  and IR drop figures rest on these estimates, and on switching activity
  from a run without cell delays, which leaves glitch power out.
* The bump plan is the project's assumption of the chip's bumps.
