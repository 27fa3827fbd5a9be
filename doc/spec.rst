Bequia-SALU specification
=========================

Bequia-SALU is the atomic stateful register unit of one match-action stage.
Each cycle it can take one request from the stage's match logic, lock the
request's index, read up to four register arrays at that index, evaluate a
condition and two candidate updates in each selected array, and combine the
conditions into one predicate. Then all selected arrays are written, or none
is, and one result leaves for the next stage. The unit runs at 1.35 GHz in
ASAP7. It is built as a top level, ``salu``, that holds four copies
(``u_bank0`` to ``u_bank3``) of one hardened partition, ``salu_bank``, placed
with no parameter override. Ports, widths and registers are listed in
Bequia-SALU interface.

Operation
---------

A request carries a 9-bit index, a 6-bit program number, four 64-bit
operands and a 32-bit tag. It waits in the request buffer until the scheduler
grants it. At the grant its index enters the lock table and its program
number addresses the program table. The program word names up to four arrays
and the operations to apply in each. The top sends the index, the operands
and each selected array's decoded operation to the banks that hold those
arrays. Each selected array reads the entry at the index, evaluates the
condition, computes the new value for both outcomes and returns its condition
bit and a result value. The top looks the four condition bits up in the
program's truth table and broadcasts commit or abort to the banks. On commit
the selected arrays write their new values. The lock is released in the cycle
the write would land, on commit and abort alike. The result carries one value
for each program slot, the tag and the commit flag.

The unit always has four banks and therefore 4 x ``ARRAYS_PER_BANK`` arrays.
``ARRAYS_PER_BANK`` is 5, so the unit has 20 arrays, numbered 0 to 19. The
value was set from trial synthesis of the bank, which gave 18,438 cells at 4
arrays and 22,637 at 5 against a planned 58,000 (run record Sizing run:
ARRAYS_PER_BANK). No value in the accepted range of 2 to 5 reaches the
planned size, and 5 comes nearest. Array *a* is local array *a* mod
``ARRAYS_PER_BANK`` of bank *a* / ``ARRAYS_PER_BANK`` (integer division).
Bank 0 is north-west, 1 north-east, 2 south-west and 3 south-east. An array
holds 512 entries of 64 bits in four two-port 128 x 64 register-file macros.
Index bits 8:7 select the macro and bits 6:0 address it, and the write mask
is tied to all ones. A bank therefore holds 20 register-file macros, and the
unit holds 82 macros in all, the 80 of the banks and the two program-table
macros of the top.

With distinct indices and no control traffic the unit grants one transaction
every cycle.

Pipeline
--------

Edges are counted from E0, the ``clk`` edge at which a transaction is granted.
The offsets are constants of ``salu_pkg``, used by both levels.

.. list-table::
   :header-rows: 1
   :widths: 8 30 10 52

   * - Edge
     - Constant
     - Level
     - Register loaded
   * - E0
     -
     - top
     - grant and lock insert, program-table address sampled by the macro
   * - E1
     - ``STAGE_PROGRAM`` = 1
     - top
     - program word, operands, index and tag, credit pulse
   * - E2
     - ``STAGE_DECODE`` = 2
     - top
     - slot decode into each bank's issue registers
   * - E3
     - ``STAGE_BANK_ISSUE`` = 3
     - bank
     - issue input registers
   * - E4
     - ``STAGE_READ_ADDRESS`` = 4
     - bank
     - read address sampled by the register-file macros
   * - E5
     - ``STAGE_READ_DATA`` = 5
     - bank
     - read data after the select among the array's four macros
   * - E6
     - ``STAGE_BANK_RETURN`` = 6
     - bank
     - condition, both updates, chosen new value and the return output
       registers
   * - E7
     - ``STAGE_RETURN_CAPTURE`` = 7
     - top
     - return capture at each bank's pin edge (predicate stage input)
   * - E8
     - ``STAGE_PREDICATE`` = 8
     - top
     - predicate, one commit register per bank, return select stage 1
   * - E9
     - ``STAGE_COMMIT`` = 9, ``STAGE_RESULT`` = 9
     - bank, top
     - bank commit input register, return select stage 2 and result
       registers
   * - E10
     - ``STAGE_WRITE`` = 10, ``STAGE_RELEASE`` = 10
     - bank, top
     - write lands in every selected array, lock entry released

``READ_LATENCY_BOUND`` (8) and ``WRITE_LATENCY_BOUND`` (16) are the
specification's latency limits, and ``PENDING_DEPTH`` (4) is the length of
each array's pending-write line.

An array keeps the index and new value of each transaction issued to it in a
pending-write line of four positions, E6 to E9. The line advances one
position at every edge, whether or not the transaction selects the array,
and the position of an unselected array holds an invalid entry. Its valid
bits are never clock gated, because a held valid bit would keep an aborted
entry in the line until a later transaction's commit wrote it.

Each bank loads its commit input register at E9, the edge at which the
transaction's entry reaches the line's last position, and the captured
commit applies to the entry at that position. The commit thus meets its
transaction by position, and no identifier crosses the partition boundary.
No stage may be added to the commit path or to the line alone. At E10 the
bank writes local array *j* when the E9 position holds a valid entry for *j*
and the captured commit is 1.

Register-file macros
~~~~~~~~~~~~~~~~~~~~

Each array holds its entries in four ``fakeregfile_128x64`` macros, each
behind a ``salu_regfile`` wrapper. Macro *m* of an array holds the indices
whose bits 8:7 equal *m*, at the address given by bits 6:0. The wrapper
connects the macro's pins as follows.

.. list-table:: Register-file macro pins
   :header-rows: 1
   :widths: 22 78

   * - Pin
     - Connection
   * - ``rclk``, ``wclk``
     - both ``clk``, so that both ports take their inputs at the rising edge
   * - ``ren_in``
     - 1 at the E4 of a transaction that selects the array and whose index
       bits 8:7 name the macro, and 0 at every other edge
   * - ``raddr_in``
     - index bits 6:0 from the bank's issue registers
   * - ``wen_in``
     - 1 at the E10 of a committed transaction that selects the array and
       whose index bits 8:7 name the macro, and 0 at every other edge
   * - ``waddr_in``, ``wdata_in``
     - index bits 6:0 and new value from the last position of the
       pending-write line
   * - ``wmask_in``
     - all ones

