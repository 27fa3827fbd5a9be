Bequia-SALU protocol model
==========================

The lock, grant, commit and release protocol is checked by two Murphi models
in ``model/`` with the rumur model checker (Debian package ``rumur``).
``salu_messages.m`` follows the messages between the request link, the lock
table, the top's predicate and the banks, delivered in any order that the
channels allow. ``salu_pipeline.m`` follows the request buffer, the lock
table, the scheduler and the pipeline edge by edge at the stage offsets of
``salu_pkg``. Both run at the smallest size at which requests collide, which
is two indices, two arrays in two banks and three requests.

``make model`` generates each verifier, compiles it with
``cc -std=c11 -O2 -mcx16``, runs it with two threads and fails if a model
reports an error or runs longer than 300 s. ``make model-faults`` runs the
faulty variants listed below and passes only if each of them gives a
counterexample. Neither target runs in CI. Verifiers, logs and counterexample
traces are written to ``build/model/``. Empty queue positions, free buffer
entries and empty pipeline stages are left undefined, so that their stale
contents do not multiply the states.

Message model
-------------

Each unit is a process and each link a FIFO channel. One transaction passes
these messages.

.. list-table::
   :header-rows: 1
   :widths: 18 22 22 38

   * - Message
     - From
     - To
     - Pipeline edge and content
   * - request
     - sender
     - request buffer
     - spends one credit
   * - grant
     - scheduler
     - lock table, top
     - E0, lock insert
   * - credit
     - top
     - sender
     - E1, or one of the 16 after a core reset
   * - issue
     - top
     - every bank
     - E2 to E3, index and enable of each array
   * - return
     - bank
     - top
     - E6 to E7, condition bit, matched by position
   * - commit or abort
     - top
     - every bank
     - E8 to E9, predicate, matched by position
   * - write
     - bank
     - top
     - E10, the bank's write edge has passed
   * - release
     - top
     - lock table
     - E10, once every bank has reported its write

Every bank receives every transaction and keeps a pending-write entry for it,
valid only for a selected array. A commit or abort is applied to the entry at
the head of the line, and no identifier crosses the boundary. A message that
its receiver does not expect is an error. This covers a return or write
report that no transaction awaits or that is out of position, a commit that
finds an empty line, a result for a request that is not outstanding, a
control answer that the port does not await, the release of an index that is
not held or is held by another transaction, and a credit beyond 16.

The model has three requests (a scalarset), indices 0 and 1, array 0 in bank 0
and array 1 in bank 1, one control access (a read or a write of array 0), 16
credits, one core reset in a run and channels three deep. A request selects
array 0 or both arrays, and each bank chooses its condition bit freely, so
every mix of conditions, commits and aborts occurs. With three requests the
sender runs short of credits only while they are returned after a reset. Data
is one bit on index 0. A request inverts the stored bit, a control write sets it to 0 and a
control read keeps it.

It checks the following.

* Ownership. Between its grant and its last write no other transaction is in
  flight on a transaction's index, and only the lock holder writes it.
* Data. Every read equals a sequential model that applies each committed
  transaction when its predicate is known, which for one index is grant
  order. Every write is the value computed from the transaction's own read.
  An abort writes nothing, and a commit lands in all selected arrays.
* Order. Results for requests on one index leave in arrival order.
* Credits. The sender's credits, the credits owed after a reset and the
  buffer entries add up to 16 in every state, and no credit beyond 16 reaches
  the sender, so exactly 16 return after a core reset.
* Deadlock. The verifier fails in any state in which no rule is enabled.
  Since the other requests and the control access can all be sent to the
  index of a request that can never complete, such a request always leads to
  a state of that kind.

Timing is left out, apart from two relations that the RTL takes from its
fixed offsets and that the model states explicitly. The release waits for the
write report of every bank, and a core reset never falls between a
transaction's result and its writes. The blocked bits and the oldest-first
pick are replaced by a scheduler that may grant any waiting request whose
index is free and that has no older waiting request with the same index,
which includes the RTL's choice. The model also leaves out the clear, program
writes, the control port's clock crossing and reset, the start-up delay of
the credits, data on index 1 (the mirror of index 0), requests on array 1
alone (bank 1 sees unselected transactions, which covers bank 0 by symmetry)
and a second core reset in one run (once the credits are back, the states
after a reset are those after start-up with other array contents).

