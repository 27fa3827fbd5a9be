Release 1.1
===========

Release 1.1 is commit 0851d0c, tagged ``v1.1``. The release run cloned the
repository at commit 11e68a4 into a new folder with an empty build folder,
on 23 December 2026, and ran ``make signoff SIGNOFF_FLAGS=--record``
(signoff 1.6d, 8 threads for the layout, ``-j 8`` for sign-off). It
synthesized and laid out both levels to GDS, made the bank's whole sign-off
run and then the top's, both with ``--record``, and ran the own checks.
Every own check passed, and ``make`` then stopped in the fault case of the
crossing skew check, whose recipe negated only its leading ``cd`` and so
never ran the check. Commit 0851d0c mends that recipe and nothing else; in
the same clone, pulled to 0851d0c, ``make crossing-skew-fault`` rejected
its bad input, and ``make own-checks`` and ``make handoff`` were run again
on the same layouts. The run wrote its figures to ``runs/signoff.csv``.

Both levels say SIGNOFF PASS and every own check passes, so the design is
signed off on this run.

Outcome
-------

.. list-table::
   :header-rows: 1
   :widths: 34 18 48

   * - Check
     - Outcome
     - Figures
   * - sign-off, ``salu_bank``
     - SIGNOFF PASS
     - 28 passed; setup +23.9 ps at SS, hold +13.7 ps at FF, TNS 0;
       IR 0.46%; 206.8 mW; mutants 93.3%
   * - sign-off, ``salu``
     - SIGNOFF PASS
     - 29 passed; setup +36.2 ps at SS, hold +9.7 ps at FF, TNS 0;
       IR 2.06%; 884.5 mW; clock skew 26.3 ps, port skew 7.1 ps, clock
       slew 30.9 ps
   * - flat timing (``make flat-timing``)
     - PASS
     - func: setup +23.4 ps SS, +234.6 ps FF; hold +25.2 ps SS, +9.5 ps
       FF; shift: hold +25.2 ps SS, +5.0 ps FF; TNS 0 everywhere
   * - port budgets (``make port-budgets``)
     - PASS
     - inputs: bank 0 215.8 ps, bank 1 194.4, bank 2 151.9, bank 3 151.5
       of 296.3 ps; outputs: bank 0 164.3 ps, bank 1 184.1, bank 2 109.7,
       bank 3 104.6 of 259.2 ps
   * - crossing skew (``make crossing-skew``)
     - PASS
     - SS: axi_clk to clk -8.2 to +4.2 ps, clk to axi_clk +3.2 to +9.3 ps;
       FF: -4.4 to +4.7 ps and -1.3 to +4.0 ps; limit 40 ps
   * - threshold-voltage mix (``make vt-share``)
     - PASS
     - SLVT: bank 18.3% of 31,747 cells, top 10.0% of 52,145
   * - cell kinds (``make cell-kinds``)
     - PASS
     - top: 52,151 cells with the banks and macros, 4,929 hold buffers
       (4,040 by repair, 889 margin), 8,591 repeaters, 1,338 clock-tree
       cells; hold buffers inserted at the clock tree 1,694, after global
       routing 2,345 and 889, on the routed wires 1
   * - layout checks, gate-level runs, fault cases
     - PASS
     - 8 and 40 chains shift; four-state start clean; read 7 and write 10
       cycles in every bank

The bank is release 1.0's, built again to the same figures. The top's
layout is layout A10 of Release 1.1 closure's flow on that bank.

Excerpts:

.. code-block:: text

   SIGNOFF PASS salu_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  gatesim      22 of 22 items passed, 478 s
   PASS  drc          3 of 3 items passed, 1563 s
   figures: synth_cells=36445 die_area_um2=99856 core_area_um2=59869 cell_area_um2=9072.1
            wire_length_um=1.1061e+06 power_mw=884.53 period_ns=0.7407
            setup_slack_ns=0.03621 hold_slack_ns=0.009707
   SIGNOFF PASS salu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   flat timing: PASS
   port budgets: PASS
   threshold-voltage mix: PASS
   crossing skew: PASS
   cell kinds: PASS
   layout check: PASS

CI from a fresh clone with an empty HOME at commit 11e68a4, whose layouts
and CI steps equal 0851d0c's: 12 passed, 0 failed, in about 28 minutes,
``layout-port-budgets`` among the steps.

Release candidate at commit 64745e6
-----------------------------------

The candidate run cloned the repository at commit 64745e6 into a new
folder with an empty build folder and ran ``make signoff
SIGNOFF_FLAGS=--record`` (signoff 1.6d, 8 threads for the layout, ``-j 8``
for sign-off). The bank's flow rebuilt release 1.0's bank, and its whole
run said SIGNOFF PASS with 28 checks. The top's whole run failed, and
``make`` stopped before the own checks.

.. code-block:: text

   SIGNOFF PASS salu_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL  equiv        5 of 6 items passed, 367 s
           fail macros: 2 of 3322 macro inputs differ from the synthesised netlist:
           u_program_table.u_program_ram0.u_macro/wd_in[120], u_program_table.u_program_ram0.u_macro/wd_in[243]
   FAIL  gatesim      13 of 22 items passed, 386 s
   FAIL  rtl          5 of 6 items passed, 447 s
   ERROR power        0 of 1 items passed, 286 s
           error run: the workload test=workload,seed=1 fails on the final netlist
   SIGNOFF FAIL salu (not signed off): 24 passed; failed: gatesim, equiv, rtl, power, ir

Every failure has one cause. In the top's final netlist the inverter
before ``wd_in[120]`` of the program table took its input from
``u_request_buffer.g_entry[13].stored_tag[29]`` instead of
``u_control_core.control_program_word[120]``, which drives it in the placed
netlist, and ``wd_in[243]`` likewise. The scan order by leaf after the
clock tree (``flow/common/scan_reorder.tcl``) moved the first pin on the
path from a chain's old last flop to its ``scan_out``, and on these chains
that pin was the input of a repair buffer that also drove the program
table's write data. CI at the same commit failed its equivalence step on
the same points (11 passed, 1 failed). Commit c85a927 moves only the input
of the port's own buffer, or the port.

The passing checks of the top's run, on the same layout as A8 of Release
1.1 closure: routing, parasitics, slack (setup +48.0 ps at SS, hold +10.6
ps at FF), electrical, clocks, crossings, drc, lvs, mutants, sdc,
constrained and the rest of its 24. The own checks, the hand-off set and
the tag were not made.
