Release 1.1
===========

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