An array therefore reads and writes at most one of its macros at an edge.
No macro reads and writes one entry at one edge, and the register file does
not define the result of such a read. A follower on an index is granted at
E11 of the transaction before it at the earliest and reads at E15, five
edges after the write (Lock table and scheduler), and a control array
access takes the lock in the same way. A clear starts only when no
transaction is in flight, writes each index once on consecutive slots, and
admits the next grant at its last slot's E12 at the earliest.

Transactions
------------

A program has four slots, *k* = 0 to 3. An enabled slot names an array, a
condition operation, an update for a true condition, an update for a false
one, two operand selects, whether the result is the new or the stored value,
and a 64-bit immediate. An operand select of 0 to 3 picks request operand 0
to 3, and 4 to 7 picks the slot's immediate.

For each enabled slot *k*, S is the stored entry of the slot's array at the
request's index, A and B are the selected operands, c\ :sub:`k` is the
condition and new\ :sub:`k` is the update chosen by c\ :sub:`k`. A disabled
slot has c\ :sub:`k` = 0. All values are 64 bits wide.

.. list-table:: Condition operations (``cond_op``)
   :header-rows: 1
   :widths: 10 20 70

   * - Code
     - Name
     - True when
   * - 0
     - ``TRUE``
     - always
   * - 1
     - ``FALSE``
     - never
   * - 2
     - ``EQ``
     - S = A
   * - 3
     - ``NE``
     - S /= A
   * - 4
     - ``LTU``
     - S < A, unsigned
   * - 5
     - ``GEU``
     - S >= A, unsigned
   * - 6
     - ``LTS``
     - S < A, two's complement
   * - 7
     - ``GES``
     - S >= A, two's complement
   * - 8
     - ``MASK_EQ``
     - (S and B) = A
   * - 9
     - ``IN_RANGE``
     - A <= S and S < B, unsigned
   * - 10 to 15
     -
     - never

.. list-table:: Update operations (``true_op``, ``false_op``)
   :header-rows: 1
   :widths: 10 20 70

   * - Code
     - Name
     - New value
   * - 0
     - ``KEEP``
     - S
   * - 1
     - ``SET_A``
     - A
   * - 2
     - ``SET_B``
     - B
   * - 3
     - ``ADD``
     - S + A modulo 2\ :sup:`64`
   * - 4
     - ``SUB``
     - S - A modulo 2\ :sup:`64`
   * - 5
     - ``AND``
     - S and A
   * - 6
     - ``OR``
     - S or A
   * - 7
     - ``XOR``
     - S xor A
   * - 8
     - ``MIN``
     - the smaller of S and A, unsigned
   * - 9
     - ``MAX``
     - the larger of S and A, unsigned
   * - 10
     - ``ADD_AB``
     - A + B modulo 2\ :sup:`64`
   * - 11
     - ``CLEAR``
     - 0
   * - 12
     - ``ADD_SAT``
     - S + A, unsigned, saturated at 2\ :sup:`64` - 1
   * - 13
     - ``SUB_SAT``
     - S - A, unsigned, saturated at 0 (ECO 1 on release 1.2)
   * - 14 and 15
     -
     - S

``SUB_SAT`` gives 0 whenever S < A. Up to release 1.2 code 13 was
unassigned and kept S, and ECO 1 on release 1.2 assigns it. A program
written with code 13 before the change therefore now gets the saturating
subtract. Codes 14 and 15 still keep S. The top passes the codes to the
banks unchanged, so the change lies in the bank's update unit alone.

The predicate is bit 8c\ :sub:`3` + 4c\ :sub:`2` + 2c\ :sub:`1` +
c\ :sub:`0` of the 16-bit truth table in slot 0, which is used whether or not
slot 0 is enabled. A program whose only enabled slot is slot 0 and that
commits when the condition holds has the truth table 0xAAAA, and 0xFFFF
commits always. If the predicate is 1 the transaction commits and each
enabled slot's array is written with new\ :sub:`k` at the index. If it is 0
the transaction aborts and nothing is written.

.. list-table:: Result of one transaction
   :header-rows: 1
   :widths: 25 75

   * - Field
     - Value
   * - result slot *k*, enabled slot
     - new\ :sub:`k` if ``result_new`` is 1, else S, on commit and abort alike
   * - result slot *k*, disabled slot
     - 0
   * - tag
     - the request's tag
   * - commit flag
     - the predicate

Note that an aborted transaction with ``result_new`` set returns the value it
would have written. Results leave for one cycle each, in grant order, with no
back-pressure. Every accepted request gives exactly one result unless a core
reset discards it. A program with no enabled slot writes nothing and returns
zeros with the commit flag equal to truth-table bit 0.

Program format
--------------

The program table holds 64 words of 512 bits in two 64 x 256 single-port
macros. Slot *k* occupies word bits 128\ *k* + 127 to 128\ *k*. Macro 0 holds
slots 0 and 1 (bits 255:0) and macro 1 holds slots 2 and 3. Both macros are
read by each grant and written together by a program write. The field
positions below are within a slot (``slot_t`` in ``salu_pkg``). Bits 24:6
have the layout of ``array_op_t``, which is what a bank receives.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Bits
     - Field
     - Content
   * - 0
     - ``enable``
     - slot in use
   * - 5:1
     - ``array``
     - array number, 0 to 4 x ``ARRAYS_PER_BANK`` - 1 (0 to 19)
   * - 9:6
     - ``cond_op``
     - condition operation
   * - 13:10
     - ``true_op``
     - update when the condition is true
   * - 17:14
     - ``false_op``
     - update when the condition is false
   * - 20:18
     - ``select_a``
     - operand A, 0 to 3 an operand, 4 to 7 the immediate
   * - 23:21
     - ``select_b``
     - operand B, coded the same way
   * - 24
     - ``result_new``
     - result is the new value (1) or the stored value (0)
   * - 31:25
     - reserved
     - ignored
   * - 47:32
     - ``truth_table``
     - predicate truth table, used in slot 0 only
   * - 63:48
     - reserved
     - ignored
   * - 127:64
     - ``immediate``
     - the slot's immediate

