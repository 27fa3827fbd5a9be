Bequia-SALU design review
=========================

The plan of Bequia-SALU was checked against the requirements by working
concrete cases through it: area and pin counts against the floorplan, timing
budgets across the partition boundary and the corners, the clock and power
plans, and the design's own hazards. Every row below is a fault shown with a
failing case. Rows R1 to R16 come from the first review of the plan, and
rows S1 to S5 from a second review of the plan as fixed. Each fix is part of
Bequia-SALU specification. Tests are named by their testbench run, and the
other checks by the run that measures them.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With the whole array pipeline gated on "selected", an aborted
       transaction T1 on array 5 stayed in the pending-write line while T2
       to T4 passed the array, then met T4's commit. Array 5 wrote T1's
       aborted value, and a follower read it.
     - serious
     - The line's valid bits shift every cycle and are never gated. Each data
       stage is gated on its own incoming valid.
     - test=r1_gating, checked entry by entry
   * - R2
     - An extra top stage before the predicate moved the commit to E10 while
       the hardened bank still presented values at E9, so T1's commit wrote
       T2's aborted value.
     - moderate
     - The stage offsets are ``salu_pkg`` constants used by both levels.
       Spending the reserve cycle means hardening the bank again.
     - the package constants in both levels, test=latency
   * - R3
     - A netlist whose commit path was one stage longer wrote at E11 and
       still passed the port-level testbench.
     - moderate
     - The result register follows the predicate by one edge, so the ports
       bound the read latency. Both latencies are measured by instance name.
     - gate-level latency run on the routed netlists
   * - R4
     - At ``ARRAYS_PER_BANK`` = 2 a program naming array 12 read an undriven
       condition. At 5 a four-bit array field could not name arrays 16 to 19.
     - moderate
     - Four banks always, 4 x ``ARRAYS_PER_BANK`` arrays, a five-bit array
       field, and a program naming a missing array refused when written.
     - test=arrays
   * - R5
     - A command level set on an ``axi_clk`` edge was seen at two ``clk``
       edges, so a program write took two grant slots and wrote twice.
     - minor
     - Commands and answers cross the clock boundary as toggles.
     - test=control
   * - R6
     - At full load each control access added a stolen grant slot to a
       backlog that never drained, and after about 11 accesses the sender
       stalled.
     - minor
     - An access takes a slot that no request wants, or the next slot after
       64 cycles, and costs the sender one cycle.
     - test=control
   * - R7
     - A core reset with 12 requests buffered and 4 credits at the sender
       discarded the buffer. No credit came back and the link stayed dead.
     - serious
     - After a core reset the unit returns all 16 credits one a cycle, and
       the same reset clears the sender's count.
     - test=core_reset, 12 requests buffered, exactly 16 credits counted,
       then traffic
   * - R8
     - An array read accepted at A0 was discarded by a core reset at C5, and
       the control port owed a response that never came.
     - serious
     - A command that needs the core ends with SLVERR when the core is
       reset.
     - test=core_reset, core reset in each cycle of a control access
   * - R9
     - Array read R1 was in flight when the control port was reset. Read R2,
       accepted just after, received R1's data with OKAY.
     - serious
     - Core-side logic that the control reset does not clear owns the
       access and its own copy of the arguments, and the port takes no
       command until the core is idle.
     - test=axi_reset, access in the first control cycle after the reset
   * - R10
     - A clear writing index *k* at C101 + *k* raced transaction T, granted
       at C100, for the write port of array 6. T's committed write was lost
       in one array and kept in others.
     - serious
     - The clear starts only when no transaction is in flight (see S4).
     - test=clear, every entry read back against the model
   * - R11
     - A program with one array in two enabled slots, or an array beyond
       the parameter, gave a tied-off condition and a partial commit.
     - moderate
     - Such a program is refused with SLVERR when written, and the entry is
       left unchanged.
     - test=arrays
   * - R12
     - The 32-entry compare, the 32-way OR, the oldest pick, the 16:1
       program-number select and the macro address setup summed to 774 ps
       with margins, against a period of 740.7 ps.
     - serious
     - A registered blocked bit per buffer entry, set as the request enters
       the buffer and cleared on release, leaves about 640 ps with margins.
     - placed timing of the grant path at SS
   * - R13
     - Banks 0 and 2 stood 52 um apart across the top's central spine,
       against the 12 um limit on channels between partitions.
     - serious
     - The top's logic moved to a band along the north edge, with the banks
       in two rows and 12 um channels between them.
     - floorplan check script, every gap between partitions
   * - R14
     - Upright program-table macros left about 920 horizontal tracks over a
       71 um run for 559 to 815 unbuffered wires.
     - moderate
     - The macros are turned so that both read ports face the slot decoder,
       and a lane of free rows beside them carries the request bus.
     - global routing congestion of the top's band
   * - R15
     - The macros alone give 1.73 W/mm\ :sup:`2`, which scaled from a
       measured ASAP7 grid takes about 1.4% of a 2% top share before any
       clock power.
     - moderate
     - The limit is shared as 0.75% in the bank and 2.25% in the top, with
       the top's M8 and M9 pitch and feed points set from the chip's bumps.
     - static IR-drop analysis of both levels
   * - R16
     - 2 x 145 + 12 + 8 is 310 um, not the 312 um drawn, and the
       utilization counted the reserved area.
     - minor
     - New first-cut sizes with fixed bank origins, and utilization taken
       over the core less the reserved area.
     - floorplan check script
   * - S1
     - An array write on index *k* took the forced slot after 64 cycles
       while request Q on *k* waited unblocked. Q was granted in the next
       cycle with *k* locked, read the old value, and its commit overwrote
       the control write.
     - serious
     - A control grant sets the blocked bit of every waiting request with
       its index, and its release clears them by the usual rule.
     - test=control, control accesses under load
   * - S2
     - An asynchronously asserted ``rst_n`` reached bank 0's logic one cycle
       before bank 3's, so a commit landed in bank 3's arrays and not in
       bank 0's.
     - serious
     - ``rst_n`` passes as data through two flops without asynchronous
       clear before the equal-depth reset pipeline branches, so assertion
       reaches every bank at one edge.
     - test=core_reset with reset asserted at every phase relative to a
       commit, checking that the writes of all four banks agree. RTL
       simulation cannot show the metastable case, which the design removes
       by construction.
   * - S3
     - A reset of one domain alone cleared its copy of a command toggle while
       the other copy kept its value. The unequal toggles looked like a new
       command, and the core ran a false control access.
     - serious
     - While either domain is in reset the receiving copy follows the
       incoming toggle without acting, and commands start only when both
       domains are out of reset.
     - test=axi_reset and test=core_reset, each with an access in the first
       cycle after the reset
   * - S4
     - Grants resumed when the last clear slot was issued, before the last
       clear writes had landed. A request on index 511 read the old value
       and its commit then overwrote the clear.
     - serious
     - Grants are held from the clear command until the last clear write has
       landed at its E10.
     - test=clear, clear under full traffic
   * - S5
     - The unit returned its initial credits while the match logic was
       still in reset, so the sender's count missed them and the link stayed
       dead.
     - serious
     - The first credit is delayed by ``CREDIT_START_DELAY`` (64) cycles. The
       sender must leave reset within 32 cycles of the release of
       ``rst_n``, and ``rst_n`` must stay low for at least 8 cycles.
     - test=core_reset, exactly 16 credits after each reset
