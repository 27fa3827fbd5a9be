Release 1.0
===========

Release 1.0 is commit 6021d8c, tagged ``v1.0``. The release run cloned the
repository at that commit into a new folder with an empty build folder, on
23 December 2026, and ran ``make signoff SIGNOFF_FLAGS=--record`` (signoff
1.6d, 8 threads for the layout, ``-j 8`` for sign-off). It synthesized and
laid out both levels to GDS, made the bank's whole sign-off run and then the
top's, both with ``--record``, and started the own checks. ``make`` stopped
at the first own check that failed, the port budgets, so the remaining own
checks were run in the same clone with ``make -k vt-share layout-check gate
checks-faults``. The run wrote its figures to ``runs/signoff.csv``, which
the commit after the release carries.

Outcome
-------

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Check
     - Outcome
     - Figures
   * - sign-off, ``salu_bank``
     - SIGNOFF PASS
     - 28 passed; setup +23.9 ps at SS, hold +13.7 ps at FF, TNS 0;
       IR 0.46% (VDD), 0.37% (VSS); 206.8 mW
   * - sign-off, ``salu``
     - SIGNOFF PASS
     - 29 passed; setup +16.7 ps at SS, hold +5.0 ps at FF, TNS 0;
       IR 2.06% (VDD), 1.98% (VSS); 889.9 mW
   * - flat timing (``make flat-timing``)
     - PASS
     - func: setup +9.1 ps SS, +220.1 ps FF; hold +11.0 ps SS, +4.9 ps
       FF; shift: hold +11.0 / +4.9 ps; TNS 0 everywhere
   * - port budgets (``make port-budgets``)
     - FAIL
     - outputs of bank 0 449.8 ps and bank 2 302.3 ps of 259.2 ps;
       banks 1 and 3 208.7 and 214.4 ps; inputs 201.3 to 247.2 ps of
       296.3 ps
   * - threshold-voltage mix (``make vt-share``)
     - PASS
     - SLVT: bank 18.3% of 31,747 cells, top 10.7% of 86,044
   * - layout checks (``make layout-check``)
     - PASS
     - bank utilization 66.0%, widest channel 12.000 um, keep-out clean
   * - gate-level runs (``make gate``)
     - PASS
     - 8 and 40 chains shift; four-state start clean; read 7 and write 10
       cycles in every bank
   * - own checks on bad inputs (``make checks-faults``)
     - PASS
     - every check fails on its bad input

Excerpts:

.. code-block:: text

   SIGNOFF PASS salu_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  slack        36 of 36 items passed, 333 s
   PASS  drc          3 of 3 items passed, 1940 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: synth_cells=36445 die_area_um2=99856 core_area_um2=59869 cell_area_um2=12039
            wire_length_um=1.1619e+06 power_mw=889.89 period_ns=0.7407
            setup_slack_ns=0.016654 hold_slack_ns=0.005012
   SIGNOFF PASS salu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   flat timing: PASS
   FAIL  u_bank0 outputs: worst 449.8 ps of 259.2 ps at rtn_value[318], 325 ports timed
   FAIL  u_bank2 outputs: worst 302.3 ps of 259.2 ps at rtn_value[115], 325 ports timed
   port budgets: FAIL, 2 failed
   threshold-voltage mix: PASS
   layout check: PASS

The pending list (``signoff/pending``) holds the port budgets, an own
check's miss, with the figures above. Nothing that sign-off judges is
pending.

A second ``make`` in the release clone rebuilt the top from its netlist,
because the stamp of the top's inputs named the bank's views by a wildcard
that found nothing on the first run of a fresh build. The rebuilt top's
DEF equals the signed-off one but for its comment lines; the stamp names
the views by name since the commit after the release.