A program is refused when it is written if an enabled slot names an array at
or above 4 x ``ARRAYS_PER_BANK``, or if two enabled slots name the same
array. The entry is then left unchanged. Reserved bits and the fields of
disabled slots are never checked. The program table and the arrays are not
initialized, so their contents are undefined after power-up. Every program
entry that a request names must be written, and the arrays must be cleared
or written, before traffic starts.

Request buffer and credits
--------------------------

The request buffer has 16 entries, one per credit. An entry holds the
request's 303 bits (9 + 6 + 256 + 32) and a registered blocked bit. The
request link's inputs are registered at the west edge. A request whose
``req_valid`` cycle ends at edge *t* is registered at *t*, enters the buffer
at *t* + 1 and can be granted from *t* + 2 on. Each request spends one of the
sender's credits. A request that arrives while the core logic is in reset is
dropped. A request sent without a credit is outside the protocol. The unit
drops it only when every buffer entry is in use, and otherwise serves it like
any other. An entry granted at the edge at which the request would enter
counts as in use.

``req_credit`` carries exactly one credit in each cycle in which it is 1,
never two, so credits that fall due in one cycle leave in consecutive
cycles. They are returned through a count of credits owed. A grant adds one
credit, and the end of the start-up delay adds 16. At every ``clk`` edge
``req_credit`` is loaded with 1 if credits are owed, if a request was granted
at the previous edge or if the start-up delay ends, and the count then loses
the credit sent. ``req_credit`` is therefore 1 after the E1 of every granted
request. When no credit is owed at a grant, that pulse is the request's own
credit and comes 8 cycles before its result. When credits are owed, the run of
pulses in progress lasts one cycle longer instead. While a request is granted
every cycle the count stays where it stands, and it falls by one in each cycle
without a grant.

A core reset empties the buffer and the count, and the same reset clears the
sender's count. ``CREDIT_START_DELAY`` (64) cycles after the reset input of
the core logic rises, the unit adds all 16 credits to the count, so
``req_credit`` is 1 on at least 16 consecutive cycles. Counting the first
``clk`` edge that samples ``rst_n`` high as edge 1 (see Resets), the first
pulse is driven at edge 68 and sampled by the sender at edge 69. The delay
covers match logic that leaves reset later than the unit. The sender's credit
count must be cleared while ``rst_n`` is low and must leave reset within 32
``clk`` cycles of ``rst_n`` rising, 32 cycles before the earliest first pulse
allowed in Bequia-SALU interface, section Request link. Grants do not wait for
the start-up pulses to end, so requests sent on the first credits lengthen the
run.

Lock table and scheduler
------------------------

The lock table has 32 entries. A transaction holds its index from E0 to E10
and releases it at the E10 edge. Every entry is held for exactly ten edges,
so entries are released in the order in which they were inserted, and with
one grant a cycle at most 11 entries are in use. Array accesses from the
control port take a lock entry in the same way.

A lock entry must not be released before its transaction's write has landed
in every bank. Both fall at E10 because both levels take ``STAGE_WRITE`` and
``STAGE_RELEASE`` from ``salu_pkg``, and an offset changed in one level alone
breaks the rule. A follower on the same index can be granted at E11 at the
earliest and reads at E15, five edges after the write, so no bypass is
needed and no array entry is read and written at one edge. The register
file's result for a read and a write of one address at one edge is not
relied upon.

The blocked bit of a buffer entry follows these rules.

* When a request enters the buffer, its bit is set if the index is in the
  lock table, if a request already waiting in the buffer has the index,
  blocked or not, or if a request or a control access with the index is
  granted at that edge. A lock entry released at that same edge does not
  count.
* When an entry of the lock table is released, the blocked bit of the oldest
  waiting request with that index is cleared. Younger requests with the index
  stay blocked.
* When a control access is granted, the blocked bit of every waiting request
  with its index is set, including a request that was unblocked and passed
  over because the access's wait limit had expired. The release of that
  access clears them by the rule above.

In every cycle a blocked request has its index in the lock table or an older
waiting request with the same index. A request blocked with neither would
never be cleared.

Each cycle the scheduler grants at most one transaction, the oldest
unblocked request by arrival order, or a control transaction under the rule
in Control port. The grant reads only registered blocked bits, so the lock
check and insert take one cycle. Requests with one index are granted in
arrival order. A request with another index may overtake a blocked older
request, so results follow grant order, not arrival order.

Control port
------------

The control port is an AXI4-Lite slave on ``axi_clk`` that serves one access
at a time. Its registers, responses and handshakes are in Bequia-SALU
interface, section Register map. Three registers hold commands that need the
core (``PROG_WRITE``, ``ARRAY_CMD`` and ``CLEAR``). A command's write response
is given when it has finished.

The core accepts a command at the first ``clk`` edge after the write's
handshake, unless the control reset has reached it by then. It takes its own
copy of the command's arguments then. A program write copies the staging word
and ``PROG_INDEX``, and an array access copies ``ARRAY_ADDR``,
``ARRAY_WDATA`` and the read or write code. The command is carried out from
that copy, so a control reset that clears ``PROG_STAGE`` and ``ARRAY_ADDR``
cannot change a command that the core still owns.

Commands cross from ``axi_clk`` to ``clk`` as a toggle and answers cross back
as a toggle, so each command acts once. While either domain is in reset, the
receiving copy of each toggle follows the incoming toggle without
acting. The answer copy on the ``axi_clk`` side follows the incoming toggle
at every ``axi_clk`` edge, and a change is taken as an answer only while a
command is awaited. Commands therefore start only when both domains are out
of reset, and a reset of one domain produces neither a false command nor a
stale answer.

Grant slots
~~~~~~~~~~~

