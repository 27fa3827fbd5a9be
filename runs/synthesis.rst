Trial synthesis of both levels
==============================

Both levels were synthesized at full size with the project's synthesis rules
(see ``tools/``), at ARRAYS_PER_BANK = 5 as the package sets it, with the RTL
of 21 December 2026 as it stood at 15:30. The top was synthesized again at
16:00, with the same RTL, against a newer view of the bank:

.. code-block:: sh

   make -B -f tools/tools.mk build/salu_bank/synth.v build/salu/synth.v

``make synth`` runs the same two rules from the project's makefile.

Each level read the SS Liberty of LVT, RVT and SLVT with LVT first, and its
macros' typical views last: the register file at the bank, the program-table
RAM and the bank's slow view (written from the placed bank at 15:54) at the
top, where the four banks are black boxes. The constraints
were each level's functional SDC. Flip-flops are LVT ``DFFHQN`` cells only,
registers keep their names and polarity, and four threads were used.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Macros and boxes
     - Registers
     - Area (um2)
     - Standard-cell area (um2)
     - SLVT cells
     - Setup slack, synthesis estimate
   * - ``salu_bank``
     - 20,892
     - 20 register files
     - 4,322
     - 8,467.0
     - 2,963.3
     - 2,499 (12.0%)
     - +2 ps
   * - ``salu``
     - 36,256
     - 4 banks, 2 program RAMs
     - 14,032
     - 45,468.6
     - 6,234.4
     - 505 (1.4%)
     - +3 ps

Cells include the macros and boxes. The slack of the synthesis estimate
counts placed wires, a clock tree and the buffers that layout will put on
wide nets. Timed with ideal clocks, wires by fan-out alone and no buffering,
the same netlists give -227.8 ps at the bank and -101.7 ps at the top. The
bank's worst such path is ``issue_index`` at E3 driving 25 loads through one
inverter: the five arrays' ``index_e4`` registers and the read-address pins
of all 20 register files. Placement buffers it, but the net spans every macro
column of the bank within one cycle, so it is a path to watch in layout. The whole unit comes to 119,820 cells, 82 of them macros.

The top's figures move by a few tens of cells with each new view of the
bank, because the view sets the times at the banks' pins: 36,242, 36,287 and
36,256 cells against three views written during the afternoon, and 36,162
with no view.

The split of the threshold voltages stays well inside the specification's
35% of SLVT cells. Synthesis at its default effort gave 21,850 cells and 21.1% SLVT
at the bank, with an estimated slack 2 ps better, so the rules use a higher
effort.

Sizing
------

The same rules were run with copies of the package that differ only in
ARRAYS_PER_BANK. At the top the banks were black boxes without a view here.

.. list-table::
   :header-rows: 1

   * - ARRAYS_PER_BANK
     - Bank cells
     - Bank registers
     - Bank area (um2)
     - Bank SLVT
     - Top cells
     - Top registers
   * - 2
     - 8,451
     - 1,889
     - 3,425.2
     - 13.1%
     - 29,372
     - 12,196
   * - 3
     - 12,790
     - 2,700
     - 5,118.0
     - 15.8%
     - 31,706
     - 12,816
   * - 4
     - 16,731
     - 3,511
     - 6,779.3
     - 12.5%
     - 34,367
     - 13,412
   * - 5
     - 20,892
     - 4,322
     - 8,467.0
     - 12.0%
     - 36,162
     - 14,032

Each array adds about 4,150 cells and 811 registers to the bank. No value in
the accepted range comes near 58,000 cells a bank, and 5 comes nearest, as
"Sizing run: ARRAYS_PER_BANK" found. The top grows by about 2,260 cells for
each array added to a bank.

Constraint checks
-----------------

Each SDC was read by OpenSTA on the synthesized netlist (``read_liberty``,
``read_verilog``, ``link_design``, ``read_sdc``, ``check_setup -verbose``,
``report_checks``): the bank's two modes on the bank, the top's two modes on
the top with the bank's slow view, and the top's modes once more on both
netlists linked together. ``check_setup`` reported nothing in any of the six
sessions, and reading the SDC gave no warning.

OpenSTA passes no rising edge through an ASAP7 ``ICG`` whose ``SE`` is held
at 1, so in shift mode the registers behind clock gates would be untimed and
their outputs reported unconstrained. The checks therefore read copies of the
sequential Liberty files without the condition on the gate's falling arc, as
sign-off does. The flow must do the same if it times shift mode.

.. list-table::
   :header-rows: 1

   * - Session
     - Worst setup slack
     - Worst hold slack
   * - bank, func
     - -162.4 ps
     - -19.9 ps
   * - bank, shift
     - +6,782.3 ps
     - -19.9 ps
   * - top with bank view, func
     - +74.2 ps
     - -19.9 ps
   * - top with bank view, shift
     - +6,270.5 ps
     - -19.9 ps

These sessions have ideal clocks and no wires. The bank's setup miss is the
unbuffered net above. The hold misses are inputs with a minimum delay of 0
reaching registers directly, which the flow repairs once the clocks are
propagated.

In the top's functional mode the raw ``rst_n`` still reaches 19 registers
beyond the synchronizer's first stage: the first stage of the reset pipeline
(``core_stage[0]`` and the four ``bank_stage`` registers) and 14 registers of
the control port. The synchronizer's test bypass was built as a multiplexer
with a consensus term, which keeps the raw reset in the logic even with
``test_mode`` at 0, so case analysis does not cut it. The paths are
functionally false and lie within the reset's bound of 740.7 ps (446.7 ps of
slack), but a structural search for reset crossings may report them. Keeping
the synchronizer's output net whole in synthesis was tried and changed
nothing, since the consensus term sits in the multiplexer's own cell.

Early sign-off
--------------

``signoff run signoff/salu_bank.toml --early build/salu_bank/synth.v`` fails:

.. code-block:: text

   FAIL  exceptions   2 of 3 items passed
           fail paths: 2 of 6 exceptions match no path in any mode: set_false_path at
           constraints/salu_bank_func.sdc:34, set_false_path at constraints/salu_bank_func.sdc:35
   FAIL  sdc          14 of 20 items passed
           fail driver/func: ... no [[timing.port]] gives its driver
           fail load/func: ... no [[timing.port]] gives load_ff (the SDC has 5)
           fail input_delay/shift: ... no [[timing.port]] gives input_ns
           fail output_delay/shift: ... no [[timing.port]] gives output_ns

``lock`` and ``constrained`` (19 of 19 items in both modes) pass. The two
false paths cut the scan ports in the functional mode and have no path until
the chains are stitched after global placement. The other items fail because
the sign-off configuration gives no driver, load or shift-mode port budget
yet. The SDC drives every input with ``BUFx4_ASAP7_75t_L`` and loads every
output with 5 fF in the bank and 10 fF at the top. An early run of the top
on its netlist fails on the same two kinds of item: the false path to
``scan_out``, and the drivers, loads and shift-mode budgets, together with
``req_credit``'s output budget and the banks' scan inputs, which the
configuration does not list either.

Not checked here: crossings, equivalence in sign-off and every layout check.
The project's equivalence rule proved both synthesized netlists equal to the
RTL, with scan held off.
