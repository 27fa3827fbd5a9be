Closure on a second bank build
==============================

Release 1.1's top flow closed on release 1.0's bank (bank A) and not on the
bank with its chains taken leaf by leaf (bank B, layouts B6 to B9 of run
record Release 1.1 closure): two nets into bank 3's half of the channel
failed sign-off's slew limit of 0.32 ns at SS, while the router's own
extraction, on which the flow repairs, read them under it. This run finds
the cause, repairs slew on the extraction that sign-off reads, and closes
the top's flow, unchanged, on two bank builds. Every layout ran on 8
threads. Sign-off figures are from ``signoff run --only
routing,parasitics,slack,electrical,equiv`` unless a whole run is named.

Cause: two extractions
----------------------

Sign-off extracts the routed top with OpenROAD's extractor and the
platform's rules; the flow's repairs use the router's own extractor with the
same rules. ``make extraction-correlation`` (``scripts/wire_lengths.tcl``,
``scripts/spef_compare.py``) compares the two net by net. On layout B9
(router: exact extraction of its final database; sign-off: the SS file of
its run) and on layout C2 below:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - B9
     - C2
   * - nets of 2 fF or more
     - 20,196
     - 20,258
   * - sign-off's capacitance over the router's: 5%, median, 95%
     - 0.835, 0.925, 1.007
     - 0.833, 0.925, 1.008
   * - largest ratio
     - 1.223
     - 1.347
   * - resistance, sign-off over router, median
     - 1.012
     - 1.012
   * - fitted capacitance per um, router then sign-off, M2
     - 0.242, 0.201 fF
     - 0.246, 0.205 fF
   * - the same on M7
     - 0.184, 0.185 fF
     - 0.182, 0.183 fF

On average the router reads more (M2 by 20%, M3 and M4 by 7 to 8%, M5 to
M7 by 3% or less), but on long parallel runs sign-off reads up to 22%
more (35% on one 5 fF net). On B9's ``net19347``, 120 um of M7 over bank
1 in a bundle of parallel wires, the router read 7.2 fF to ground and 23.5
fF of coupling (30.7 fF); sign-off 5.1 fF and 30.4 fF (35.5 fF), of which
4.8 fF couple the net to its own other branch. Those are the nets from the
band over the north banks to the south banks' pins, which the slew limit
binds; a repair aiming 10% under the limit on the router's extraction
(release 1.1) does not cover a 16% error in slew (B8: 0.301 ns in the
router's exact extraction, 0.351 ns in sign-off).

The router's extraction options were tried on B9: coupling reach and
context depth changed nothing, grounded block obstructions left the largest
ratios as they were, and its older engine versions moved the median to
0.933 and left the largest at 1.230.

Change: slew ECO on OpenROAD's extraction
-----------------------------------------

After the top's ECO stage (``flow/top/eco.tcl``), the routed top goes
through rounds of ``flow/common/eco_slew.tcl`` (settings in
``flow/top/eco.mk``). Each round extracts the routed DEF with OpenROAD's
extractor (``flow/common/open_extract.tcl``, the platform's rules and via
resistances; on layout B9 its SPEF equals sign-off's SS file to the byte
but for the date), counts the pins over their slew and capacitance limits
on it at SS, and sizes up the driver of each net with a load over 5% under
the 320 ps limit (304 ps), one size at a time in the same kind and
threshold voltage, until its loads are within that or the largest size is
reached. The changes are placed and routed incrementally by the router's
hook (``tools/eco_route.tcl``), then the router's check must find the
layout clean. A round that changes nothing ends the stage; so does the
count after three rounds, and the flow stops if a pin is then over its
limit. Tried first, the router's own ``repair_design`` on the read SPEF
inserted pairs of a large buffer and a delay cell, and inserted nothing
once the flow's list of barred cells was set.

Bank builds
-----------

.. list-table::
   :header-rows: 1
   :widths: 10 40 20 30

   * - Bank
     - Change
     - Hold buffers (floorplan, tree, global route)
     - Sign-off
   * - A
     - release 1.0's flow; equals release 1.1's bank (DEF, netlist and
       views to the byte)
     - 328, 4,828, 998
     - PASS in release 1.1; setup +23.9 ps at SS, hold +13.7 ps at FF
   * - C
     - chains taken leaf by leaf after the tree with the reorder of commit
       c85a927, scan-enable tree kept as built (bank B with the reorder
       mended)
     - 328, 3,829, 1,022
     - whole run (commit aa4f90f with bank C's settings): 28 checks pass; the record check fails
       on cell area (4,071.2 um2 against release 1.1's 4,169.3 um2), as a
       changed level's run without ``--record`` must; setup +37.4 ps at
       SS, hold +14.6 ps at FF

Top layouts
-----------

.. list-table::
   :header-rows: 1
   :widths: 8 8 26 28 30

   * - Layout
     - Bank
     - Flow
     - Slew ECO
     - Outcome
   * - C1
     - C
     - release 1.1's (commit d1959eb, with bank C's settings of commit d4c681a)
     - none
     - not run through sign-off. On OpenROAD's extraction, timed by the
       router's timer at SS: one pin over the limit,
       ``u_slot_decoder.g_bank[3].issue_immediate[262]`` D at 345.7 ps,
       driven by a BUFx5 at the band's edge over 238 um of wire (119 um
       apart); setup +37.7 ps, hold +21.4 ps at SS
   * - C2
     - C
     - with the slew ECO (commit aa4f90f, with bank C's settings)
     - round 1: two drivers, BUFx5 to BUFx24 (345.7 to 299.8 ps) and BUFx8
       to BUFx10 (313.0 to 301.9 ps); round 2 clean
     - equivalence, electrical, parasitics, slack and routing pass: setup
       +38.1 ps at SS, hold +10.1 ps at FF; port budgets pass (inputs at
       most 229.3 ps, outputs 201.4 ps); every own check passes on the
       layout runs' extraction (``make own-checks`` with the layout runs'
       folders)
   * - A11
     - A
     - as C2 (commit aa4f90f)
     - round 1: one driver, BUFx12f to BUFx24 (312.7 to 300.2 ps); round 2
       clean
     - equivalence, electrical, parasitics, slack and routing pass: setup
       +36.2 ps at SS, hold +9.7 ps at FF; port budgets pass (inputs at
       most 215.8 ps, outputs 184.1 ps), the same as release 1.1's

C2's other figures from the own checks: flat timing setup +36.0 ps at SS
and +218.5 ps at FF, hold +21.4 ps at SS and +10.1 ps at FF, in both modes;
crossing skew -10.8 to +9.9 ps at SS and -5.9 to +4.2 ps at FF; SLVT share
19.3% of 30,857 cells in the bank and 7.8% of 52,068 at the top. The top's
hold buffers by stage: 1,696 at the tree, 2,181 after global routing and
1,150 margin buffers (5,027 in all; release 1.1 had 4,929).

Outcome
-------

The top's flow of commit aa4f90f closes on both bank builds of this job,
bank A (layout A11) and bank C (layout C2), with the same settings. The
slew ECO changed one driver on A and two on C. Release 1.2 takes bank C
and this flow (run record Release 1.2).

Not run on these layouts: the whole top sign-off runs (the release run
makes one on bank C's layout), and on A11 the own checks beyond the port
budgets.
