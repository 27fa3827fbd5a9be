First runs of the CI checks
===========================

The CI sequence (``make ci``) was first run on 21 December 2026 from a fresh
clone of commit f3d5713, with an empty build folder. Synthesis, placement of
both levels and the floorplan check passed. Three steps failed.

Early sign-off on the placed top
--------------------------------

::

   FAIL  constrained  18 of 19 items passed
         fail crossings/func: clk to axi_clk: no bound on the paths to
         u_control_port.g_stage[5].stage_word[4]$_DFFE_PP_/SI
   FAIL  sdc          20 of 21 items passed
         fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 29
         more: no [[timing.port]] gives input_ns

The flop named is the head of the control port's scan chain, fed from
``scan_in[39]`` through an input buffer. The functional SDC timed every scan
input from ``clk`` and then declared the scan ports false, so the path from a
``clk``-timed port into an ``axi_clk`` flop counted as a crossing with no
bound. The last chain's ports now count from ``axi_clk`` in both modes, as
they already did in shift mode, and the top's configuration gives the scan
ports their 3 ns budget in the functional mode too. The second run passed
every early check at both levels.

Equivalence of the placed netlists
----------------------------------

The bank's placed netlist could not be read: the port list of the netlist
that placement writes puts one port on each line, and the text edit that
takes ``scan_out`` off the netlist missed the last one. A small script
(``scripts/drop_port.py``) now parses the header and fails on a port it does
not find. The bank then proved equal to the RTL.

The placed top then ended undecided after 680 s (no relation found between
the registers). The synthesis stages that guide the search instantiate the
four banks without declaring them, so none of them could be read. With the
black-box declarations appended to each stage, the placed top proved equal
to the RTL in about 80 s, with scan held off and the banks compared at their
pins.

Mutants of the bank
-------------------

::

   FAIL  mutants  fail all: 83.333 % (at least 85), 25 of 30 caught

Survivors were a condition-decode bit of the GEU case, one bit of IN_RANGE's
upper bound, a register-file read enable stuck at 1 (twice) and one macro's
write clock inverted. The testbench now runs all sixteen condition codes and
sets stored values one below and equal to a bound, which catches the first
two; the bank reaches 27 of 30 and the top 30 of 30. The last three cannot
be seen at the ports: an extra read's data is never captured, and a write
half a cycle early cannot meet a read of its entry while the lock holds it.

.. list-table::
   :header-rows: 1

   * - Step
     - First run
     - After the fixes
   * - early, bank
     - pass
     - pass
   * - early, top
     - 2 checks fail
     - pass
   * - equivalence, bank (placed)
     - netlist unreadable
     - equivalent
   * - equivalence, top (placed)
     - undecided after 680 s
     - equivalent in about 80 s
   * - mutants, bank
     - 25 of 30
     - 27 of 30
