Bequia-SALU interface
=====================

The unit ``salu`` has a request link on its west edge, a result link on its
east edge, and an AXI4-Lite control port, clocks, resets and test pins on its
north edge. Each of its four ``salu_bank`` partitions is joined to the top by
an issue bus, a commit broadcast and return buses. Widths are given as
expressions of ``salu_pkg`` names, with their values at ``ARRAYS_PER_BANK`` =
5. Edges E0 to E10 count from the grant of a transaction, as in Bequia-SALU
specification, section Pipeline. An output driven from a register loaded at
En is seen by a receiver that samples it at En+1. Every port but the resets
is sampled and driven on the rising edge of its clock.

Top-level ports
---------------

Request link
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 6 30 8 38

   * - Signal
     - Dir
     - Width
     - Value
     - Timing
   * - ``req_valid``
     - in
     - 1
     - 1
     - sampled at every ``clk`` edge into an input register at the west
       edge, qualifies the fields below for one cycle
   * - ``req_index``
     - in
     - ``INDEX_BITS``
     - 9
     - sampled with ``req_valid``
   * - ``req_program``
     - in
     - ``PROGRAM_BITS``
     - 6
     - sampled with ``req_valid``
   * - ``req_operand``
     - in
     - ``OPERAND_BITS`` = ``OPERANDS`` x ``DATA_BITS``
     - 256
     - sampled with ``req_valid``, operand *k* is bits 64\ *k* + 63 to
       64\ *k*
   * - ``req_tag``
     - in
     - ``TAG_BITS``
     - 32
     - sampled with ``req_valid``
   * - ``req_credit``
     - out
     - 1
     - 1
     - 1 for one cycle per returned credit, driven 1 at the E1 of every
       granted request and while credits are owed

The link has ``CREDITS`` (16) credits. The sender spends one credit on each
request and regains one in each cycle in which ``req_credit`` is 1. A request
whose ``req_valid`` cycle ends at edge *t* is registered at *t*, enters the
request buffer at *t* + 1 and can be granted at *t* + 2 at the earliest. In
that case ``req_credit`` is driven at *t* + 3 (E1) and the result at *t* + 11
(E9), so a receiver that samples on rising edges sees the credit at *t* + 4
and ``res_valid`` at *t* + 12. ``req_credit`` is 1 in the cycle 8 cycles
before every ``res_valid``. It is also 1 in every cycle in which credits are
still owed, so the pulse at E1 is one request's own credit only when no
credit is owed at its grant. A request sent while the core logic is in reset
is dropped. A request sent without a credit is outside the protocol, and the
unit drops it only when its buffer is full. An entry granted at the edge at
which the request would enter counts as in use.

After a core reset the sender's count is 0. The unit drives ``req_credit`` to
1 on at least 16 consecutive cycles. Counting the first ``clk`` edge that
samples ``rst_n`` high as edge 1, the first of them is driven at edge 68 and
sampled at edge 69. A sender must allow for the first pulse anywhere from 64
to 72 cycles after ``rst_n`` rises. Requests can be granted while these pulses
are driven, and each such grant lengthens the run by one cycle. The count of
credits owed, the bound on the sender's own reset and the minimum reset width
are in Bequia-SALU specification, sections Request buffer and credits, and
Resets.

Result link
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 6 30 8 38

   * - Signal
     - Dir
     - Width
     - Value
     - Timing
   * - ``res_valid``
     - out
     - 1
     - 1
     - driven at E9 for one cycle, no back-pressure
   * - ``res_value``
     - out
     - ``SLOTS`` x ``DATA_BITS``
     - 256
     - driven with ``res_valid``, result slot *k* is bits 64\ *k* + 63 to
       64\ *k*
   * - ``res_tag``
     - out
     - ``TAG_BITS``
     - 32
     - driven with ``res_valid``
   * - ``res_commit``
     - out
     - 1
     - 1
     - driven with ``res_valid``, 1 on commit

While ``res_valid`` is 0, ``res_value``, ``res_tag`` and ``res_commit`` carry
no meaning. Results leave in grant order. Their values are defined in
Bequia-SALU specification, section Transactions.