A program write and an array access each need one grant slot. The control
transaction is granted in a cycle in which no request is unblocked, and an
array access only when its index is not locked. A control transaction can be
granted from the second ``clk`` edge after the core accepts it. Once it has
waited ``CONTROL_WAIT_LIMIT`` (64) ``clk`` cycles, it is granted at the 65th
``clk`` edge after the core accepted it, or at the first later edge at which
its index is not locked, and no request is granted at that edge. A program
write has no index. For an array access, an index is still locked at the edge
at which its lock entry is released, so a release and a control grant never
fall on one edge for one index. At full load each access costs the sender one
grant cycle.

Program write
~~~~~~~~~~~~~

A write to ``PROG_WRITE`` makes the core check its copy of the 512-bit staging
word one cycle after it accepts the command. If the program passes, the core
writes it to the copied entry ``PROG_INDEX`` of both macros in one cycle. That
cycle is the command's grant slot, so transactions granted before it read the
old entry and those granted after it read the new one. A refused program is
answered with SLVERR.

Array access
~~~~~~~~~~~~

A write of 1 or 2 to ``ARRAY_CMD`` reads or writes the entry of
``ARRAY_ADDR``. The access is a transaction with a fixed internal program.
Slot 0 is enabled on the named array with condition ``TRUE``, update ``KEEP``
for a read or ``SET_A`` from the immediate for a write, the immediate equal to
the copy of ``ARRAY_WDATA``, ``result_new`` 0 and a truth table of all ones.
The access takes the lock like a request and sets the blocked bits of waiting
requests with its index. A read's value is captured into ``ARRAY_RDATA`` at
its E9, and the response is given then. A write's response is given when the
write lands at its E10. Array accesses send nothing on the result link and are
not counted.

Clear
~~~~~

A write to ``CLEAR`` sets every entry of every array to 0. A request can
still be granted at the edge at which the core accepts the command, and none
is granted after it until the clear ends. The first clear slot is granted at
the later of the second edge after acceptance and the twelfth edge after the
last grant of a request or an array access. The core issues 512 clear slots
on consecutive cycles from that edge, for indices 0 to 511, each with all
arrays enabled, condition ``TRUE``, update ``CLEAR`` and commit. Clear slots
take no lock entry and block no request, so requests that arrive meanwhile
wait in the buffer unblocked. No request may be granted before the last clear
write has landed at its slot's E10. The core answers at the last clear slot's
E11, and the first grant after the clear can fall at that slot's E12. Credits
of the waiting requests return only after they are granted, and credits still
owed when the clear starts are returned as usual.

Counters
~~~~~~~~

Four 32-bit counters count transactions of the request link only. Results
sent, commits and aborts are counted at E9 as the result register is loaded,
so the first equals the sum of the other two at each edge, modulo
2\ :sup:`32`. Lock waits count requests whose blocked bit is set when they
enter the buffer, each one edge after it enters. The counters wrap, are
cleared by a core reset only and are read directly, because the two clocks
are synchronous.

Colliding accesses
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - two requests with one index
     - granted in arrival order, the follower reads the leader's committed
       value
   * - requests with different indices on one array
     - independent, the lock keeps a read and a write of one entry apart
   * - one array in two enabled slots of a program
     - the program write is refused with SLVERR and the entry is unchanged
   * - program write during traffic
     - transactions granted before its slot use the old entry, those after it
       the new one
   * - array access and requests with its index
     - order free, each atomic, no update lost
   * - array access and a waiting unblocked request with its index
     - the request is blocked at the access's grant and granted after its
       release
   * - clear during traffic
     - each request wholly before or wholly after the clear, in grant order,
       and the clear lands whole in every array
   * - core reset during traffic
     - see Resets, each transaction is whole
   * - control reset during traffic
     - traffic is unaffected

The clear falls at one point of the grant order between the acceptance of the
``CLEAR`` write and its response. Every result before that point reflects
the arrays before the clear, and every result after it reflects cleared
arrays.

Resets
------

``rst_n`` resets the core (``clk``) and ``axi_rst_n`` the control port
(``axi_clk``). Both are active low and asserted asynchronously at the ports.
Each passes through a ``salu_reset_sync`` of two flops without asynchronous
clear, so assertion and release both reach the logic on a clock edge. The
synchronized core reset then reaches the four banks and the top's logic
through ``RESET_PIPELINE_DEPTH`` (2) register stages of equal depth. The first
stage is in the top and drives each bank's ``rst_n`` pin, and the second is in
the bank, or in the top for its own logic. The top and all four banks
therefore enter and leave reset at the same edge, and a commit lands in all
selected arrays or in none. Counting the first ``clk`` edge that samples
``rst_n`` high as edge 1, the reset input of the core logic rises at edge 4
and its registers leave their reset state at edge 5. Assertion takes as long.
Counting the first edge that samples ``rst_n`` low as edge 1, the synchronizer
output falls at edge 2 and the core logic's registers take their reset state
at edge 5. All logic uses synchronous reset. ``rst_n`` must be held low for at
least 8 ``clk`` cycles and ``axi_rst_n`` for at least 8 ``axi_clk`` cycles.

.. list-table:: State across a reset of one domain
   :header-rows: 1
   :widths: 34 33 33

   * - State
     - Core reset
     - Control reset
   * - arrays and program table
     - kept
     - kept
   * - request buffer, lock table, transactions in flight
     - emptied, discarded without result
     - unaffected
   * - sender's credits
     - cleared, 16 returned again
     - unaffected
   * - counters, ``ARRAY_RDATA``
     - cleared
     - kept
   * - ``PROG_INDEX``, ``PROG_STAGE``, ``ARRAY_ADDR``, ``ARRAY_WDATA``
     - kept
     - cleared
   * - command in flight
     - ends with SLVERR
     - finished by the core, no response

.. list-table:: Ports while the logic behind them is in reset
   :header-rows: 1
   :widths: 25 75

   * - Port
     - Behaviour
   * - request link
     - ``req_credit`` is 0 and requests are dropped
   * - result link
     - ``res_valid`` is 0
   * - control port, core in reset
     - ``STATUS`` bit 2 reads 1, commands are refused with SLVERR and no
       effect, other registers answer OKAY
   * - control port, control logic in reset
     - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``,
       ``s_axi_bvalid`` and ``s_axi_rvalid`` are 0
   * - bank ports
     - ``iss_enable`` and ``cmt_commit`` are 0, ``rtn_value`` and
       ``rtn_cond`` are ignored by the top

