Top scan enable and bank outputs, run 3
=======================================

The third routing run of the top closes the electrical item that layout R
of Top grid, crossing and ECO stage, run 2, left open: the slew of the
scan-enable tree at SS. It starts from R (commit d1d5d86) on the bank of
Bank clock tree and routing, run 3, whose whole sign-off run says SIGNOFF
PASS again on this machine. All layouts here ran on 8 threads from an
empty build folder; the bank and everything before the top's placement
were the same in each. Sign-off between layouts was its electrical and
slack checks alone (``signoff run signoff/salu.toml --only
electrical,slack``), which is no sign-off.

Layout T: upper levels by bisection
-----------------------------------

R's 50 pins over the limit were inputs of the tree's second level, driven
by two third-level buffers whose nets each spanned half the die (158 x 316
um), up to 0.87 ns at SS. T kept the common script's first level (600
buffers, at most 24 loads each) and built the levels above it again by
recursive bisection at the median of the longer side: clusters of at most
8 first-level buffers within 80 um (half-perimeter), one buffer for each
pair of parts above them, and repeaters every 80 um to the port (none were
needed). 267 buffers stood above the first level. Not committed.

Sign-off's electrical check found 38 pins over at SS, none of them in the
upper levels: the worst bank 2's ``scan_en`` at 0.4481 ns (its limit
0.3101 ns) and capture flops of ``u_return_path.g_capture[2]`` at 0.453 ns,
all on one first-level net; and ``rtn_value[83]`` of each bank and the
buffer it drives at 0.337 to 0.339 ns. Slack: setup +11.5 ps at SS, hold
+2.0 ps at FF.

The first-level net held bank 2's pin and 23 flops at x 133 to 142 um, y
117 to 120 um, in the fenced region of the channel above bank 2, but its
buffer stood at (160.2, 242.5), in the band. It had been located at its
loads' centre, inside the channel's exclusive region without being a
member of its group, and legalization moved it to the nearest free row.

Layout U: buffers join the fenced group of their loads
------------------------------------------------------

U added to T: a buffer whose loads all stand in one fenced group joins that
group and is marked as the floorplan marks the group's members, so that the
repeater rules of ``flow/top/region_members.tcl`` leave it there (75
first-level and 20 upper buffers). Buffers outside a group are never
located over a bank, a macro, a fenced region or a blockage. Not committed.

The electrical check still found pins over at SS, all on one first-level
net besides the four bank outputs: the clock gates' ``SE`` of
``u_slot_decoder.g_bank[2].u_issue_gate`` (0.380 ns) and
``u_return_path.g_capture[2].u_capture_gate`` (0.377 ns) and five
``issue_op`` flops (up to 0.355 ns). Slack: setup +12.9 ps, hold +5.1 ps.
That net's buffer stood at (156.6, 242.8) in the band and drove flops there
and flops and clock gates in the channel at y 123 to 127 um, from x 65 to
141 um. The common script sorts each vertical strip by y and cuts it into
groups of 24, and in a strip that crosses bank 0 the flops next in order
after the channel's stand in the band, 115 um away.

Layout V: the whole tree by bisection, fenced loads apart
---------------------------------------------------------

V takes the common script's whole tree out and builds it again by
bisection (``flow/top/scan_enable_tree.tcl``): first-level parts of at
most 24 loads within 40 um, then U's clusters, pairs and repeaters. Loads
in a fenced group are partitioned apart from all others, and the pins of
banks 2 and 3, which lie on the channel above them, count as in that
channel's group. 640 first-level buffers, 159 above them, 158 of all these
in a channel's group. Commit 65aac60.

The electrical check found only ``rtn_value[83]`` of each bank, at 0.337 to
0.339 ns, and the buffer that each drives. Slack: setup +12.4 ps, hold
+6.5 ps. The flow's final report read 0.00 ps of setup WNS.

Each bank output's timing view starts its transition table at the wire
inside the bank, 30.9 fF for ``rtn_value[83]``, where it switches in 265 ps
at SS. The pin had a BUFx2 on it after placement and none after the clock
tree's repair; the repair after global routing hung a BUFx12f (2.2 fF) on
it, on paths with 250 ps of setup slack. A timer session on V's SS
extraction, with the buffer's cell replaced, read 0.339 ns at the pin with
BUFx12f, 0.324 with BUFx6f, 0.322 with BUFx4f and 0.316 with BUFx2, the
setup slack staying over 250 ps.

Layout W: buffers on slow bank outputs made the smallest
--------------------------------------------------------

W adds a hook after global routing (``flow/top/global_route.tcl``, with a
stamp of its own): a buffer on a bank output whose transition exceeds 300
ps (``BANK_OUTPUT_SLEW``) in the flow's estimate is swapped for a BUFx2 of
its Vt, and the changed nets are routed again. It swapped the four
BUFx12f, read at 338.5 to 340.2 ps. Commit 3dac7d8.

