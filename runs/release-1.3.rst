Release 1.3
===========

Release 1.3 is commit 88be433, tagged ``v1.3``: ECO 1 on release 1.2,
which makes update code 13 a saturating subtract (``SUB_SAT``). The release
run cloned the repository at that commit into a new folder with an empty
build folder, on 24 December 2026, and ran ``make signoff
SIGNOFF_FLAGS=--record`` (signoff 1.6d, 8 threads for the layout, ``-j 8``
for sign-off). It built release 1.2's bank and top to GDS as before,
applied the bank's ECO on the routed bank (run record ECO 1 on the bank,
layout E9), made the ECO bank's whole sign-off run, wrote the ECO bank's
views on that run's parasitics, merged the top's GDS again with the ECO
bank, made the ECO top's whole sign-off run, and ran the own checks on the
ECO layouts (``make eco-own-checks``) with their fault cases. ``make`` ended
without an error. ``make handoff`` then wrote release 1.3's hand-off set
and ``make eco-bank-image`` the ECO bank's picture, in the same clone. The
run wrote its figures to ``runs/signoff.csv`` under ``salu_bank_eco`` and
``salu_eco``.

The ECO bank says SIGNOFF PASS. The ECO top says SIGNOFF OPEN: 29 checks
pass, and the frozen check stops with "frozen.start is the final layout
itself", since the top's routed DEF equals release 1.2's byte for byte.
That row stands in ``signoff/pending`` as a fault of the command (``tool:``),
and ``make eco-top-unchanged`` shows the DEF and netlist equal to release
1.2's in its place. Every own check passes. The bank is signed off on this
run; the top is not, by the command's verdict, until the frozen check can
be made.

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
     - 29 passed; setup +4.1 ps at SS, hold +17.2 ps at FF, TNS 0; frozen:
       ports, pins, pin order, outline, clock tree and placement unchanged
       (844 cells under except); goals: 3,419 added, 603 removed, 241
       moved, 11,933 nets rerouted (at most 3,720, 930, 465, 13,950); IR
       0.46%; 206.9 mW; coverage 100% of lines and branches; mutants 93.3%
       (control 100%)
   * - sign-off, ``salu_eco``
     - SIGNOFF OPEN
     - 29 passed, frozen open (pending, ``tool:``); setup +38.1 ps at SS,
       hold +10.1 ps at FF, TNS 0; minimum period at the banks' clock pins
       +3.9 ps at SS; IR 2.06%; 883.8 mW; levels: the ECO bank's run says
       PASS
   * - top layout against release 1.2's (``make eco-top-unchanged``)
     - PASS
     - routed DEF and netlist equal but for comment lines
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
     - SS: axi_clk to clk -10.8 to +0.7 ps, clk to axi_clk +1.6 to +9.9 ps;
       FF: -5.9 to +4.2 ps and -4.3 to +0.7 ps; limit 40 ps
   * - threshold-voltage mix
     - PASS
     - SLVT: bank 19.0% of 33,673 cells (14.3% at synthesis), top 7.8% of
       52,068
   * - cell kinds
     - PASS
     - bank: 6,815 hold buffers, matched by the release flow's and the ECO
       rounds' inserts (7,143), 50 ECO buffer groups; top: 3,877
   * - layout check
     - PASS
     - bank utilization 66.5% (target 62% within 5 points); routing
       layers, keep-out and channels as release 1.2
   * - gate-level runs
     - PASS
     - 8 and 40 chains traced and shifted; four-state start clean; read 7
       and write 10 cycles in every bank, 7 and 14 at the ports; the
       directed test of ``SUB_SAT`` on the routed top with its four ECO
       banks (680 returned values)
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
     - Release 1.2
     - Release 1.3
   * - bank setup SS, FF (sign-off)
     - +37.4, +241.1 ps
     - +4.1, +239.9 ps
   * - bank hold SS, FF (sign-off)
     - +35.7, +14.6 ps
     - +44.1, +17.2 ps
   * - top setup SS (sign-off)
     - +38.1 ps
     - +38.1 ps; the banks' minimum period +3.9 ps
   * - top hold SS, FF (sign-off)
     - +21.4, +10.1 ps
     - +21.4, +10.1 ps
   * - flat setup SS, FF
     - +36.0, +218.5 ps
     - +4.0, +217.0 ps
   * - flat hold SS, FF
     - +21.4, +10.1 ps
     - +21.4, +10.1 ps
   * - TNS, every level and flat
     - 0
     - 0
   * - router violations, DRC
     - 0, 0
     - 0, 0
   * - IR drop, bank and top
     - 0.46%, 2.06%
     - 0.46%, 2.06%
   * - SLVT share, bank and top
     - 19.3%, 7.8%
     - 19.0%, 7.8%
   * - bank hold buffers
     - 4,851
     - 6,815
   * - bank wire length
     - 270,369 um
     - 278,456 um

The flat setup at SS moved from the top's return path (release 1.2) to the
bank's new select (array 2's operand register to
``g_return[2].return_value[0]``), which also sets the bank's own worst
path and, through the view, the minimum period at the banks' clock pins.

Excerpts:

.. code-block:: text

   bank ECO: within the margins on OpenROAD's extraction after 5 repair rounds
   SIGNOFF PASS salu_bank_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   OPEN  frozen       0 of 1 items passed, 13 s
   SIGNOFF OPEN salu_eco (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, faults, record
   flat timing: PASS
   port budgets: PASS
   threshold-voltage mix: PASS
   cell kinds: PASS
   layout check: PASS
   PASS  latency at the ports: read 7 and write 14 cycles
   PASS  crossing bounds: axi_clk may reach its port 20.0 ps before clk (hold axi_clk to clk at FF) and 33.2 ps after it (hold clk to axi_clk at FF)
   PASS  top layout: build/eco/salu/final.def equals build/salu/final.def
   PASS  top netlist: build/eco/salu/final.v equals build/salu/final.v

CI from a fresh clone with an empty HOME at commit 88be433: 13 passed, 0
failed, in 1,950 s (33 minutes), while the release run shared the machine.
CI runs the ECO configurations' lock, design and bench checks on the
patched copy (step ``eco-function``, 47 s), not the ECO layout.

``make handoff`` in the same clone wrote release 1.3's set (57 files, a
``RELEASE`` file among them, checksums verified): the routed DEFs are the
ones signed off, the four banks in the top's GDS hold the ECO bank's
layout, each view was written in a session of its own corner on the ECO
databases and sign-off parasitics, and the top's slow view agrees with flat
timing port by port.

``make signoff-base``, which keeps release 1.2's sign-off, then ran in the
same clone on release 1.2's layouts: ``salu_bank`` SIGNOFF PASS (29
passed, its figures within 2% of release 1.2's recorded ones) and ``salu``
SIGNOFF PASS (30 passed), and every own check of ``make own-checks``
passed with its fault cases. ``make handoff-base`` was not run on this
release.