Control port
~~~~~~~~~~~~

The control port is an AXI4-Lite slave with 32-bit data, clocked by
``axi_clk``. It has no protection signals.

.. list-table::
   :header-rows: 1
   :widths: 22 6 32 8 32

   * - Signal
     - Dir
     - Width
     - Value
     - Channel
   * - ``s_axi_awvalid``
     - in
     - 1
     - 1
     - write address
   * - ``s_axi_awready``
     - out
     - 1
     - 1
     - write address
   * - ``s_axi_awaddr``
     - in
     - ``AXI_ADDRESS_BITS``
     - 16
     - write address, byte address
   * - ``s_axi_wvalid``
     - in
     - 1
     - 1
     - write data
   * - ``s_axi_wready``
     - out
     - 1
     - 1
     - write data
   * - ``s_axi_wdata``
     - in
     - ``AXI_DATA_BITS``
     - 32
     - write data
   * - ``s_axi_wstrb``
     - in
     - ``AXI_DATA_BITS`` / 8
     - 4
     - write data, byte strobes
   * - ``s_axi_bvalid``
     - out
     - 1
     - 1
     - write response
   * - ``s_axi_bready``
     - in
     - 1
     - 1
     - write response
   * - ``s_axi_bresp``
     - out
     - 2
     - 2
     - write response
   * - ``s_axi_arvalid``
     - in
     - 1
     - 1
     - read address
   * - ``s_axi_arready``
     - out
     - 1
     - 1
     - read address
   * - ``s_axi_araddr``
     - in
     - ``AXI_ADDRESS_BITS``
     - 16
     - read address, byte address
   * - ``s_axi_rvalid``
     - out
     - 1
     - 1
     - read data
   * - ``s_axi_rready``
     - in
     - 1
     - 1
     - read data
   * - ``s_axi_rdata``
     - out
     - ``AXI_DATA_BITS``
     - 32
     - read data
   * - ``s_axi_rresp``
     - out
     - 2
     - 2
     - read data

The port serves one access at a time. It takes a write when ``s_axi_awvalid``
and ``s_axi_wvalid`` are both 1, and then drives ``s_axi_awready`` and
``s_axi_wready`` to 1 together for one cycle. An access is carried out only
at its handshake. If its valids have fallen by the end of that cycle, as when
the master is reset with the port, the port returns to idle and the access
has no effect. It takes a read when ``s_axi_arvalid`` is 1 and
``s_axi_awvalid`` and ``s_axi_wvalid`` are not both 1, so a write is served
first when both wait. The address, and for a write the data and strobes, are
registered at the edge at which the access is taken, and the access is
decoded from those registers. The master must therefore hold them from valid
to the handshake, as AXI requires. ``s_axi_bvalid`` and ``s_axi_rvalid`` stay
1 until the matching ready is 1, and the next access is taken at the next
``axi_clk`` edge after that handshake at the earliest. An access that needs
no command is answered in the next ``axi_clk`` cycle after its handshake, and
a read returns the value that the register holds just before the handshake
edge. A command is answered when it has finished, as given in Register map.

Clocks and resets
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 6 76

   * - Signal
     - Dir
     - Use
   * - ``clk``
     - in
     - core clock, 740.7 ps, 10 ns in scan shift
   * - ``axi_clk``
     - in
     - control clock, 1481.4 ps, rising with every other rising edge of
       ``clk``, 10 ns in scan shift
   * - ``rst_n``
     - in
     - core reset, active low, asserted and released asynchronously
   * - ``axi_rst_n``
     - in
     - control reset, active low, asserted and released asynchronously

Test
~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 6 22 8 46

   * - Signal
     - Dir
     - Width
     - Value
     - Use
   * - ``scan_en``
     - in
     - 1
     - 1
     - shift enable, also the clock gates' test enable
   * - ``test_mode``
     - in
     - 1
     - 1
     - bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - ``SCAN_CHAINS``
     - 40
     - chain inputs
   * - ``scan_out``
     - out
     - ``SCAN_CHAINS``
     - 40
     - chain outputs

