Bequia-SALU design review
=========================

The plan of Bequia-SALU was checked against the requirements by working
concrete cases through it: area and pin counts against the floorplan, timing
budgets across the partition boundary and the corners, the clock and power
plans, and the design's own hazards. Every row below is a fault shown with a
failing case. Rows R1 to R16 come from the first review of the plan, rows
S1 to S5 from a second review of the plan as fixed, and rows R17 to R21
from a reading of the release 1.1 request against the release 1.0 records. Each fix is part of
Bequia-SALU specification. Tests are named by their run of the top-level
testbench (``test=`` name), and other checks by the script or run record
that measures them. A check that has not run yet is marked so.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 27 32

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - With the whole array pipeline gated on "selected", an aborted
       transaction T1 on array 5 stayed in the pending-write line while T2
       to T4 passed the array, then met T4's commit. Array 5 wrote T1's
       aborted value, and a follower read it.
     - serious
     - The line's valid bits shift every cycle and are never gated. Each data
       stage is gated on its own incoming valid.
     - test=r1_gating: in every bank, selected and unselected arrays
       interleaved with commit and abort, and an aborting two-array
       transaction beside a committing one-array transaction on another
       index, in both orders, with every entry read back
   * - R2
     - An extra top stage before the predicate moved the commit to E10 while
       the hardened bank still presented values at E9, so T1's commit wrote
       T2's aborted value.
     - moderate
     - The stage offsets are ``salu_pkg`` constants used by both levels.
       Spending the reserve cycle means hardening the bank again.
     - Both levels take the offsets from ``salu_pkg``. test=arrays sends
       back-to-back transactions alternating commit and abort over every
       array and reads the entries back. No run on the hardened bank's
       netlist yet
   * - R3
     - A netlist whose commit path was one stage longer wrote at E11 and
       still passed the port-level testbench.
     - moderate
     - The result register follows the predicate by one edge, so the ports
       bound the read latency. Both latencies are measured by instance name.
     - test=latency bounds both latencies from the ports for every bank in
       RTL simulation. ``make gate-latency`` measures them by instance name
       on the routed netlists, from the lock insert to the predicate stage's
       capture and to the register files' write enable: 7 and 10 cycles in
       every bank
   * - R4
     - At ``ARRAYS_PER_BANK`` = 2 a program naming array 12 read an undriven
       condition. At 5 a four-bit array field could not name arrays 16 to 19.
     - moderate
     - Four banks always, 4 x ``ARRAYS_PER_BANK`` arrays, a five-bit array
       field, and a program naming a missing array refused when written.
     - test=arrays, at ``ARRAYS_PER_BANK`` = 5 only: every array in every
       slot position, and programs naming array 20 or 31 refused. Other
       values of the parameter are not simulated
   * - R5
     - A command level set on an ``axi_clk`` edge was seen at two ``clk``
       edges, so a program write took two grant slots and wrote twice.
     - minor
     - Commands and answers cross the clock boundary as toggles.
     - test=control: each program write and array write under full load
       leaves exactly one cycle without a credit, so it took one grant slot
   * - R6
     - At full load each control access added a stolen grant slot to a
       backlog that never drained, and after about 11 accesses the sender
       stalled.
     - minor
     - An access takes a slot that no request wants, or the next slot after
       64 cycles, and costs the sender one cycle.
     - test=control: six array accesses and a program write under full load
       cost the sender one cycle each, each access granted 64 to 68 cycles
       after its handshake
   * - R7
     - A core reset with 12 requests buffered and 4 credits at the sender
       discarded the buffer. No credit came back and the link stayed dead.
     - serious
     - After a core reset the unit returns all 16 credits one a cycle, and
       the same reset clears the sender's count.
     - test=core_reset: a core reset with 12 requests buffered and 4
       credits at the sender, then exactly 16 credits and traffic
   * - R8
     - An array read accepted at A0 was discarded by a core reset at C5, and
       the control port owed a response that never came.
     - serious
     - A command that needs the core ends with SLVERR when the core is
       reset.
     - test=core_reset: a core reset in each cycle of an array read from
       its address handshake to its answer must end it with SLVERR, unless
       the answer left the core first. A clear cut by a core reset is
       answered SLVERR
   * - R9
     - Array read R1 was in flight when the control port was reset. Read R2,
       accepted just after, received R1's data with OKAY.
     - serious
     - Core-side logic that the control reset does not clear owns the
       access and its own copy of the arguments, and the port takes no
       command until the core is idle.
     - test=axi_reset: a control reset at every second cycle of an array
       read with traffic at full rate, then an array read as the first
       access after the reset, which must return the entry that its cleared
       address names
   * - R10
     - A clear writing index *k* at C101 + *k* raced transaction T, granted
       at C100, for the write port of array 6. T's committed write was lost
       in one array and kept in others.
     - serious
     - The clear starts only when no transaction is in flight (see S4).
     - test=clear: a clear under full traffic on 24 indices, then every
       entry of every array read back against the reference model
   * - R11
     - A program with one array in two enabled slots, or an array beyond
       the parameter, gave a tied-off condition and a partial commit.
     - moderate
     - Such a program is refused with SLVERR when written, and the entry is
       left unchanged.
     - test=arrays: programs naming array 20 or 31, or one array in two
       enabled slots, are answered SLVERR and the entry keeps its program.
       The same fields in disabled slots are accepted
   * - R12
     - The 32-entry compare, the 32-way OR, the oldest pick, the 16:1
       program-number select and the macro address setup summed to 774 ps
       with margins, against a period of 740.7 ps.
     - serious
     - A registered blocked bit per buffer entry, set as the request enters
       the buffer and cleared on release, leaves about 640 ps with margins.
     - Placed timing of the top at SS (Floorplan run 2, ideal clocks,
       macro figures estimates): the grant path into the program-table
       address misses by 3.2 ps. Timing after clock tree synthesis and
       routing is not run yet
   * - R13
     - Banks 0 and 2 stood 52 um apart across the top's central spine,
       against the 12 um limit on channels between partitions.
     - serious
     - The top's logic moved to a band along the north edge, with the banks
       in two rows and 12 um channels between them.
     - The floorplan check script on the placed top of Floorplan run 2
       passes: no channel between partitions is wider than 12 um
   * - R14
     - Upright program-table macros left about 920 horizontal tracks over a
       71 um run for 559 to 815 unbuffered wires.
     - moderate
     - The macros were turned so that both read ports faced the slot
       decoder, with a lane of free rows beside them for the request bus.
       Turned, their M4 pins had no access for the router, so they now
       stand upright at the band's two ends with their pin edges facing
       each other, and the lanes below them carry the request and result
       buses. This later placement has had no review of its own.
     - Top clock tree and routing, run 1: global routing of the band ends
       with no gcell over capacity; the top's detailed route does not
       close, with its violations at bank 2's north-east corner, not in
       the band
   * - R15
     - The macros alone give 1.73 W/mm\ :sup:`2`, which scaled from a
       measured ASAP7 grid takes about 1.4% of a 2% top share before any
       clock power.
     - moderate
     - The limit is shared as 0.75% in the bank and 2.25% in the top, with
       the top's M8 and M9 pitch and feed points set from the chip's bumps.
     - Static IR drop of both levels, not run yet
   * - R16
     - 2 x 145 + 12 + 8 is 310 um, not the 312 um drawn, and the
       utilization counted the reserved area.
     - minor
     - Sizes derived in the specification with fixed bank origins, and
       utilization taken over the core less the reserved area.
     - The floorplan check script on the placed bank of Floorplan run 2
       passes at 61.9% utilization so defined
   * - S1
     - An array write on index *k* took the forced slot after 64 cycles
       while request Q on *k* waited unblocked. Q was granted in the next
       cycle with *k* locked, read the old value, and its commit overwrote
       the control write.
     - serious
     - A control grant sets the blocked bit of every waiting request with
       its index, and its release clears them by the usual rule.
     - test=control, case S1: under full load, an array write takes the
       forced slot while a request with its index waits. The request must
       be granted no earlier than the write's E11 and read the written
       value, and the case must occur at least once in 12 tries
   * - S2
     - An asynchronously asserted ``rst_n`` reached bank 0's logic one cycle
       before bank 3's, so a commit landed in bank 3's arrays and not in
       bank 0's.
     - serious
     - The assertion of ``rst_n`` now passes as data through the two flops
       of ``salu_reset_sync``, which have no asynchronous clear, before the
       equal-depth reset pipeline branches, so it reaches every bank at one
       edge.
     - test=core_reset: a core reset reaching the core at every edge from
       E3 to E15 of a transaction that writes one array in each bank, with
       ``test_mode`` at 0 and at 1. The four writes must land exactly when
       the result was sent. RTL simulation cannot show the metastable case.
       test=four_state checks that no control output is unknown after
       either reset
   * - S3
     - A reset of one domain alone cleared its copy of a command toggle while
       the other copy kept its value. The unequal toggles looked like a new
       command, and the core ran a false control access.
     - serious
     - While either domain is in reset the receiving copy follows the
       incoming toggle without acting, and commands start only when both
       domains are out of reset.
     - test=axi_reset: a core reset alone and a control reset alone, each
       after an odd number of commands, start no command and change no
       entry. test=core_reset: a command in the first control cycle after
       ``rst_n`` rises is refused with SLVERR and has no effect
   * - S4
     - Grants resumed when the last clear slot was issued, before the last
       clear writes had landed. A request on index 511 read the old value
       and its commit then overwrote the clear.
     - serious
     - Grants are held from the clear command until the last clear write has
       landed at its E10. The first grant after a clear falls at the last
       slot's E12 at the earliest.
     - test=clear, case S4: requests on indices 509 to 511 that wait through
       a clear must read 0
   * - S5
     - The unit returned its initial credits while the match logic was
       still in reset, so the sender's count missed them and the link stayed
       dead.
     - serious
     - The first credit is delayed by ``CREDIT_START_DELAY`` (64) cycles. The
       sender must leave reset within 32 cycles of the release of
       ``rst_n``, and ``rst_n`` must stay low for at least 8 cycles.
     - Every run at start-up, and test=core_reset after each reset: the
       first credit 64 to 72 cycles after ``rst_n`` rises, then one a cycle
       to 16, none while the core is in reset, and exactly 16 at the sender
       when idle. test=core_reset also releases the sender's credit counter
       with ``rst_n`` and 32 cycles later, and each time checks exactly 16
       credits and then full-rate traffic
   * - R17
     - The request blamed the failures of layouts Z6 to Z8 on paths from the
       program table to the issue registers, which failed only in Z4 (hold
       margin 16 ps). Z6 failed on detoured routes between the band and the
       channel, Z7 on slews into bank 3's channel, Z8 on chains of repair
       buffers at bank 0's pins.
     - serious
     - The request states these causes, and the capture registers are fixed
       at the pins before placement instead of being moved after it.
     - Run record Release 1.1 closure: the same top flow on two bank builds,
       with router violations, sign-off slack and port budgets for each.
       Release 1.1's flow closed on one (bank A); the flow with the slew
       ECO closes on bank A and bank C (run record Closure on a second bank
       build, layouts A11 and C2)
   * - R18
     - A register stage before issue takes read data to 8 cycles of 8, and
       a stage for banks 2 and 3 alone misaligns the predicate and the
       commit by position.
     - serious
     - A pipeline change is the last resort, for all banks at once, with the
       stage constants moved together. Release 1.1 makes none.
     - test=latency on the RTL and the gate-level latency run on the routed
       netlist of every bank: 7 and 10 cycles
   * - R19
     - Slice positions were given in the unit's frame. The data slices run
       over x 28 to 146 um of the bank's own frame, so the same bit of banks
       0 and 1 lies 68 to 300 um apart.
     - moderate
     - Distances are taken from the pin table and the origins.
     - Bequia-SALU floorplan and placement, section Capture registers at
       the pins
   * - R20
     - The return select is already split per bank, so splitting it gains
       nothing; bank 3 must stay R0 to keep its reserved area on the
       keep-out.
     - moderate
     - The capture registers stand at the pins, the select stays in the
       band, and no bank is turned.
     - ``make port-budgets`` in all four placements, and
       ``layout-port-budgets`` in CI
   * - R21
     - The CI step was named ``port-budgets``, which reads the whole
       sign-off runs that CI does not make.
     - minor
     - ``layout-port-budgets`` joins CI.
     - CI_STEPS in the Makefile