Pipeline model
--------------

One rule firing is one ``clk`` edge. Its parameters are the inputs of that
cycle, which are a request entering the buffer and its index, the program of
the request granted at that edge (array 0 or both arrays, commit or abort), a
control command (an array write on either index, or a clear) and the expiry of
a waiting control access's wait limit. A second rule is a core reset at an
edge.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - State
     - Contents
   * - request buffer
     - 3 entries in arrival order, index and blocked bit of each
   * - lock table
     - 11 entries in insertion order
   * - top context E0 to E9
     - kind, index, selected arrays, commit, value before the transaction
   * - commit registers
     - predicate at E8, each bank's commit input at E9
   * - pending-write lines
     - E6 to E9 for each array, valid bit, index and new value
   * - credit return
     - sender's count, count owed, ``req_credit`` register
   * - control command
     - array access state, index, expiry and cycles waited since, clear
       state and next slot
   * - arrays
     - index 0 of arrays 0 and 1, and the sequential model

The stage offsets are the real ones (grant E0, credit E1, read address E4,
pending line E6 to E9, predicate E8, commit input E9, write and release E10),
so the pipeline is not compressed. The blocked bits, the scheduler, the
control grant slot, the clear and the credit return follow the
specification, with no stall or bypass beyond them, except that grants
resume one edge earlier after a clear (see below). A waiting control
access's limit may expire in any cycle, which covers every value of
``CONTROL_WAIT_LIMIT``. Clear slots take no lock entry. A core reset at edge X
lets the transaction whose E10 is X write and discards all others.

It checks the following.

* Data. Every read at E4 equals a sequential model that applies transactions
  in grant order. The entry at a line's E9 position belongs to the
  transaction whose commit it meets, the value written at E10 is computed
  from that transaction's read, a committed transaction writes every selected
  array and an aborted one none. No array entry is read and written at one
  edge. After a core reset the arrays equal the sequential model.
* Ownership. No two transactions, clear slots included, are in flight on one
  index from E0 to E10. A write comes from the lock holder, and the lock
  table releases its oldest entry.
* Order. No request is granted ahead of an older waiting request with its
  index.
* Blocked bits. Every blocked request has its index in the lock table or an
  older waiting request with its index.
* Liveness. The oldest waiting request loses at most 23 cycles in which it is
  neither granted nor held off by the lock on its own index, and a control
  access is granted at most 10 cycles after its limit expires. With the
  blocked-bit invariant and the lock hold of ten edges, no waiting request
  stays blocked forever. The clock rule is always enabled, so the verifier's
  deadlock check adds nothing here.
* Credits. The sender's count, the buffer, the count owed, ``req_credit`` and
  a request granted but not yet at E1 add up to 3, and no credit beyond 3
  reaches the sender.

Both bounds are exact at the model's size. Runs with ``WAIT_BOUND`` set to 22
or ``CONTROL_BOUND`` set to 9, made on 2026-12-21 outside the make targets,
fail. The 23 cycles are all spent in a clear, which drains the pipeline, issues
its two slots and holds grants until the last clear write lands. At full size
the clear issues 512 slots and the wait grows with them.

The model leaves out 16 credits (it has 3, and 5 in the credit collision
variant), data on index 1, control reads (a read differs from a write only in
its update and its answer edge), program writes, a predicate computed from
data (a program is fixed to commit or abort), the result link, the control
port's side of a command (a new command may reach the core one cycle after the
previous one ends, sooner than the port allows), the credits' start-up delay
(owed credits leave from the edge after the reset) and the reset pipeline
(the reset acts on every register at one edge). The model resumes grants
after a clear at the last clear slot's E11, the earliest that the protocol
allows. The RTL resumes them one edge later, at E12, because its control
logic leaves the clear at the first edge at which it finds the pipeline
empty, which is E11, and the scheduler grants from the next edge on. The
extra edge only lengthens waits, so a wait that ends in a clear can be one
cycle longer in the RTL than the bound above.

Runs
----

Run ``make model`` on 2026-12-21, two threads.