``scan_en`` and ``test_mode`` are 0 in functional mode and 1 in shift mode.
Chain *i* runs from ``scan_in[i]`` to ``scan_out[i]``.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 30 70

   * - Chains
     - Owner
   * - ``SCAN_CHAINS_BANK`` x *b* + *c*, 0 to 31
     - chain *c* (0 to 7) of bank *b*, ``u_bank<b>.scan_in[c]``
   * - 32 to 38
     - the top's own ``clk`` chains
   * - 39
     - the top's ``axi_clk`` chain

Bank ports
----------

A bank has 1,031 signal pins at ``ARRAYS_PER_BANK`` = 5, all on its north
edge. Every bank port is clocked by ``clk``. Local array *j* of bank *b* is
array ``ARRAYS_PER_BANK`` x *b* + *j*.

.. list-table::
   :header-rows: 1
   :widths: 16 6 34 8 18 18

   * - Signal
     - Dir
     - Width
     - Value
     - Driven
     - Captured
   * - ``clk``
     - in
     - 1
     - 1
     -
     -
   * - ``rst_n``
     - in
     - 1
     - 1
     - first reset pipeline stage in the top
     - second stage in the bank
   * - ``scan_en``
     - in
     - 1
     - 1
     - top port
     -
   * - ``test_mode``
     - in
     - 1
     - 1
     - top port
     -
   * - ``scan_in``
     - in
     - ``SCAN_CHAINS_BANK``
     - 8
     - top port
     -
   * - ``scan_out``
     - out
     - ``SCAN_CHAINS_BANK``
     - 8
     -
     - top port
   * - ``iss_enable``
     - in
     - ``ARRAYS_PER_BANK``
     - 5
     - E2, top
     - E3, bank
   * - ``iss_index``
     - in
     - ``INDEX_BITS``
     - 9
     - E2, top
     - E3, bank
   * - ``iss_operand``
     - in
     - ``OPERAND_BITS``
     - 256
     - E2, top
     - E3, bank
   * - ``iss_op``
     - in
     - ``ARRAYS_PER_BANK`` x ``OP_BITS``
     - 95
     - E2, top
     - E3, bank
   * - ``iss_immediate``
     - in
     - ``ARRAYS_PER_BANK`` x ``DATA_BITS``
     - 320
     - E2, top
     - E3, bank
   * - ``cmt_commit``
     - in
     - 1
     - 1
     - E8, top
     - E9, bank
   * - ``rtn_value``
     - out
     - ``ARRAYS_PER_BANK`` x ``DATA_BITS``
     - 320
     - E6, bank
     - E7, top
   * - ``rtn_cond``
     - out
     - ``ARRAYS_PER_BANK``
     - 5
     - E6, bank
     - E7, top

``iss_enable[j]`` selects local array *j* for the transaction on the bus, and
an all-zero ``iss_enable`` is an idle cycle. ``iss_index`` and
``iss_operand`` (operand *k* in bits 64\ *k* + 63 to 64\ *k*) apply to every
selected array. ``iss_op`` and ``iss_immediate`` carry the decoded
operation and the immediate of the slot that names local array *j*, in bits
``OP_BITS`` x *j* + 18 to ``OP_BITS`` x *j* and 64\ *j* + 63 to 64\ *j*.
Fields of an array that is not selected carry no meaning. The clear uses the
bus like any transaction, with every ``iss_enable`` bit set, condition
``TRUE``, update ``CLEAR`` and a commit of 1.

.. list-table:: ``array_op_t``, ``OP_BITS`` = 19
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Content
   * - 3:0
     - ``cond_op``
     - condition operation
   * - 7:4
     - ``true_op``
     - update when the condition is true
   * - 11:8
     - ``false_op``
     - update when the condition is false
   * - 14:12
     - ``select_a``
     - operand A select
   * - 17:15
     - ``select_b``
     - operand B select
   * - 18
     - ``result_new``
     - ``rtn_value`` is the new value (1) or the stored value (0)