Core reset alone
~~~~~~~~~~~~~~~~

Let X be the edge at which the core logic's registers take their reset
state (edge 5 of the assertion above). Every transaction whose E9 is X or
later is discarded with no result and no write. A transaction whose E9 came
before X has sent its result and, on commit, writes all its selected arrays
at E10, also when E10 is X. The bank's macro write enable is therefore not
gated by the core reset. The arrays hold exactly the commits whose results
were sent. The sender and the unit restart the credits as described in
Request buffer and credits.

A command in flight at a core reset ends with SLVERR. A program write or an
array write cut in this way has taken effect whole or not at all. A clear
cut in this way has cleared indices 0 to *n* in every array, for some *n*
(possibly none), and left the others unchanged.

``STATUS`` bit 2 is set at the second ``clk`` edge after ``rst_n`` falls,
from the synchronizer output, and stays 1 until the reset input of the core
logic rises (edge 4 above). A command is refused with SLVERR, without
effect, if bit 2 was 1 at the edge at which its write was taken or at the
edge of its handshake. A command written in the first control cycle after
``rst_n`` rises is therefore refused, and software reads ``STATUS`` until
bit 2 is 0 before its first command.

The testbench run ``test=core_reset`` tests this reset alone, with
``axi_rst_n`` high throughout. In mid-traffic it asserts ``rst_n`` four
times while a request is offered in every cycle on 64 indices, sweeps the
reset over every edge from E3 to E15 of a transaction that commits to one
array in each bank, and cuts a clear and every cycle of an array read.
After each reset it checks the results, the array contents, the counters
and the sender's 16 credits. The first accesses after the reset ends are
these:

* a request sampled at each of the four edges after ``rst_n`` rises, while
  the core logic is still in reset, is dropped,
* a request sent in the first cycle that the first credit allows is served,
  and so is one on every credit after it,
* an ``ARRAY_CMD`` write in the first control cycle after ``rst_n`` rises is
  refused with SLVERR and writes nothing.

Control reset alone
~~~~~~~~~~~~~~~~~~~

Traffic runs on, and the counters keep counting. A command that the core has
accepted is finished by the core from its own copy of the arguments, and its
answer is absorbed by the toggle rule in Control port. Once out of reset, the
control port accepts no command until the core is idle. Outside a core reset
``STATUS`` bit 0 shows this. During one, the write is held until the core
logic's registers take their reset state, and is then refused. While it
waits, the port holds ``s_axi_awready`` and ``s_axi_wready`` at 0 for the
command write and serves no other access, so no stale answer is delivered. An
AXI transfer in progress when ``axi_rst_n`` is asserted is lost, and the
master must be reset with it. A command write whose handshake has not
happened when ``axi_rst_n`` is asserted has no effect. Counting as in Resets,
with ``axi_clk`` edges, the control port's registers take their reset state
at edge 3 of an assertion of ``axi_rst_n`` and leave it at edge 3 of a
release.

The testbench run ``test=axi_reset`` tests this reset alone, with ``rst_n``
high throughout. In mid-traffic it asserts ``axi_rst_n`` at every second
cycle of an array read while a request is offered in every cycle, and at
least 14 results must leave in the 16 ``clk`` cycles after each assertion.
It also cuts a clear, which the core must finish while the port holds the
next command off. The first accesses after the reset ends are these:

* a read of ``ID`` raised in the first control cycle that AXI4-Lite allows
  after ``axi_rst_n`` rises completes its handshake at the third
  ``axi_clk`` edge that samples it and is answered with the ``ID`` value,
* after each reset of the sweep, an ``ARRAY_CMD`` read as the first access
  reads array 0 at index 0, because the reset cleared ``ARRAY_ADDR``, and a
  register read as the first access returns the cleared register.

The run also measures both edges of a control reset at the port, in
functional and in test mode. A read response held with ``s_axi_rready`` at 0
must fall at the edge at which the port's registers take their reset state.
A read of ``ID`` raised together with the release must be taken at the edge
at which they leave it. That read comes one control cycle sooner than
AXI4-Lite allows a master, because the port shows nothing of the release
until it takes an access.

Last, the run resets the master with the port in functional mode after the
port has taken an access and before the edge that would complete its
handshake, so the valids are 0 at that edge. This is done for a write of 2
to ``ARRAY_CMD`` (array 6, index 0x142) and for ``PROG_WRITE``, each once
with the unit idle and once at full load, and for ``CLEAR``, a read of
``ID`` and a write to ``ARRAY_WDATA_LO`` at full load. Neither
``s_axi_bvalid`` nor ``s_axi_rvalid`` may rise for the access until 10
cycles after the release. Requests read the entries or run the program
entry 10 cycles after the release and again once the core is idle, and must
find them unchanged. At full load no grant slot may go to the control port.

Resets in test mode
~~~~~~~~~~~~~~~~~~~

``test_mode`` acts on the two reset synchronizers and on nothing else. With
``test_mode`` at 1 each ``salu_reset_sync`` passes its reset port straight to
its output, and its two flops are bypassed. The stages of the reset pipeline
are never bypassed, in the top or in a bank, and a bank does not read its
``test_mode`` pin. The top and all four banks therefore enter and leave reset
at one edge in either mode. Each reset reaches its logic two edges of its own
clock sooner than with ``test_mode`` at 0. Counting as in Resets, the core
logic's registers take their reset state at edge 3 of an assertion and leave
it at edge 3 of a release, and the first start-up credit is driven at edge
66. The control port's registers take and leave their reset state at edge 1.
The core sees ``axi_rst_n`` at once, so a command is lost if ``axi_rst_n``
falls between its handshake and the next ``clk`` edge.

Test mode serves scan. With ``test_mode`` at 1 and ``scan_en`` at 0, as in a
capture cycle, the unit works as in functional mode apart from the reset
timing above, and traffic gives the same results. No flop resynchronizes a
reset port in test mode, and the ports' paths through the bypass are timed
in shift mode alone, so the tester changes ``rst_n`` and ``axi_rst_n`` only
with the clocks stopped.