The flow's final report: setup WNS 0.00 ps (worst slack +8.48 ps), max
slew slack +3.27 ps. Global routing ended with 177 gcell edges over
capacity; detailed routing with 0 violations, and the ECO stage's check
found none. The electrical check passed all its items, and slack: setup
+19.3 ps at SS, hold +6.5 ps at FF.

Whole sign-off run on W
-----------------------

``signoff run signoff/salu.toml -j 12 --record`` (signoff 1.6d) on W, at
commit 629670b (W's layout, with ``signoff/pending`` empty), 22 December
2026, from the build folder that W's flow had filled; the bank's whole run
just before it, on the same machine, said SIGNOFF PASS with the figures of
its recorded run. The run wrote its figures to ``runs/signoff.csv``.
Excerpts of its output and report:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
         slew/func/SS 0 pins over; worst u_bank3/rtn_value[83] 0.3163 ns (at most 0.32)
   PASS  slack        36 of 36 items passed
         setup/func/SS 0.019324 ns, u_bank0/rtn_value[99] to u_return_path.g_capture[0].captured[99]$_DFF_P_/D
         hold/func/FF 0.006538 ns, u_request_buffer.g_entry[11].stored_operand[64]$_DFF_P_/QN
                      to u_request_buffer.g_entry[9].stored_operand[64]$_DFF_P_/SI
   PASS  clocks       16 of 16 items passed
         port_skew/func/SS/clk 0.0080202 ns (at most 0.037035); slew/func/TT 29.381 ps (at most 60)
   PASS  routing      6 of 6 items passed: 0 violations, 0 shorts
   PASS  ir           2 of 2 items passed
         drop/VDD 2.0586 % (at most 2.25), 14.4 mV at u_bank1
         drop/VSS 1.9786 % (at most 2.25), 13.8 mV at u_bank0
   PASS  drc          3 of 3 items passed (258 rules), 1540 s
   PASS  lvs          7 of 7 items passed
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=36251 die_area_um2=99856 core_area_um2=59869 cell_area_um2=11422
            wire_length_um=1.1397e+06 power_mw=888.11 period_ns=0.7407
            setup_slack_ns=0.019324 hold_slack_ns=0.006538
   SIGNOFF PASS salu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top is signed off. Its tightest slew is the bank output that W's hook
mended, 4 ps inside the limit at SS; its hold margin at FF is 6.5 ps, on a
scan shift path inside the request buffer.

Trials X and Y: capture registers at the banks' pins
----------------------------------------------------

The port budget check (``make port-budgets``, the project's own) fails on
W: the top's part of the return paths of all four banks is over the 35%
of the period that the bank's constraints leave it (bank 0 474.9 ps at
``rtn_value[114]``, bank 2 426.5, bank 3 307.5, bank 1 288.5, against
259.2 ps; 123, 6, 34 and 12 outputs over), and bank 0's input
``iss_immediate[121]`` is over its 40% (307.5 of 296.3 ps). A flat timer
session on W's sign-off extraction showed why: bank 2's ``rtn_value[53]``
leaves its pin at x 25 um, and its capture register stood at x 135 um in
the channel, behind a BUFx10, two slew buffers and a chain of five
rebuffer cells; bank 0's ``rtn_value[114]`` leaves at x 30 um, and its
capture register stood at (174, 279) um in the band, behind eight buffers.
The banks' pins spread over x 6 to 123 um of their north edges, and the
capture registers of banks 0 and 1 spread over the band up to 50 um north
of them, those of banks 2 and 3 over most of their channel's width.

Both trials moved registers to their bank pins after global placement, in
rows just outside the bank's north edge at the mean x of their pins, ahead
of the scan-enable tree, and left legalization and the repairs to place
them (a hook before the scan-enable tree; not committed).

- X moved every register on one bank's pins, 1,012 a bank (325 capture
  registers and 687 that drive the bank's inputs), into 12 rows. Global
  routing ended with 4,257 gcell edges over capacity (177 in W), and
  detailed routing stopped with 662 violations and unrouted nets.
- Y moved only the 325 capture registers a bank, into 24 rows. Global
  routing ended with 351 edges over capacity, but the setup slack after
  global routing and its repairs was -81.8 ps (TNS -456 ps), the worst
  path from ``u_control_core`` to the control port's read data, far from
  the moved registers; the run was stopped there.

Neither was taken further in this run: the budget stays a listed miss on
W. The cure seems to need the bank's pins and the top's capture registers
planned together (pins in groups at the ends where the return select
lies, or a fence for the capture registers of each bank), which changes
the bank and its sign-off.