.. list-table::
   :header-rows: 1
   :widths: 30 25 20 25

   * - Model
     - States
     - Time
     - Result
   * - ``salu_messages.m``
     - 3,763,500
     - 61 s
     - no error
   * - ``salu_pipeline.m``
     - 1,140,189
     - 53 s
     - no error

Run ``make model-faults`` on 2026-12-21, two threads. Each variant is the
model with one constant switched, and each gave a counterexample within 6 s.
With two threads the trace found can change from run to run, so the
transactions named below are those of this run, and the error reported has
stayed the same in every run.

.. list-table::
   :header-rows: 1
   :widths: 26 24 50

   * - Variant
     - Error reported
     - Counterexample
   * - ``FAULT_RESET_CREDITS``, messages
     - credits are conserved
     - A core reset returns no credits. The sender holds none and the unit
       owes none, so the link stays idle.
   * - ``FAULT_EARLY_RELEASE``, messages
     - one transaction in flight per index
     - T1 releases its index when its predicate is known. T2 on the same
       index is granted before the banks have applied T1's predicate. A run of
       the same variant without the ownership invariant (not a make target)
       fails the data check instead, because T2's bank read returns the
       value from before T1's write.
   * - ``FAULT_GATED_LINE``, messages
     - commit meets the pending entry of another transaction
     - Banks queue entries only for selected arrays. T1 selects array 0 and
       commits, T2 selects both arrays and aborts. Bank 1 applies T1's commit
       to T2's entry and would write T2's aborted value.
   * - ``FAULT_RESET_SKEW``, messages
     - reset discards a committed write whose result has left
     - T1's committed result has left and a core reset falls before bank 0
       writes, so the result reports a write that never lands.
   * - ``FAULT_CONTROL_NO_BLOCK``, pipeline
     - no two transactions in flight on one index
     - A control write on index 1 whose limit has expired takes the slot at
       edge 3 over request B, which waits unblocked on index 1. B's blocked
       bit stays clear and B is granted at edge 4 while the write holds the
       index.
   * - ``FAULT_ARRIVAL_RELEASE``, pipeline
     - every blocked request waits for a lock or an older request
     - Request A on index 0, granted at edge 2, releases it at edge 12.
       Request E on index 0 enters the buffer at edge 12 and is blocked by
       A's entry, with no lock entry or older request on index 0. Only the
       release of a later control access on index 0 could clear it. Without
       one, E and every later request on index 0 wait forever.
   * - ``FAULT_GATED_LINE``, pipeline
     - commit meets the pending entry of another transaction
     - The line's valid bits are gated with its data. A, on both arrays and
       aborting, is granted at edge 2, and B, committing on array 0 alone with
       the other index, at edge 3. A's entry stays at array 1's E9 position,
       and at B's E10 (edge 13) array 1 writes A's aborted value.
   * - ``FAULT_CLEAR_EARLY``, pipeline
     - no two transactions in flight on one index
     - Grants resume once the last clear slot is issued (edge 4). Request A
       on index 0 is granted at edge 5 while the slot for index 0, granted
       at edge 3, is in flight, so A reads at edge 9 before the clear write
       at edge 13.
   * - ``FAULT_COMMIT_LATE``, pipeline
     - a selected array of a committed transaction does not write
     - The commit reaches the banks one edge late. At A's E10 the bank holds
       the empty slot's commit, so A's committed write is lost, and A's
       commit would meet the next slot's entry.
   * - ``FAULT_CREDIT_COLLISION``, pipeline with 5 entries
     - credits are conserved
     - After a core reset the first request is granted at edge 5, and its E1
       credit at edge 6 falls in a cycle that also returns an owed credit.
       One pulse carries both, and the sender ends one credit short.

``FAULT_CREDIT_COLLISION`` runs with five buffer entries because with three
the credits owed after a reset are all returned before the first grant
reaches E1. With 16 the return is still running when the first grant
reaches E1.

Rules the models require
------------------------

Writing the models required the following decisions. Bequia-SALU
specification states each of them as a rule, in the section that it
concerns.

1. A lock entry is released no earlier than the write of its transaction in
   every bank. In the RTL both fall at E10 because both levels take their
   stage offsets from ``salu_pkg``. An offset changed in one level alone
   breaks this rule.