``test=core_reset`` checks that the first start-up credit comes exactly two
cycles sooner with ``test_mode`` set, and repeats its sweep of a core reset
over E3 to E15 of a commit to all four banks with ``test_mode`` set. A bank
that took its reset one edge before the top would clear its commit register
at the E9 of a transaction whose result the top still sends, and the
read-back that follows each reset would show the missing write.
``test=axi_reset`` checks that the first read after a control reset is taken
one ``axi_clk`` edge sooner with ``test_mode`` set, and that the held
response and the read raised with the release (Control reset alone) meet
edge 1 exactly. A bypass that took the synchronizer's first flop in place of
the port would pass the first check and fail the second at edge 2, and
``make bench-faults`` builds such a copy of the RTL and expects the run to
fail. No port can show a bank that leaves a core reset early, because it
would load only the idle values that the top's reset holds on its issue and
commit pins.

Clocks
------

``clk`` has a period of 740.7 ps (1.35 GHz). ``axi_clk`` has a period of
1481.4 ps (675 MHz). It is divided by two outside the unit from the source of
``clk`` and rises with every other rising edge of ``clk``. Both run at 10 ns
in scan shift. The two clocks are timed as synchronous clocks. Paths between
them are timed from the launching edge to the next capturing edge, so the
command and answer toggles and the counter reads need no synchronizer. The
reset synchronizers and the reset pipeline are described in Resets. The path
from each reset port to the first flop of its synchronizer is not timed,
because the port is asserted and released asynchronously.

The core clock tree is rooted at the center of the top's band and runs a
trunk down the north-south channel. Each bank's clock pin is at its
north-west corner, and the top's registers at each bank's edge are balanced
to the bank's internal insertion delay. Every macro input needs about 50 ps
of hold, so the macro clock pins are taken off the tree before clock tree
synthesis and hung on the register tree afterwards, early enough that few
hold buffers are needed.

Clock gating and scan
---------------------

Clock gates are ASAP7 integrated clock gates behind ``salu_clock_gate``, with
the test enable on ``scan_en``. They gate the array data stages, the
request buffer entries and the staging registers. Each data stage of a
pending-write line, and of the top's return select, is gated on its own
incoming valid. No gate acts on "array selected" or on the line's valid bits
(see Pipeline).

Scan is full in both levels. ASAP7 scan flops, which have only an inverted
output and no asynchronous reset, are swapped in after the floorplan, and the
chains are stitched by location after global placement. A chain stays within
one clock domain and holds at most 2,000 flops. Each bank has
``SCAN_CHAINS_BANK`` (8) chains, which reach top-level scan ports directly,
and the top has ``SCAN_CHAINS_TOP`` (8) chains of its own, the last of them
for ``axi_clk``. The top's scan ports therefore number ``SCAN_CHAINS`` = 4 x 8
+ 8 = 40 in each direction. The reset synchronizer flops stay off the chains
(see Resets in test mode). In RTL each ``scan_out`` is tied to 0, and
the chains exist only in the layout. Scan shift runs at 100 MHz with
``scan_en`` and ``test_mode`` at 1.

Floorplan
---------

The top outline is square. The four banks stand in two rows with 12 um
channels between them, and the top's own logic is a band along the north
edge, so no gap between partitions is wider than 12 um. Requests enter the
band's west end, results leave its east end, and the control port, clocks,
resets and test pins enter its north edge. Banks 0 and 1 face the band. The
issue, return and commit registers of banks 2 and 3 stand in the channel
between the rows at those banks' pin edges, and the top reaches them on M7
over banks 0 and 1 and through the north-south channel.

Each bank is drawn with its pin edge on its north side and its clock, commit
and condition pins at its north-west corner. Banks 1 and 3 are placed R0 and
banks 0 and 2 MY, so all pin edges face north and all such corners face
the vertical center line.

The bank is 148 x 112.86 um. Its width is that of the first cut, which was 148
x 124 um for 16 register files. Its height is set from the placed area that
the first placement at ``ARRAYS_PER_BANK`` = 5 gave on that outline (row
floorplan-1 of the run table), 9,288 um\ :sup:`2` of macros, cells and taps.
At 62% utilization this needs 9,288 / 0.62 = 14,981 um\ :sup:`2` of core, and
the reserved area for the monitor adds 34 x 34 = 1,156 um\ :sup:`2`, for
16,137 um\ :sup:`2`. The core lies 1.08 um inside the outline on every side,
so it is 148 - 2 x 1.08 = 145.84 um wide and needs 16,137 / 145.84 = 110.65 um
of height. Rounded up to 410 rows of 0.27 um this is 110.70 um, and with the
margins the bank is 110.70 + 2 x 1.08 = 112.86 um tall. Bank utilization is
the area of cells, taps and macros over the core less the reserved area,
measured after placement by the project's floorplan check. The placed bank of
Floorplan run 2 uses 9,279 of the 14,988 um\ :sup:`2` so defined, 61.9%. The
outline is set again from the placed area at RTL freeze, and the details are
in Bequia-SALU floorplan and placement.

Across the die, two banks, one channel and a 4 um margin on each side give 2
x 148 + 12 + 2 x 4 = 316 um. Up the die, the 4 um margin at the south edge,
two banks and one channel reach 4 + 2 x 112.86 + 12 = 241.72 um. The outline
stays 316 x 316 um, and the band takes the remaining 316 - 241.72 = 74.28
um.

The two program-table macros (33.25 x 46.8 um) stand upright at the two
ends of the band, flush with the core's north edge. The west one is mirrored
(MY) and the east one is placed R0, so that their pin edges face each other
across the slot decoder. The 23.6 um below each macro (y 241.72 to 265.32)
form a lane, the west one for the request bus and its buffers and
the east one for the result bus. Between the macros the band holds the
top's registers and buses.

.. list-table:: Partition positions (um, lower-left origin)
   :header-rows: 1
   :widths: 20 20 15 45

   * - Item
     - Origin
     - Placement
     - Extent
   * - bank 2
     - (4, 4)
     - MY
     - x 4 to 152, y 4 to 116.86
   * - bank 3
     - (164, 4)
     - R0
     - x 164 to 312, y 4 to 116.86
   * - bank 0
     - (4, 128.86)
     - MY
     - x 4 to 152, y 128.86 to 241.72
   * - bank 1
     - (164, 128.86)
     - R0
     - x 164 to 312, y 128.86 to 241.72
   * - band
     - (0, 241.72)
     -
     - x 0 to 316, y 241.72 to 316

