Hand-off views against flat timing
==================================

The hand-off set (``make handoff``) was first assembled on layout W, with
the flow of commit 629670b, from both levels' whole sign-off runs, the flat
timing and port budget outputs of that commit and the top's routed
database. The bank's own files in the build had by then been remade on a
later commit, so for this run its DEF and netlist were those of W's bank
sign-off run, its GDS the bank cell of the top's GDS, and its views were
written again from W's DEF on sign-off's parasitics. The closure run will
make the set again from the flow's own files. The whole set took about a
minute and holds 56 files besides ``SHA256SUMS``.

The unit's view against flat timing
-----------------------------------

The unit's slow view was placed alone in a wrapper with the unit's ports and
timed with ``constraints/salu_func.sdc``, and the same port paths were
timed flat, on the top and its four banks with their SS parasitics. For
each port bit the script takes the latest and earliest arrival at an output
and the latest and earliest arrival that an input's paths allow, all from
the clock edge at the unit's clock port, so the port delays of the
constraints cancel out. Margin is how far the view is on the safe side of
flat timing. Every one of the 707 timed port bits has figures on both
sides, and 86 (scan ports, ``scan_en``, ``test_mode`` and the two low
address bits of each AXI address) have a path on neither.

.. list-table:: Worst bit of each group, ps
   :header-rows: 1

   * - Ports
     - Bits
     - Setup margin
     - Hold margin
   * - ``req_operand``
     - 256
     - -0.1
     - -7.5
   * - ``req_index``, ``req_program``, ``req_tag``, ``req_valid``
     - 48
     - -0.1
     - -4.8
   * - ``res_value``, ``res_tag``, ``res_valid``, ``res_commit``
     - 290
     - 0.4
     - -0.2
   * - ``req_credit``
     - 1
     - 0.6
     - 0.3
   * - ``s_axi_*`` inputs and outputs
     - 110
     - -0.6
     - -0.8
   * - ``rst_n``, ``axi_rst_n``
     - 2
     - -139.6
     - not timed

The largest difference on a data port is 8.3 ps, at ``req_operand[158]``
(view requirement 780.1 ps against 788.4 ps flat, and 159.5 ps against
167.0 ps for hold). The view lumps the long request wires into a pin
capacitance, so its hold figure there is up to 7.5 ps optimistic. The reset
inputs are bounded by ``set_max_delay -ignore_clock_latency``, which the
view's arcs cannot express, since they include the clock tree. Their
requirement in the view is 139 ps later than flat (``rst_n`` 453.6 ps
against 314.7 ps), so the chip must time the resets from its own
constraints.

A first comparison took the view's arcs as already derated and set the
view's derate to 1.0. Outputs then came out 23 to 29 ps early for setup
and late for hold against flat timing, which is the unit's 5%. The views
carry no derate, and with the constraints' own derate on the view both
sides agree within 1.3 ps on every output.

Slack was not compared. The constraints count port delays from the mean
clock arrival at the registers, and a view has no registers, so there the
delays count from the clock port. ``res_value[0]`` shows -187.2 ps of
setup slack with the view and +90.0 ps flat, the same arrival of about
575 ps seen against two references.

Fast views
----------

The first assembly stopped at the bank's fast view::

   PASS  salu_bank slow view: 15 cell libraries of SS
   PASS  salu_bank typical view: 15 cell libraries of TT
   FAIL  salu_bank fast view: 16 cell libraries read, not 15 of FF alone

At FF the kit has two releases of the RVT simple cells, and the view
session read both, so the later one (250407) gave the delays, while the flow
and sign-off read 211120. The session now reads the first release of each
group, and it stops if its constraints still set a driving cell. W's top
was built on the old fast view of the bank, so the closure run checks it
anew.

Partition budgets
-----------------

The bank's own share was timed on the bank alone, on its sign-off netlist
and SS parasitics. It is the time used inside from an input port to its
capture, or from the clock to an output port, against the clock at the
mean arrival, and it may reach the period less the setup uncertainty and
the budget. The top's share is the worst of the four placements in
``make port-budgets``, which runs in functional mode only.