2. Every bank's pending-write line advances one position at every edge,
   whether or not the transaction selects one of its arrays, and the line's
   valid bits are never gated. An unselected array's position holds an
   invalid entry.
3. Each bank's commit input register is loaded at E9, the edge at which the
   transaction's entry reaches the line's last position. No stage is added to
   the commit path or the line alone.
4. A core reset at edge X discards every transaction whose E9 is X or later,
   with no result and no write. A transaction whose E9 came before X has sent
   its result and writes all its selected arrays at E10, also when E10 is X.
   The bank's macro write enable is therefore not gated by the core reset.
5. ``req_credit`` carries at most one credit a cycle. A granted request's
   credit leaves at its E1, and the credits owed after a core reset leave in
   the cycles that no grant uses, so exactly 16 return but the return lasts
   longer than 16 cycles when traffic starts during it.
6. A request that enters the buffer at the edge at which a lock entry with its
   index is released does not count that entry. It is blocked if an older
   request with its index is waiting, blocked or not.
7. When a control access is granted, every waiting request with its index is
   blocked, including one that was unblocked and passed over because the
   access's wait limit had expired.
8. A control access is granted only when its index is absent from the lock
   table, an entry released at that very edge included. The clearing of
   blocked bits by a release and their setting by a control grant therefore
   never fall on one edge for one index.
9. In every cycle a blocked request has its index in the lock table or an
   older waiting request with its index. No assertion in the RTL checks
   this yet.
10. Every lock entry is held for exactly ten edges, so entries are released in
    the order in which they were inserted, and the entry released at E10 is
    the oldest one.
11. Clear slots take no lock entry and block no request. The first slot is
    issued only once no transaction is in flight, and no request is granted
    before the last clear write has landed. In the RTL the first grant after
    a clear falls at the last slot's E12 at the earliest. Requests that
    arrive during a clear wait unblocked.
12. No array entry is read and written at one edge, because a follower on an
    index reads at its E15 at the earliest, five edges after the write. The
    register file's result for a read and a write of one address at one edge
    is not relied upon.
13. Results for requests on one index leave in arrival order. Results on
    different indices leave in grant order, which differs from arrival order
    when a younger request passes a blocked older one. A control access and
    the requests with its index may be granted in either order.

Tests from the counterexamples
------------------------------

Each counterexample is a case of the testbench, in the run named below.

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - Variant
     - Run
     - Case
   * - ``FAULT_RESET_CREDITS``
     - ``test=core_reset``
     - Reset with 12 requests buffered, count exactly 16 credits, then run
       traffic.
   * - ``FAULT_CREDIT_COLLISION``
     - ``test=core_reset``
     - After a reset, send a request on every credit as soon as it arrives.
       Once the link is idle the sender must hold exactly 16 credits again.
   * - ``FAULT_RESET_SKEW``
     - ``test=core_reset``
     - A core reset reaching the core at each edge from E3 to E15 of a
       committing transaction that writes one array in each bank. A result
       must come with the write in all four arrays, and no result with none.
   * - ``FAULT_EARLY_RELEASE``
     - ``test=order``
     - Back-to-back requests on one index, the first committing. The
       follower must read the first one's value.
   * - ``FAULT_ARRIVAL_RELEASE``
     - ``test=order``
     - A follower on one index entering the buffer at each edge from E8 to
       E12 of its predecessor. It must be granted and read the
       predecessor's value.
   * - ``FAULT_GATED_LINE``, both models
     - ``test=r1_gating``
     - A two-array transaction that aborts and a one-array transaction on
       another index that commits, back to back in both orders. The array
       that the one-array transaction leaves unselected must keep its value.
   * - ``FAULT_COMMIT_LATE``
     - ``test=arrays``
     - Back-to-back transactions alternating commit and abort over all
       arrays, each array checked entry by entry.
   * - ``FAULT_CONTROL_NO_BLOCK``
     - ``test=control``
     - An array write that has waited more than ``CONTROL_WAIT_LIMIT``
       cycles behind full load on other indices, while a request with its
       index waits unblocked. The request must be granted after the write
       and read the written value.
   * - ``FAULT_CLEAR_EARLY``
     - ``test=clear``
     - Requests on indices 509 to 511 queued during a clear must read 0.
