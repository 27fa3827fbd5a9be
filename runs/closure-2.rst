Release 1.1 closure
===================

This run closes the bank port budgets in all four placements, which release
1.0 missed for the outputs of banks 0 and 2, and cuts the hold repair at
its causes. It starts from the layouts of release 1.0 (commit 44602d4,
whose clean build equals the release's to the byte). Every layout ran on 8
threads. Sign-off figures are from ``signoff run --only
routing,parasitics,slack,electrical`` unless a whole run is named.

Causes on release 1.0
---------------------

* Port budgets. Placement weighs the wire from a bank pin to its capture
  register and the wire on to the return select alike, so the capture
  registers of bank 0 stood up to 239 um from their pins and those of bank
  2 up to 136 um. Every earlier trial moved them after placement.
* Clock trees. The tree of ``axi_clk`` (about 700 registers) came out
  shorter than that of ``clk``: on the release's extraction the capture
  register of a crossing from ``axi_clk`` to ``clk`` was clocked 171 to 194
  ps after the launch register at SS, and 112 to 142 ps at FF
  (``make crossing-skew``). The clock-tree stage found 1,931 hold misses,
  the worst on ``control_program_word``, and inserted 9,731 hold buffers.
* Scan order. The chains are stitched by location before the tree exists.
  On layout A1's tree, 10,057 of the top's 14,018 links between flops
  joined flops on different clock leaves, and 2,449 of the bank's 4,314.
* Hold correlation. On the release's top at FF, register inputs launched
  from the capture register's own clock leaf read -2.3 to +0.7 ps
  different in sign-off than in the flow's estimate after global routing
  (5th and 95th percentiles), those launched from another leaf -7.0 to
  +15.3 ps. 4,158 of the 4,480 inputs under 20 ps in sign-off were scan
  inputs, every one launched from another leaf (``make
  hold-correlation``, Bequia-SALU floorplan and placement, section Hold in
  the flow and in sign-off).

Changes
-------

* ``flow/top/capture_registers.tcl``: before the first global placement,
  each register that takes one bank output is fixed at the free site
  nearest its pin, in the eight rows outside the bank's pin edge, with two
  sites free on each side. No region is drawn.
* ``flow/common/clock_balance.tcl``: after the trees, a chain of BUFx4f
  ahead of ``axi_clk``'s tree until its registers' mean early arrival at FF
  is within half a stage of ``clk``'s.
* ``flow/common/scan_reorder.tcl``: after the trees, every chain of both
  levels takes its flops leaf by leaf.
* ``flow/common/scan_enable_tree.tcl``: the bank keeps its scan-enable tree
  as built, as the top did already (layout B1 below).
* The router's own buffering of nets into and over the banks against
  crosstalk is turned off at the top (``ROUTER_CROSSTALK_CURES``, layout
  B3 below).
* After detailed routing the router repairs the top on its extracted wires
  (``ROUTED_REPAIR_ROUNDS``), and after global routing every input port
  gets back a buffer of its own that the repairs had taken (layout A5).

Bank builds
-----------

Two bank builds are used. Bank A is the bank of release 1.0, built again
by its flow unchanged; it equals the release's to the byte. Bank B takes
its scan chains leaf by leaf after the tree and keeps its scan-enable tree
as built.

.. list-table::
   :header-rows: 1
   :widths: 10 42 16 16 16

   * - Bank
     - Change
     - Hold buffers (tree, global route)
     - Sign-off setup at SS, hold at FF
     - Sign-off
   * - A
     - release 1.0's flow
     - 4,828, 998
     - +23.9 ps, +13.7 ps
     - PASS (release 1.0)
   * - B1
     - chains leaf by leaf: links across leaves 2,449 to 391
     - 3,822, 1,176
     - not read
     - FAIL, electrical: a repair hung an INVx1 with nine INVx4 on a
       scan-enable net, 0.371 ns of slew at SS against 0.32 ns
   * - B
     - B1 with the scan-enable tree kept as built
     - 3,822, 1,176
     - +40.7 ps, +14.0 ps
     - PASS, 28 checks (whole run)

Top layouts
-----------

Every top layout has the capture registers fixed at the pins, ``axi_clk``
balanced to ``clk`` and the chains taken leaf by leaf. Hold buffers are
those of the clock-tree stage, of the repair after global routing and of
the margin step after it.

.. list-table::
   :header-rows: 1
   :widths: 8 8 30 18 18 18

   * - Layout
     - Bank
     - Change
     - Hold buffers
     - Flow's final worst slack
     - Outcome
   * - A1
     - A
     - the three changes above
     - 1,702, 3,003, 1,131
     - +15.16 ps
     - routed clean; sign-off setup +11.9 ps, hold +10.9 ps; port budgets
       pass (outputs at most 224.7 ps, inputs 235.2 ps); parasitics failed
       on 7 nets of the balance chain, whose nets had their buffers' names
   * - A2
     - A
     - A1 with the chain's nets renamed
     - as A1
     - +15.16 ps
     - routing, parasitics, slack and electrical pass; crossing skew -9.1
       to +9.9 ps at SS
   * - B2
     - B1
     - A2's flow
     - 1,294, 2,214, 1,418
     - +19.49 ps
     - routed clean; bank B1 failed
   * - B3
     - B
     - A2's flow
     - 2,151, 7,837, 2,361
     - -21.84 ps
     - routed clean; a clock trunk net detoured (see below)
   * - A4, B4
     - A, B
     - the router's length limit on the trees' trunk nets
     - as A2 and B3
     - not reached
     - stopped in detailed routing: global routing came out the same to the
       buffer
   * - A5
     - A
     - crosstalk cures off
     - 1,702, 2,326, 887
     - +40.06 ps
     - sign-off setup +47.8 ps, hold +7.7 ps; port budgets pass (outputs at
       most 137.6 ps, inputs 195.8 ps); electrical failed on three slews
       (0.491 ns at most) and on ``req_valid``, which drove a clock gate's
       enable with no buffer
   * - B5
     - B
     - crosstalk cures off
     - 2,151, 2,141, 1,259
     - +21.71 ps
     - electrical failed on ``req_valid`` alone; bank and top otherwise
       as A5
   * - A6
     - A
     - repair on the routed wires, port buffers kept
     - 1,702, 2,326, 887
     - +45.31 ps
     - routing, parasitics, slack and electrical pass: setup +52.8 ps,
       hold +10.1 ps; port budgets pass (outputs at most 128.3 ps, inputs
       207.1 ps); crossing skew -10.7 to +13.0 ps at SS
   * - B6
     - B
     - as A6
     - 2,151, 2,141, 1,259
     - +25.50 ps
     - whole run: electrical failed on one pin,
       ``u_slot_decoder.g_bank[3].issue_op[72]`` D at 0.3215 ns at SS
       against 0.32 ns, which the repair on the extracted wires had read
       under the limit; every other check that had run passed
   * - A7
     - A
     - slew repaired 10% under the limits from the tree on
     - 1,702, 2,245, 889
     - +41.22 ps
     - routing, parasitics, slack and electrical pass: setup +48.0 ps,
       hold +10.6 ps; port budgets pass (outputs at most 129.5 ps, inputs
       202.9 ps); crossing skew -11.4 to +12.7 ps at SS
   * - B7
     - B
     - as A7
     - 2,151, 2,141, 1,259
     - +35.94 ps
     - electrical failed on two pins into bank 3's half of the channel,
       0.351 and 0.348 ns at SS, which the repair on the extracted wires,
       pricing most nets roughly, had read under the limit
   * - A8
     - A
     - the repair on the extracted wires prices every net exactly and
       repairs slew to 10% under the limits
     - as A7, and 1 in the routed repair
     - +41.22 ps
     - routing, parasitics, slack and electrical pass; the repair routed 8
       nets at their limits again
   * - B8
     - B
     - as A8
     - as B7
     - +35.94 ps
     - the repair put 4 buffers on 2 nets, not those of B7; electrical
       failed on the same two pins, 0.351 and 0.340 ns at SS, which the
       router's exact extraction read at 0.301 and 0.291 ns
   * - A9, B9
     - A, B
     - the repair of the routed wires holds slew to 275 ps in its own
       session
     - as A8, B8
     - +41.22 ps, -32.35 ps
     - A9 as A8. On B9 the repair undid all three rounds, each losing
       about 56 ps of setup, and the layout it left failed electrical on
       five pins up to 0.735 ns and setup by 37.7 ps; dropped
   * - A10
     - A
     - A8 with the scan reorder fault mended (commit c85a927); the layout
       of release 1.1
     - 1,694, 2,345, 889
     - +27.57 ps
     - equivalence, routing, parasitics, slack and electrical pass: setup
       +36.2 ps, hold +9.7 ps; port budgets pass (outputs at most 184.1
       ps, inputs 215.8 ps); whole runs in run record Release 1.1

Clock trunk detour (B3)
~~~~~~~~~~~~~~~~~~~~~~~

B3 met setup after global routing and missed it by 21.84 ps in the flow's
final report, on the path from ``u_program_table.e1_program_word[4]`` to
``u_slot_decoder.g_bank[1].issue_immediate[78]``, behind six hold buffers
(175 ps at SS) that the repair after global routing had put before the
register. The hold path that called for them ran from
``e1_program_word[462]`` to the same register, whose clock came 130 ps
later at FF than the launch register's: the tree's first-level net
``clknet_1_1_0_clk`` took 148 ps at FF. Its three pins lie between x 91 and
225 um and y 242 and 254 um, 145 um of half-perimeter. A global route of
4_cts.odb alone gave it 206 um of guides; after the repair's 13,406
crosstalk buffers (RSZ-9972: 11,644 nets into or over blocks) the
incremental routes took it up the band to y 301 um and back, 420 um. The
router's length limit on the trunk nets (A4, B4) changed nothing. With the
cures off (A5, B5) the repair after global routing inserts 215 and 179
buffers, and the same flow closes on both banks.

Detours in detailed routing (A5)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Without the crosstalk buffers, two nets from bank 3's half of the channel
to the band were routed in detail far from their global routes: bank 3's
``scan_in[6]`` and the capture register ``g_capture[3].captured[64]``
went down over bank 3 to the die's south margin, west along it and up the
north-south channel, about 350 um, and a BUFx10 and a BUFx8 gave 0.491 and
0.462 ns of slew at SS. The flow's estimate after global routing saw the
short route. The repair of the routed wires on their extraction
(``tools/detail_route.tcl``) sees them.

Outcome
-------

The top's flow of A10 is the flow of release 1.1, on release 1.0's bank,
which the release's bank flow builds again to the byte. On that bank it
passes sign-off's equivalence, routing, parasitics, slack and electrical
checks with setup +36.2 ps at SS and hold +9.7 ps at FF, and the port
budgets in all four placements with outputs at most 184.1 ps and inputs at
most 215.8 ps of their 259.2 and 296.3 ps. The same flow
did not close on bank B, the second bank build of this job: its top failed
electrical on two slews into bank 3's half of the channel in every variant
(B6 to B9), so the request's closure on two bank builds is not met.

.. list-table:: Top, release 1.0 and release 1.1 (A10), from the release runs
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0
     - Release 1.1
   * - hold buffers at the clock-tree stage
     - 9,731
     - 1,694
   * - hold buffers after global routing, margin buffers
     - 12,958, 4,080
     - 2,345, 889
   * - repeaters, final netlist
     - 21,020
     - 8,591
   * - clock-tree cells, final netlist
     - 1,002
     - 1,338
   * - cells, final netlist, banks and macros included
     - 86,050
     - 52,151
   * - worst port budget, outputs, inputs
     - 449.8 ps, 247.2 ps
     - 184.1 ps, 215.8 ps
   * - crossing skew at SS, axi_clk to clk, clk to axi_clk
     - +171.2 to +194.0 ps, -191.2 to -181.4 ps
     - -8.2 to +4.2 ps, +3.2 to +9.3 ps
   * - sign-off setup at SS, hold at FF
     - +16.7 ps, +5.0 ps
     - +36.2 ps, +9.7 ps

Not run on the trial layouts: the whole sign-off runs (drc, lvs, ir and
the rest) but for B6's, and flat timing; the release run makes them for
A10's layout (run record Release 1.1). Bank B's top layouts B7 to B9 were not read beyond the checks in
the table.

Every top layout of this run has the scan order by leaf with the fault
that the release candidate found (run record Release 1.1, candidate at
64745e6): the reorder could move a repair buffer that also drove
functional loads. Only B6 had a whole sign-off run, whose equivalence
check passed; the other layouts were read by routing, parasitics, slack
and electrical checks alone, which do not see a wrong connection. Their
timing figures stand for layouts whose function was not checked.
