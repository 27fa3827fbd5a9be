Release 1.2
===========

Release 1.2 is commit d4c681a, tagged ``v1.2``. The release run cloned the
repository at that commit into a new folder with an empty build folder, on
23 December 2026, and ran ``make signoff SIGNOFF_FLAGS=--record`` (signoff
1.6d, 8 threads for the layout, ``-j 8`` for sign-off). It synthesized and
laid out both levels to GDS, the top's slew ECO included, made the bank's
whole sign-off run and then the top's, both with ``--record``, and ran the
own checks with their fault cases; ``make`` ended with status 0. ``make
handoff`` then wrote the hand-off set (56 files, checksums verified) and
``make bank-final-image top-final-image`` the pictures, in the same clone.
The run wrote its figures to ``runs/signoff.csv``.

Both levels say SIGNOFF PASS and every own check passes, so the design is
signed off on this run.

Release 1.2 takes the bank with its chains taken leaf by leaf after its
clock tree (bank C) and the top's flow with the slew ECO on OpenROAD's
extraction (run record Closure on a second bank build). The same top flow
closes on release 1.0's bank too (layout A11 there). The RTL, constraints
and floorplan are release 1.1's.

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
     - 28 passed; setup +37.4 ps at SS, hold +14.6 ps at FF, TNS 0;
       IR 0.46%; 206.8 mW; mutants 93.3%; clock skew 24.5 ps, port skew
       6.8 ps, clock slew 53.4 ps
   * - sign-off, ``salu``
     - SIGNOFF PASS
     - 29 passed; setup +38.1 ps at SS, hold +10.1 ps at FF, TNS 0;
       IR 2.06%; 883.6 mW; clock skew 30.2 ps, port skew 10.3 ps, clock
       slew 31.7 ps
   * - flat timing (``make flat-timing``)
     - PASS
     - func: setup +36.0 ps SS, +218.5 ps FF; hold +21.4 ps SS, +10.1 ps
       FF; shift: hold +21.4 ps SS, +10.1 ps FF; TNS 0 everywhere
   * - port budgets (``make port-budgets``)
     - PASS
     - inputs: bank 0 198.5 ps, bank 1 229.3, bank 2 177.0, bank 3 173.6
       of 296.3 ps; outputs: bank 0 201.4 ps, bank 1 176.3, bank 2 104.8,
       bank 3 103.8 of 259.2 ps
   * - crossing skew (``make crossing-skew``)
     - PASS
     - SS: axi_clk to clk -10.8 to +0.7 ps, clk to axi_clk +1.6 to +9.9 ps;
       FF: -5.9 to +4.2 ps and -4.3 to +0.7 ps; limit 40 ps
   * - threshold-voltage mix (``make vt-share``)
     - PASS
     - SLVT: bank 19.3% of 30,857 cells, top 7.8% of 52,068
   * - cell kinds (``make cell-kinds``)
     - PASS
     - bank: 4,851 hold buffers (floorplan 328, taken out again; tree
       3,829; global route 1,022), 3,395 repeaters, 381 clock-tree cells.
       Top: 52,074 cells with the banks and macros, 5,027 hold buffers
       (3,877 by repair, 1,150 margin), 8,899 repeaters, 1,062 clock-tree
       cells; hold buffers inserted at the clock tree 1,696, after global
       routing 2,181 and 1,150
   * - layout checks, gate-level runs, fault cases
     - PASS
     - 8 and 40 chains traced and shifted; four-state start clean; read 7
       and write 10 cycles in every bank

The top's slew ECO sized up two drivers in its first round (345.7 to 299.8
ps and 313.0 to 301.9 ps on OpenROAD's extraction at SS) and found nothing
in its second, as in layout C2, whose figures this run repeats.

Excerpts:

.. code-block:: text

   SIGNOFF PASS salu_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   slew ECO: clean on OpenROAD's extraction after 1 repair rounds
   PASS  equiv        6 of 6 items passed, 225 s
   PASS  ir           2 of 2 items passed, 889 s
   PASS  drc          3 of 3 items passed, 2109 s
   figures: synth_cells=36285 die_area_um2=99856 core_area_um2=59869 cell_area_um2=8990
            wire_length_um=1.1186e+06 power_mw=883.64 period_ns=0.7407
            setup_slack_ns=0.03805 hold_slack_ns=0.010104
   SIGNOFF PASS salu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   flat timing: PASS
   port budgets: PASS
   threshold-voltage mix: PASS
   crossing skew: PASS
   cell kinds: PASS
   layout check: PASS

CI from a fresh clone with an empty HOME at commit d4c681a: 12 passed, 0
failed, in 2,028 s (34 minutes), while the release run shared the machine;
release 1.1's CI took 1,597 s alone. Its lock step said N/A: the clone's
folder had no specification lock beside it when the step ran.