The channels are x 152 to 164 and y 116.86 to 128.86. In the layout each
bank is moved toward the vertical center line by less than one M5 track, so
that its pins lie on the top's tracks, which leaves the north-south channel
11.928 um wide.

The pipe's thermal and process monitor needs a 30 x 30 um keep-out centered at
70% of the width and 25% of the height, 0.7 x 316 = 221.2 um and 0.25 x 316 =
79 um. It spans x 206.2 to 236.2 and y 64 to 94, inside bank 3, and it holds
no cells and no M1 to M7 routing. In bank 3's own frame it spans x 42.2 to
72.2 and y 60 to 90. Moving bank 3 clear of it in a square outline would grow
the die by more than half. Instead each bank reserves the keep-out with 2 um
around it, x 40.2 to 74.2 and y 58 to 92 in its own frame, as a placement and
M1 to M6 routing blockage, and the top adds an M7 blockage over the keep-out.
The three copies that cover no monitor cost 3 x 1,156 = 3,468 um\ :sup:`2`,
3.5% of the 99,856 um\ :sup:`2` die.

In a bank, the register files stand along the south edge in pairs of
columns that face each other across a pin channel, so every channel between
macros is either a pin channel or absent. Banks route on M1 to M6. The top
routes on M1 to M7, and its signals cross the banks only on M7. M8 and M9
carry power.

Timing budgets
--------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Budget
     - Figure
   * - corners
     - setup at SS, 0.63 V, 100 C, hold at SS and FF
   * - uncertainty
     - setup 22 ps, hold 8 ps
   * - derating
     - 5% OCV, 10% more on the typical-only macro models
   * - request link, ``req_*`` inputs and ``req_credit``
     - 300 ps outside the unit, against ``clk``
   * - result link, ``res_*`` outputs
     - 330 ps outside the unit, against ``clk``
   * - control port, ``s_axi_*``
     - 740 ps input and output delay, against ``axi_clk``
   * - scan ports
     - 30% of the 10 ns shift period, 3 ns
   * - bank inputs ``iss_*``, ``cmt_commit``
     - 40% of the period outside the bank, 296.3 ps, in all four placements
   * - bank outputs ``rtn_*``
     - 35% of the period outside the bank, 259.2 ps, in all four placements
   * - grant cycle
     - blocked bit, oldest pick, program-number select and macro address
       setup within 740.7 ps at SS
   * - cells, bank
     - 22,637 synthesized cells at ``ARRAYS_PER_BANK`` = 5 (Sizing run:
       ARRAYS_PER_BANK)
   * - cells, top
     - about 37,000 synthesized cells, about 14,000 of them registers, from
       trial synthesis of ``salu`` with the banks as black boxes
   * - cells, unit
     - about 128,000 synthesized cells, four banks and the top
   * - macros
     - 20 register-file macros a bank, 82 macros in the unit

``req_credit`` takes the request link's 300 ps because the same abutting
match logic receives it. Timing is closed flat across both levels with
extracted parasitics. The macro Liberty views are typical only, so figures
that rest on them are estimates.

Latency and throughput
----------------------

Read data from each bank reaches the predicate stage at E7, 7 cycles after
the grant, inside the bound of 8. A committed write lands at E10, 10 cycles
after the grant, inside the bound of 16. Neither bound can grow, because the
lock table's depth and the stage's packet budget rest on them. The spare
read cycle is a reserve. Spending it moves the stage constants, the
pending-write depth and the commit edge together, so the bank must be
hardened again.

At the ports a credit pulse marks the grant (E1) while no credit is owed (see
Request buffer and credits), the result follows the predicate by one edge
(E9), and a same-index follower shows the write. The testbench bounds both
latencies for each bank this way. The gate-level run on the routed netlists
measures them to the cycle by instance name, from the lock insert to the
predicate-stage capture and to each bank's macro write enable.

The unit sustains one transaction a cycle while indices differ and no
control traffic runs. Each control access costs one grant slot. A clear
costs the drain of the pipeline, its 512 slots and the 11 edges that follow
the last one (see Clear).

Power grid and IR drop
----------------------

A bank's grid is M1 and M2 rails with M5 and M6 straps, which also strap the
macros' M4 power pins, and its supply pins are on M6. The top's grid is M8
and M9 straps fed from the chip's bumps, joined through M7 to the banks' M6
pins and to the top's own M5 and M6 straps. The static drop limit is 3% per
rail, at 2.5 mW per 128 x 64 macro and 4 mW per 64 x 256 macro (estimates),
which is 50 mW of macro power in a bank and 208 mW in the unit. Because the
drops of the two levels add, the limit is shared as 0.75% in the bank and
2.25% in the top. The pitch and feed points of the top's M8 and M9 straps are
set from the chip's bumps.

Threshold voltage
-----------------

LVT cells may be used without limit, and flops and clock buffers are LVT.
SLVT cells are at most 35% of the cells in every level.

Verification
------------