These are bits 24:6 of the program slot. ``rtn_cond[j]`` is the condition of
the transaction issued to local array *j* three edges before, and
``rtn_value[j]`` (bits 64\ *j* + 63 to 64\ *j*) its new value if
``result_new`` is 1, else its stored value. For an array that was not
selected, ``rtn_cond[j]`` is 0 and ``rtn_value[j]`` keeps its last value,
and the top ignores both. ``cmt_commit`` applies to the transaction at the E9
position of the bank's pending-write line. The bank writes local array *j* at
E10 when that position holds a valid entry for *j* and the captured commit is
1. No transaction identifier crosses the boundary.

Register map
------------

Addresses are byte addresses, and address bits 1:0 are ignored. Access types
are RO (read only), RW (read and write) and WO (write only). A write to a WO
register is a command. A reset value marked as the control reset applies
after ``axi_rst_n``, and one marked as the core reset after ``rst_n``. Unused
bits of a register read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 13 20 7 15 10 35

   * - Address
     - Name
     - Access
     - Reset value
     - Reset by
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - 0x5341_4C55
     - constant
     - unit identifier
   * - 0x004
     - ``CONFIG``
     - RO
     - 0x0000_1405
     - constant
     - bits 7:0 ``ARRAYS_PER_BANK``, bits 15:8 number of arrays
   * - 0x008
     - ``STATUS``
     - RO
     - 0x0000_0000
     - core
     - bit 0 core busy with a command, bit 1 clear running, bit 2 core in
       reset
   * - 0x010
     - ``PROG_INDEX``
     - RW
     - 0
     - control
     - bits 5:0 program entry
   * - 0x014
     - ``PROG_WRITE``
     - WO
     -
     -
     - any write writes the staging word to entry ``PROG_INDEX``
   * - 0x020
     - ``ARRAY_ADDR``
     - RW
     - 0
     - control
     - bits 8:0 index, bits 20:16 array
   * - 0x024
     - ``ARRAY_WDATA_LO``
     - RW
     - 0
     - control
     - write data bits 31:0
   * - 0x028
     - ``ARRAY_WDATA_HI``
     - RW
     - 0
     - control
     - write data bits 63:32
   * - 0x02C
     - ``ARRAY_RDATA_LO``
     - RO
     - 0
     - core
     - last array read, bits 31:0
   * - 0x030
     - ``ARRAY_RDATA_HI``
     - RO
     - 0
     - core
     - last array read, bits 63:32
   * - 0x034
     - ``ARRAY_CMD``
     - WO
     -
     -
     - 1 reads and 2 writes the entry of ``ARRAY_ADDR``
   * - 0x038
     - ``CLEAR``
     - WO
     -
     -
     - any write clears every array
   * - 0x040
     - ``COUNT_TXN``
     - RO
     - 0
     - core
     - results sent on the result link
   * - 0x044
     - ``COUNT_COMMIT``
     - RO
     - 0
     - core
     - of these, committed
   * - 0x048
     - ``COUNT_ABORT``
     - RO
     - 0
     - core
     - of these, aborted
   * - 0x04C
     - ``COUNT_LOCK_WAIT``
     - RO
     - 0
     - core
     - requests that entered the buffer blocked
   * - 0x100 + 4\ *w*
     - ``PROG_STAGE[w]``, *w* = 0 to 15
     - RW
     - 0
     - control
     - program word bits 32\ *w* + 31 to 32\ *w*

``STATUS`` bit 2 is set at the second ``clk`` edge after ``rst_n`` falls, from
the reset synchronizer, and stays 1 until the reset input of the core logic
rises. Bits 0 and 1 read 0 while it is 1. Bit 0 is 1 from the cycle a command
reaches the core until the core has finished it, and bit 1 from the cycle a
clear reaches the core until one edge after its last write has landed. Because
the port serves one access at a time, bits 0 and 1 can only be seen as 1 after
a control reset has cut a command. ``ARRAY_RDATA`` is loaded at the E9 of
every array read that the core carries out. ``COUNT_LOCK_WAIT`` counts a
request one edge after it enters the buffer blocked. The counters and
``ARRAY_RDATA`` are read directly from the core, because the clocks are
synchronous.

Byte strobes apply to RW registers. A command acts on any write whatever its
strobes. ``PROG_WRITE`` and ``CLEAR`` ignore the data, and ``ARRAY_CMD`` takes
the whole 32-bit value.

