ECO 2 on the top
================

The control port carried out an access that the port had taken but whose
handshake never happened. With the master reset with the port between the
edge that takes a write and the next one, the valids are 0 at that edge,
yet state ``WRITE_ACCEPT`` wrote the RW registers or toggled the command to
the core, and ``READ_ACCEPT`` raised ``s_axi_rvalid``. The control reset
reaches the port's registers only at edge 3 of its assertion in functional
mode, so the command then reached the core, which accepted it: a write of 2
to ``ARRAY_CMD`` wrote the staged value, ``CLEAR`` cleared every array and
``PROG_WRITE`` wrote the staging word. Releases 1.0 to 1.3 carry the fault.
This record covers the repair as a functional ECO on release 1.3's routed
top. Every layout ran on 8 threads from release 1.3's top and banks as
``make`` builds them.

The change
----------

The two accept states act only when the valids are still 1, that is, at the
handshake, and otherwise return to idle with no effect
(``eco/eco2_rtl.patch``). ``write_now``, which enables the RW registers and
the staging words' clock gates, includes the write's two valids. The other
control reset and command timings stay as they are. The patch applies to
the RTL after ECO 1's (``eco/eco2.mk``); the banks are unchanged.

``test=axi_reset`` gains the failing sequence (``eco/eco2_tb.patch``): the
port takes an access, the master is reset with it before the next edge,
and the reset is held for 20 cycles. It runs for a write of 2 to
``ARRAY_CMD`` at array 6, index 0x142, and for ``PROG_WRITE``, each with the
unit idle and at full load, and for ``CLEAR``, a read of ``ID`` and a write
to ``ARRAY_WDATA_LO`` at full load. Neither response may rise, requests read
the entries or run the program entry 10 cycles after the release and once
the core is idle, and at full load the grant predictor must see no control
grant. On release 1.3's control port the run fails with::

    ERROR cycle 7172: write of 2 to ARRAY_CMD cut before its handshake: array 6 index 322 holds
      1f5e4feea5520da1 10 cycles after the release, expected 0000000000000000

``make eco2-bench-fault``, ``eco2-bench-fault-write`` (the repaired port
with the write's handshake test forced true) and ``eco2-bench-fault-read``
(the read accept state without its test, which fails with ``read of ID cut
before its handshake was answered: bvalid 0 and rvalid 1``) each expect
their line. Seeds 2 to 7 give the same verdicts. ``CLEAR`` runs at full
load only: with the unit idle, a clear that acted gives 20 result errors
before the case's own line and stops the run at its error limit. With
``test_mode`` set the port is already in reset at the handshake edge, so
the case runs in functional mode only.

Layouts
-------

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - Run
     - Change
     - Result
   * - E1
     - ECO 1's scan connection script on the top's netlist
     - stopped: the top's four reset synchronizer flops are off the
       chains and have no scan enable
   * - E2
     - a copy of the script that leaves registers off the chains as
       synthesized (``flow/eco/scan_connect.py``); ECO 1's netlist update
       and repair scripts in level-neutral copies
     - 14,028 registers take the routed scan connections; clean on
       OpenROAD's extraction after the netlist update, with no repair
       round; kept

E2's netlist update (``tools/README.rst`` has the log lines) found 1 of
60,000 register, block and output-port inputs with another signal and
brought 5 gates of the patched netlist in, moving 89 gate inputs; 2 cells
went and 9 came. The new ``write_now`` reaches about 100 register enables
and the 16 staging words' clock gates, so its driver and one other were
placed among their loads and its net split into three buffer groups. These
5 gates are the patch's size at synthesis, from which the ECO
configuration's goals are set by ECO 1's rules. On OpenROAD's extraction
the layout read::

    [INFO FLW-0970] setup 37.8 ps, hold 8.1 ps, 0 slew and 0 load misses

against the repair rounds' aims of 10 ps setup and 0 ps hold
(``flow/eco/eco2.mk``), so no round ran and no hold buffer was added. The
hold aim is below the flow's margin of 10 ps, so that a round would not pad
paths that the ECO did not change, as ECO 1's rounds did in the bank.
Sign-off's worst hold at FF stayed at release 1.3's +10.1 ps.

The crossing entry
------------------

The same release narrows the top's crossing entry of scheme ``other`` from
``rst_n`` in functional mode, which had no destinations and so took any
crossing from the port. On release 1.3's top the crossings report listed
18 crossings under it, all behind the core synchronizer's test-mode bypass:
``u_reset_control.core_stage[0]``, ``bank_stage[0]`` to ``[3]``, and in
the control port ``state``, ``taken_in_reset``, ``s_axi_bvalid``,
``s_axi_bresp``, the four command registers and ``s_axi_rdata[2:0]``. The
entry now names exactly these. The crossings check then passed on
release 1.3's top (6 of 6 items). On the ECO 2 top it takes 19, since
the new accept logic also brings ``state[1]`` behind the gate, which the
entry's name ``state`` covers as a bus. With ``taken_in_reset`` left out of a
scratch copy of the configuration, the check failed on that crossing::

    fail unlisted/func: 1 crossings with no [[crossing]] entry: rst_n (asynchronous) to
      u_control_port.taken_in_reset (clk)

Figures
-------

Sign-off's whole run of the ECO 2 top before the release run, against
release 1.3's top (run record Release 1.3). The release run repeated it
(run record Release 1.4).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.3
     - ECO 2
   * - setup at SS, func
     - +38.1 ps
     - +38.1 ps
   * - hold at FF, func
     - +10.1 ps
     - +10.1 ps
   * - cells in the final netlist
     - 52,068
     - 52,078
   * - cells added, removed, resized, moved
     - (layout unchanged)
     - 12, 2, 0, 0
   * - nets rerouted
     - 0
     - 31
   * - router violations, DRC
     - 0, 0
     - 0, 0
   * - IR drop
     - 2.06%
     - 2.06%
   * - crossings (checked, under the ``rst_n`` entry)
     - 20, 18
     - 21, 19

The frozen check passed 12 items: ports, pins, pin order, outline, clock
tree and placement with the two removed cells under except, and the wires
and vias of V7 to V9. Equivalence with the patched top's synthesis passed,
and so did the bench, gate-level simulation, coverage and mutants. That run
said SIGNOFF FAIL on its record check alone, since it was not recorded; the
release run records its figures. The own checks on that layout all passed,
the new gate-level runs among them: ``test=axi_reset`` on the routed top
with four ECO 1 banks passed in 21 s, and on release 1.3's routed top it
failed at the write of 2 to ``ARRAY_CMD``, as in RTL.

Not done: no repair round was needed, so the ECO's repair script ran only
its check on this layout, and its repair steps have run on the bank alone
(ECO 1).