.. list-table:: Functional mode, SS, ps
   :header-rows: 1

   * - Ports
     - Budget
     - Bank's use (limit)
     - Top's use, worst placement
   * - ``iss_*``
     - 296.3
     - 345.3 (422.4)
     - 307.5, ``u_bank0/iss_immediate[121]``
   * - ``cmt_commit``
     - 296.3
     - 165.2 (422.4)
     - 146.5, ``u_bank0``
   * - ``rst_n``
     - 296.3
     - 169.6 (422.4)
     - 218.0, ``u_bank1``
   * - ``rtn_*``
     - 259.2
     - 365.2 (459.5)
     - 474.9, ``u_bank0/rtn_value[114]``

The bank keeps inside its share on every group, so the two misses are
the top's, as the port budget check already reports. In shift mode every
port has 3,000 ps, and the bank's largest use is 495.3 ps (``rst_n``,
which test mode takes straight to the logic); the top's use in shift is
not measured.

Failures on bad input
---------------------

With the bank's TT parasitics moved away, the target stops before it copies
anything::

   FAIL  hand-off input: cannot read 'build/signoff/salu_bank/parasitics/TT.spef'
   hand-off inputs: FAIL, 1 missing

The GDS step, given the bank's GDS of the later commit beside W's top,
fails since the bank merged into the top differs from it::

   PASS  bank layout: 245 cells, 475251 instances in salu_bank
   FAIL  the bank in 'build/salu/final.gds' differs from 'build/salu_bank/final_6da4b43.gds' in 41 cells, first ['AND2x4_ASAP7_75t_L', 'AND2x6_ASAP7_75t_L', 'AND3x2_ASAP7_75t_L', 'AND4x2_ASAP7_75t_L'], so the top was made on another bank layout
   hand-off GDS: FAIL

The comparison fails on a flat table without ``res_value[7]`` (1 only in
the view) and on one where ``req_tag[3]`` has no setup figure (missing on
one side).

Weaknesses
----------

- In the top's GDS, 247 cells under the bank draw some of their shapes
  twice, exactly on each other, once from the kit and once from the bank's
  GDS. The check compares distinct shapes, so it passes them.
- The memory macros' cells are empty in both GDS files.
- The bank's views rest on the flow's parasitics, not on sign-off's.
- The ``_timed`` constraints are written at SS, where the reference
  register for the mean arrival is chosen. They gave the same worst slack
  as the mode files at every level and mode (top in functional mode +26.85
  ps setup and +11.09 ps hold alone, bank +31.51 ps and +31.12 ps).
- The view comparison is made at SS in functional mode only.

Release 1.0
-----------

``make handoff`` in the release clone (commit 6021d8c, after the release
run) assembled the set again from that run's layouts, views, extraction,
flat timing and port budgets: 56 files, listed with their SHA-256 in
``build/handoff/SHA256SUMS``, whose own check passed. The views were
written one corner a session, each log naming the 15 cell libraries of its
corner alone. The unit's slow view against flat timing at SS, functional
mode, from ``timing/view_against_flat.rst`` of the set (margin: how far the
view is on the safe side; negative is optimistic):

.. code-block:: text

   ports          direction  bits  setup margin  hold margin  largest difference
   req_operand    input      256   -0.4          -6.9         7.9
   req_tag        input       32   -0.4          -4.2         4.2
   res_value      output     256   +0.9          -0.6         1.5
   s_axi_wstrb    input        4   +0.8          -2.5         2.9
   rst_n          input        1   -278.8        -            278.8
   axi_rst_n      input        1   -155.8        -            155.8

On data ports the view and flat timing agree within 7.9 ps; the view is
up to 6.9 ps optimistic for hold at the request inputs, which a chip
should allow for. The reset inputs differ by their clock latency, as on W,
since their bound ignores it and the view's arcs include it.