.. list-table:: Responses (OKAY is 0b00, SLVERR is 0b10)
   :header-rows: 1
   :widths: 55 12 33

   * - Access
     - Response
     - Effect
   * - read of an RO or RW register, write of an RW register
     - OKAY
     - as listed
   * - command carried out
     - OKAY
     - as listed, response when finished
   * - ``PROG_WRITE`` of a refused program
     - SLVERR
     - entry unchanged
   * - ``ARRAY_CMD`` data other than 1 or 2, or ``ARRAY_ADDR`` array at or
       above 4 x ``ARRAYS_PER_BANK``
     - SLVERR
     - none, response in the next cycle
   * - command whose write was taken, or whose handshake fell, while
       ``STATUS`` bit 2 was 1
     - SLVERR
     - none, response in the next cycle
   * - command cut by a core reset
     - SLVERR
     - whole or none
   * - write to an RO register, read of a WO register
     - SLVERR
     - none, read data 0
   * - unmapped address
     - SLVERR
     - none, read data 0

A command is finished when the macros are written for ``PROG_WRITE``, when
the value is captured at E9 for an array read, when the write lands at E10
for an array write, and one edge after the last clear write lands (the last
clear slot's E11) for ``CLEAR``. A refused program finishes at its check, one
``clk`` edge after acceptance. ``s_axi_bvalid`` rises at the first
``axi_clk`` edge after the finish. The behaviour of each command, its grant
slot and its outcome against traffic and resets are in Bequia-SALU
specification, sections Control port, Colliding accesses and Resets. A
command write is held off, with ``s_axi_awready`` and ``s_axi_wready`` at 0,
while the core is still busy with an earlier command, which happens only
after a control reset has cut one. The port serves no other access meanwhile
and takes the write once the core is idle.

Program word
------------

The 512-bit program word is loaded through ``PROG_STAGE`` and is written to
the program table by ``PROG_WRITE``. Slot *k* (0 to 3) takes staging words
4\ *k* to 4\ *k* + 3. The fields and their codes are in Bequia-SALU
specification, sections Transactions and Program format.

.. list-table::
   :header-rows: 1
   :widths: 18 15 25 42

   * - Word
     - Bits
     - Field
     - Content
   * - 4\ *k*
     - 0
     - ``enable``
     - slot in use
   * - 4\ *k*
     - 5:1
     - ``array``
     - array number, 0 to 19
   * - 4\ *k*
     - 9:6
     - ``cond_op``
     - condition operation
   * - 4\ *k*
     - 13:10
     - ``true_op``
     - update when true
   * - 4\ *k*
     - 17:14
     - ``false_op``
     - update when false
   * - 4\ *k*
     - 20:18
     - ``select_a``
     - operand A select
   * - 4\ *k*
     - 23:21
     - ``select_b``
     - operand B select
   * - 4\ *k*
     - 24
     - ``result_new``
     - result is the new value
   * - 4\ *k*
     - 31:25
     - reserved
     - ignored
   * - 1
     - 15:0
     - ``truth_table``
     - predicate truth table
   * - 4\ *k* + 1
     - 31:16, and 15:0 for *k* > 0
     - reserved
     - ignored
   * - 4\ *k* + 2
     - 31:0
     - ``immediate``
     - immediate bits 31:0
   * - 4\ *k* + 3
     - 31:0
     - ``immediate``
     - immediate bits 63:32

ECO 1 on release 1.2 assigns update code 13 in ``true_op`` and ``false_op``,
which was unassigned and kept S. The full list of codes is in Bequia-SALU
specification, section Transactions.

.. list-table:: Update code 13
   :header-rows: 1
   :widths: 10 20 25 45

   * - Code
     - Name
     - Up to release 1.2
     - From ECO 1 on release 1.2
   * - 13
     - ``SUB_SAT``
     - S
     - S - A, unsigned, saturated at 0

A program written with code 13 before the change now gets the saturating
subtract. Codes 14 and 15 still keep S, and the condition codes are
unchanged. The top passes both update codes to the banks in ``iss_op`` as
they stand in the program word.
