Release 1.4
===========

Release 1.4 is commit f6222c0, tagged ``v1.4``: ECO 2 on release 1.3, which
makes the control port carry out a write or a read only at its handshake
(run record ECO 2 on the top). The same release narrows the top's crossing
entry for ``rst_n`` behind the test-mode bypass to its destinations and
corrects and completes the specification's timing statements. The release
run cloned the repository at that commit into a new folder with an empty
build folder, on 24 December 2026, and ran ``make signoff
SIGNOFF_FLAGS=--record`` (signoff 1.6d, 8 threads for the layout, ``-j 8``
for sign-off). It built release 1.2's bank and top to GDS, applied ECO 1 to
the bank (run record ECO 1 on the bank, layout E9) and made the ECO bank's
whole sign-off run, wrote the ECO bank's views, merged release 1.3's top
with the ECO bank and made its whole sign-off run, compared that top with
release 1.2's (``make eco-top-unchanged``), applied ECO 2 to release 1.3's
routed top (run record ECO 2, layout E2) and made its whole sign-off run,
and ran the own checks on release 1.4's layouts (``make eco2-own-checks``)
with their fault cases. ``make`` ended without an error. The run wrote its figures to
``runs/signoff.csv`` under ``salu_bank_eco``, ``salu_eco`` and
``salu_eco2``. CI ran on the same commit from a fresh clone with an empty
HOME while the release run shared the machine: 14 passed, 0 failed, in 64
minutes.

The ECO bank and the ECO 2 top say SIGNOFF PASS, so release 1.4 is signed
off at both levels, and every own check passes. Release 1.3's top, run in
the same release run for its crossings, says SIGNOFF OPEN on its frozen
check alone, which ``signoff`` still refuses to make on a layout equal to
its start (``signoff/pending``, ``tool:``); ``make eco-top-unchanged``
stands in and passes.

Outcome
-------

.. list-table::
   :header-rows: 1
   :widths: 32 16 52

   * - Check
     - Outcome
     - Figures
   * - sign-off, ``salu_bank_eco``
     - SIGNOFF PASS
     - 29 passed; setup +4.1 ps at SS, hold +17.2 ps at FF, TNS 0; frozen
       as in release 1.3 (844 cells under except); IR 0.46%; coverage 100%
       of lines and branches; mutants 93.3% (control 100%)
   * - sign-off, ``salu_eco`` (release 1.3's top)
     - SIGNOFF OPEN
     - 29 passed, frozen open (pending, ``tool:``); crossings 6 of 6 with
       the narrowed ``rst_n`` entry
   * - release 1.3's top against release 1.2's (``make eco-top-unchanged``)
     - PASS
     - routed DEF and netlist equal but for comment lines; its fault case
       rejected
   * - sign-off, ``salu_eco2``
     - SIGNOFF PASS
     - 30 passed; setup +38.1 ps at SS and +234.2 ps at FF, hold +21.4 ps
       at SS and +10.1 ps at FF, TNS 0; frozen 12 of 12 (2 removed cells
       under except, V7 to V9 unchanged); goals: 12 added, 2 removed, 0
       resized, 0 moved, 31 nets rerouted (at most 20, 5, 2, 75);
       crossings 21, 19 under the narrowed ``rst_n`` entry; IR 2.06%;
       883.8 mW; mutants 100% (control 100%), coverage 99.4% of lines and
       98.7% of branches; levels: the ECO bank's run says PASS
   * - flat timing
     - PASS
     - func: setup +4.0 ps SS, +217.0 ps FF; hold +21.4 ps SS, +10.1 ps
       FF; shift: hold +21.4 ps SS, +10.1 ps FF; TNS 0 everywhere
   * - port budgets
     - PASS
     - inputs: bank 0 196.8 ps, bank 1 227.6, bank 2 175.4, bank 3 171.9
       of 296.3 ps; outputs: bank 0 203.1 ps, bank 1 178.1, bank 2 106.5,
       bank 3 105.5 of 259.2 ps
   * - crossing skew
     - PASS
     - within -10.8 to +9.9 ps at SS and -5.9 to +4.2 ps at FF; limit 40 ps
   * - threshold-voltage mix
     - PASS
     - SLVT: bank 19.0% of 33,673 cells, top 7.8% of 52,078 (1.8% of
       36,401 at synthesis)
   * - cell kinds
     - PASS
     - top: 3,877 repair hold buffers and 1,150 margin buffers, as in
       release 1.2, and ECO 2's 3 buffer groups
   * - layout check
     - PASS
     - routing layers, keep-out, channels and utilization as release 1.3
   * - gate-level runs
     - PASS
     - 8 and 40 chains traced and shifted; four-state start clean; read 7
       and write 10 cycles in every bank, 7 and 14 at the ports;
       ``test=axi_reset`` on the routed top with four ECO 1 banks passes,
       and fails on release 1.3's routed top at the write of 2 to
       ``ARRAY_CMD``; ``SUB_SAT`` (680 returned values)
   * - integration figures, hold correlation
     - PASS
     - crossing bounds 20.0 ps before and 33.2 ps after; banks' clock lead
       99.8, 100.3, 83.4, 86.7 ps against an insertion of 102.7 ps
   * - fault cases of the own checks
     - PASS
     - every case rejected

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.3
     - Release 1.4
   * - top setup SS, FF (sign-off, both in this run)
     - +38.1, +234.2 ps
     - +38.1, +234.2 ps
   * - top hold SS, FF (sign-off)
     - +21.4, +10.1 ps
     - +21.4, +10.1 ps
   * - top cells in the final netlist
     - 52,068
     - 52,078
   * - setup between the clocks at SS, ``clk`` to ``axi_clk``
     - +160.7 ps
     - +154.8 ps
   * - crossings, under the ``rst_n`` entry
     - 20, 18 (entry without destinations before this release)
     - 21, 19
   * - flat timing, bank figures, IR drop
     - as release 1.4
     - unchanged

Hand-off set
------------

``make handoff`` was then started in the same clone while a second
``make`` drew the top's picture. The two makes raced on the bank netlist's
content stamp (one moved the checksum file that the other was comparing),
the stamp was written again, and ``make handoff`` began to rebuild the ECO
bank and, after it, the ECO 2 top from their netlists. The first
``make handoff`` was stopped by its 25-minute time-out during the ECO 2
top's final stage, and a second one finished the rebuild and wrote the set:
57 files, ``SHA256SUMS`` checked, and both levels' routed DEFs equal to the
ones that sign-off read (``PASS  salu_bank layout: the routed DEF is the
one signed off``, the same for ``salu``), so the rebuilt layouts are the
signed-off ones. Its flat timing, budgets and views pass as in the release
run. The top's picture in the README is layout E2 of run record ECO 2,
drawn before the release run. Two makes must not share one build folder.

What was not run: ``make handoff-eco1`` and ``make signoff-base`` on this
clone; release 1.3's and release 1.2's sets and runs stand from their own
release runs.