The testbench ``salu_tb`` is written from this specification and drives and
observes only the ports of ``salu``. Its reference model (``salu_model``)
holds the arrays, the program table and the counters, and every result is
checked against it in grant order. A predictor replays the scheduler's rules
nine cycles behind the unit and checks every grant. A run is chosen with
``+test=`` and ``+seed=`` and ends with ``BENCH PASS`` or ``BENCH FAIL``.
``make bench`` and sign-off run the same eleven runs, sign-off also with the
bank's mutants inside all four banks. ECO 1 is applied as patches to a copy
of the RTL and testbench in ``build/eco``, because the released sources are
frozen. ``make eco-bench`` runs the eleven runs and ``sub_sat`` on that
copy, and its sign-off configurations run the same twelve. ECO 2 applies
its own patches after ECO 1's, to a copy in ``build/eco2``, and ``make
eco2-bench`` and its sign-off configuration run the same twelve on it.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Content
   * - ``random``
     - colliding traffic over random programs, seeds 1 and 2
   * - ``order``
     - order on one index, the lock and the release edge
   * - ``arrays``
     - every array, every condition code, commit and abort, refused
       programs, program writes under traffic
   * - ``r1_gating``
     - selected and unselected arrays interleaved with commit and abort
   * - ``control``
     - registers, array accesses and counters, control accesses under full
       load
   * - ``clear``
     - a clear under full traffic with requests waiting, then every entry
   * - ``core_reset``
     - Core reset alone and Resets in test mode
   * - ``axi_reset``
     - Control reset alone and Resets in test mode, with ECO 2 also
       accesses cut by a control reset before their handshake
   * - ``workload``
     - one request a cycle on distinct indices, throughput, counters past
       bit 14
   * - ``latency``
     - both latency bounds for every bank
   * - ``sub_sat``
     - ECO 1: ``SUB_SAT`` in every array on both outcomes, with S = A,
       S = A - 1, S = A + 1, S = 0, A = 0, A = 2\ :sup:`64` - 1,
       S = 2\ :sup:`64` - 1, a drawn difference and its inverse, and eight
       subtracts on one index that reach 0 and stay there
   * - ``four_state``
     - a short run in the four-state simulator, with no output unknown after
       reset (``make bench-4state`` and the gate-level runs)

Two checks look at the register-file macros' pins (Register-file macros),
which no port shows. The project's model of ``fakeregfile_128x64`` stops a
run with an error when ``wclk`` does not rise at the same time as
``rclk``, in every run that uses the model, sign-off's included. The
testbench also binds a checker into each bank and each macro. At every
edge at which a macro's ``ren_in`` is 1, its bank's ``iss_enable`` bit for
the array must have been 1 at the edge before, with ``iss_index`` bits 8:7
naming the macro. ``make bench`` and ``make bench-4state`` compile the bound
checker (``tb/bench.f``), but sign-off's testbench may not reach inside the
design, so its runs, and its mutant runs, leave it out.

``make bench-faults`` builds copies of the RTL with one fault each, made by
``sed`` from the committed files, and expects the named run to fail with the
named error.

.. list-table:: Faulty copies
   :header-rows: 1
   :widths: 30 18 52

   * - Fault
     - Run
     - Error
   * - the control synchronizer's bypass taken from its first flop
     - ``axi_reset``
     - the control reset reaches the port at edge 2 in test mode
   * - macro 0 of every array reads whenever its array is issued
     - ``latency``
     - the bound checker sees a read with index bits 8:7 naming another
       macro
   * - every macro's ``wclk`` inverted
     - ``latency``
     - the model sees the write clock rise apart from the read clock

``make eco-bench-faults`` runs ``sub_sat`` with the patched testbench on
three banks, each of which must give a named error. Release 1.2's bank keeps
S, so S = A returns S where 0 is expected. A copy of the new case arm with
its compare inverted returns 0 for S = A + 1, and one that saturates at all
ones returns 2\ :sup:`64` - 1 for S = A - 1. The gate-level run
``make gate-sub-sat`` runs ``sub_sat`` on the routed top with four copies of
the ECO bank, and ``make gate-sub-sat-fault`` requires it to fail on release
1.2's bank.

Faults that no port can show
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two of the bank's mutants in sign-off's draw survive every run, and no test
at the ports can catch them. Both leave a macro's read enable equal to the
array's issue enable, without the compare of index bits 8:7 (local array 2,
macros 0 and 3). Such a macro also reads at the E4 of every transaction
that selects its array for another macro, and its read data change at those
edges. The E5 register of the array samples the read data only at edges
after an E4 with a valid transaction, and from the macro that that
transaction's index bits 8:7 name. That valid bit and index are loaded at
the E4 edge from the same issue registers that enable the named macro's read
at that edge. Every value that the E5 register takes was therefore read at
the edge before by a read that both designs enable, and the extra reads load
values that nothing samples. The bank's own outputs do not change either.
The bound checker of ``make bench`` stops such a run at the first extra
read, as the faulty copy of ``make bench-faults`` shows, but sign-off's
runs do not contain it.

A third mutant, which inverts one macro's write clock (local array 3, macro
3), is caught by the model's clock check. No port shows it either. The
macro's write enable, address and data come from the commit register and
the last position of the pending-write line, which are loaded at E9 and
hold until E10. The macro therefore takes every write at the falling edge
between E9 and E10 instead of at E10, with the same address and data, and
no write is added or lost. The entry differs between the designs only for
that half cycle, and only a read of the entry at E10 would see it, which
the lock rules out (Register-file macros). A core reset clears the commit
register at E9 in both designs or leaves the E9 values to be written in
both.

Protocol model
--------------

The protocol of locks, grants, commits and releases is model-checked by two
Murphi models in ``model/``, at two indices, two arrays in two banks and
three requests. The message model treats each unit as a process and each
link as a channel, and a message that its receiver does not expect is an
error. The pipeline model follows the request buffer, the lock table, the
scheduler, the pending-write lines, the clear and the credit return edge by
edge at the offsets of ``salu_pkg``. Together they check index ownership,
the data read and written against a serial order, the order of grants and
results on one index, the count of credits, the blocked bits and freedom
from deadlock. Neither found an error in the runs recorded in Bequia-SALU
protocol model, section Runs.

Writing the models required the rules stated above for the pending-write
line (Pipeline), the credit return (Request buffer and credits), the lock
hold, the blocked bits and the absence of read and write of one entry at one
edge (Lock table and scheduler), the control grant (Grant slots), the clear
(Clear) and the core reset (Core reset alone). Each of the faulty variants,
in which one of these rules is broken, gives a counterexample, and each
counterexample is a case of the testbench. The models' sizes, what they
leave out and the faulty variants are described in the same document.

RTL freeze
----------

The RTL (``rtl/``, ``salu_pkg`` included) is frozen at commit 2701918,
"Assertions wait for the first internal reset; control test holds the
responses". From that commit on, a change to the RTL needs a reason from a
report, a review or a failing test, and the reason is recorded in the
change's commit message.
