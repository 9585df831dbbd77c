Interface specification
=======================

This chapter gives everything that can be seen at the ports of
``ainslie_l2``: the signals, the transfer and credit rules, the field layouts,
the registers, the reset behaviour and the test access. You can verify the
block from this chapter and the lookup pipeline chapter alone.

Ports
-----

All functional ports are registered inside the block. Every functional port
bit passes through a boundary cell of the IEEE 1500 wrapper between the pin
and its register; clocks, resets and test ports have none.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Side
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - 
     - west
     - core clock, 850 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - west
     - core reset, active low
   * - ``fabric_clk``
     - in
     - 1
     - 
     - west
     - AHB clock, 500 MHz
   * - ``fabric_rst_n``
     - in
     - 1
     - async
     - west
     - fabric reset, active low
   * - ``test_clk``
     - in
     - 1
     - 
     - west
     - wrapper and scan clock, 250 MHz
   * - ``test_rst_n``
     - in
     - 1
     - async
     - west
     - wrapper reset, active low
   * - ``xbar_req_valid``
     - in
     - 1
     - core
     - south
     - request valid
   * - ``xbar_req_data``
     - in
     - 64
     - core
     - south
     - request, see Request
   * - ``xbar_req_ready``
     - out
     - 1
     - core
     - south
     - the slice can take a request
   * - ``dp_cmd_valid``
     - out
     - 1
     - core
     - north
     - one command this cycle
   * - ``dp_cmd_data``
     - out
     - 48
     - core
     - north
     - command, see Command
   * - ``dp_cmd_credit``
     - in
     - 1
     - core
     - north
     - one command credit returned
   * - ``mem_req_valid``
     - out
     - 1
     - core
     - east
     - one miss request this cycle
   * - ``mem_req_data``
     - out
     - 64
     - core
     - east
     - miss request, see Miss request
   * - ``mem_req_credit``
     - in
     - 1
     - core
     - east
     - one request credit returned
   * - ``mem_fill_valid``
     - in
     - 1
     - core
     - east
     - one fill return this cycle
   * - ``mem_fill_data``
     - in
     - 16
     - core
     - east
     - fill return, see Fill return
   * - ``mem_fill_credit``
     - out
     - 1
     - core
     - east
     - one fill-return credit returned
   * - ``ahb_hsel`` ``ahb_haddr[11:0]`` ``ahb_htrans[1:0]`` ``ahb_hwrite``
       ``ahb_hsize[2:0]`` ``ahb_hwdata[31:0]`` ``ahb_hready``
     - in
     - 52
     - fabric
     - west
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout`` ``ahb_hresp`` ``ahb_hrdata[31:0]``
     - out
     - 34
     - fabric
     - west
     - AHB-Lite slave outputs
   * - ``test_mode``
     - in
     - 1
     - static
     - west
     - selects the group clocks for scan
   * - ``test_se``
     - in
     - 1
     - test
     - west
     - scan enable
   * - ``test_si[15:0]`` ``test_so[15:0]``
     - in, out
     - 16
     - shift
     - west
     - scan chain *c* in and out; chains 4g to 4g+3 are group g
   * - ``test_wsi`` ``test_wso``
     - in, out
     - 1
     - test
     - west
     - wrapper serial in and out
   * - ``test_selectwir`` ``test_shiftwr`` ``test_capturewr``
       ``test_updatewr``
     - in
     - 1 each
     - test
     - west
     - wrapper controls
   * - ``test_phase[1:0]``
     - out
     - 2
     - test
     - west
     - the scan group that the next ``test_clk`` edge shifts

Request
-------

A request is transferred at a rising ``core_clk`` edge where
``xbar_req_valid`` and ``xbar_req_ready`` are both high. The crossbar may
raise valid at any time and must hold the request until it is taken.

.. list-table:: ``xbar_req_data``
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 7:0
     - set
     - line address bits 7:0
   * - 37:8
     - tag
     - line address bits 37:8
   * - 40:38
     - tenant
     - 0 to 7
   * - 41
     - write
     - 1 for a write, 0 for a read
   * - 45:42
     - sector mask
     - 32-byte sectors of the 128-byte line that the access touches
   * - 63:46
     - request ID
     - returned in the request's READ or WRITE command

The line address is the byte address divided by 128.

Command
-------

The slice sends one command in each cycle where ``dp_cmd_valid`` is high. It
sends a command only while it holds a command credit, and spends one per
command. The data partition returns a credit in each cycle where
``dp_cmd_credit`` is high. After a core reset the slice holds no credits,
and the data partition returns its initial credits, at least 8 and at most
31, in the cycles after the core reset has ended, from the third rising
``core_clk`` edge after ``core_rst_n`` rises. The slice never holds more than
31.

.. list-table:: ``dp_cmd_data``
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 1:0
     - kind
     - 0 READ, 1 WRITE, 2 FILL, 3 EVICT
   * - 9:2
     - set
     - set of the access
   * - 13:10
     - way
     - way of the access
   * - 17:14
     - sector mask
     - from the request; 1111 for FILL and EVICT
   * - 20:18
     - tenant
     - from the request; for FILL and EVICT the entry's tenant
   * - 38:21
     - request ID
     - from the request; 0 for FILL and EVICT
   * - 44:39
     - entry
     - pending entry for FILL, EVICT and merged targets; 0 for a hit
   * - 46:45
     - target slot
     - slot of a merged target; 0 otherwise
   * - 47
     - merged
     - 1 for a READ or WRITE served after a fill, 0 for a hit

A READ or WRITE asks the data partition to read or write the sectors of the
line in the given set and way. A FILL asks it to write the line that the
memory side returns for the entry into the set and way. An EVICT asks it to
read the line in the set and way out to the memory side as the writeback data
of the entry. An entry can be freed and reused while its FILL is still
queued in the data partition, so the data partition must keep the fill data
of each entry in arrival order and write the oldest at each FILL of that
entry.

Miss request
------------

The slice sends one miss request in each cycle where ``mem_req_valid`` is
high, only while it holds a request credit, and spends one per request. The
memory side returns a credit in each cycle where ``mem_req_credit`` is high.
After a core reset the slice holds no request credits, and the memory side
returns at least 2 and at most 31 in the cycles after the core reset has
ended, from the third rising ``core_clk`` edge after ``core_rst_n`` rises.

.. list-table:: ``mem_req_data``
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 0
     - kind
     - 0 fill request (read the line), 1 writeback
   * - 38:1
     - line
     - for a fill request the new line, for a writeback the victim line
   * - 44:39
     - entry
     - pending entry
   * - 47:45
     - tenant
     - the entry's tenant
   * - 51:48
     - way
     - the way being replaced
   * - 55:52
     - class
     - the tenant's memory class
   * - 63:56
     - sequence
     - grant count since the core reset, modulo 256; the first grant carries
       0, and both requests of one grant carry the same

A grant with a dirty victim sends the writeback request first and the fill
request in a later cycle. The memory side must complete requests for one line
in the order it receives them.

Fill return
-----------

The memory side sends one fill return in each cycle where
``mem_fill_valid`` is high, after the fill request's data has been delivered
to the data partition. It may send one only while it holds a fill credit.
It holds 4 fill credits after a core reset, spends one per return, and gets
one back in each cycle where ``mem_fill_credit`` is high.

.. list-table:: ``mem_fill_data``
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 5:0
     - entry
     - the entry of the fill request
   * - 15:6
     - check
     - line address bits 9:0 of the fill request

A return whose check field differs from the entry's line is applied and
counted in ``FILL_CHECK_ERRORS``. A return for an entry that is not waiting
for a fill is dropped, counted in ``FILL_CHECK_ERRORS``, and its fill credit
is returned.

Ordering and outcomes
---------------------

Requests to one line are served in the order they are accepted: their READ
and WRITE commands leave the north port in that order, whether they hit,
merge or park. Requests to different lines may be served in any order.

A request to a line that is valid in the tag array and has no pending entry
hits. Its command carries the way that the line's FILL command named, or
the way it hit before. A request to a line with a pending entry that has not
had its fill merges as one of at most four targets, and its command follows
the entry's FILL command. A line that is not valid and not pending misses:
an entry is allocated, and the entry's FILL command, then its target
commands in target order, follow the fill return.

For each entry the slice sends exactly one fill request, after the
writeback request of the same grant if the victim was dirty. For each dirty
victim it sends one EVICT command. No line is ever valid in two ways of a
set, and no request is lost or answered twice.

When the data partition credits run out, commands wait in the pipeline's
order. A command and a credit return in the same cycle both count. An event
on one tenant's counters in the same cycle as an AHB read of that counter is
seen by the read or not: the order is free. An event at the edge at which a
``CONTROL`` write clears the counters is not counted.

Registers
---------

The registers sit in the core domain and are reached over AHB-Lite. Every
access is a 32-bit word (``ahb_hsize`` = 2) at an address that is a multiple
of 4. An access with another size, an unaligned address, an unmapped
address, or a write to a read-only register completes with an ERROR response
and changes nothing.

.. list-table:: Global registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x000
     - ``ID``
     - RO
     - 0x41324C32
     - identification
   * - 0x004
     - ``CONFIG``
     - RO
     - 0x10083222
     - 7:0 ``MSHR_ENTRIES``, 15:8 table entries, 23:16 replay entries,
       31:28 metal revision (since release 1.3)
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - 0 tag invalidation done, 1 ``HOLD_STALL`` (since release 1.3), 13:8
       MSHRs in use, 20:16 queued entries in use, 27:24 replay entries in
       use
   * - 0x00C
     - ``FILL_CHECK_ERRORS``
     - RO
     - 0
     - count of fill returns with a wrong check field or entry
   * - 0x010
     - ``CONTROL``
     - WO
     - 
     - 0: write 1 to clear every counter; 1: write 1 to clear
       ``HOLD_STALL`` (since release 1.3); reads as 0
   * - 0x014
     - ``TENANT_HOLD``
     - RW
     - 0
     - 7:0 grant hold, one bit per tenant (bit t for tenant t); 31:8 read
       as 0 and are ignored on writes. Since release 1.1.

``CONFIG`` reset value is for ``MSHR_ENTRIES`` = 34 and metal revision 1.
The metal revision is 0 in releases 1.0 to 1.2 (``CONFIG`` then reads
0x00083222) and 1 in release 1.3. The global addresses 0x018 to 0x0FC are
unmapped. Before release 1.1, 0x014 was unmapped too. Before release 1.3,
``STATUS`` bit 1 read as 0 and ``CONTROL`` bit 1 was ignored.

.. list-table:: Tenant registers, at 0x100 + 0x20 x tenant
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Bits
   * - 0x00
     - ``FILL_BUCKET``
     - RW
     - 0x10FF
     - 7:0 rate (tokens per 256 cycles), 15:8 burst (most tokens held)
   * - 0x04
     - ``WB_BUCKET``
     - RW
     - 0x10FF
     - as ``FILL_BUCKET``, for writebacks
   * - 0x08
     - ``WAY_QUOTA``
     - RW
     - 16
     - 4:0 ways the tenant may own in a set, 1 to 16
   * - 0x0C
     - ``MSHR_RESERVE``
     - RW
     - 0
     - 5:0 MSHRs reserved for the tenant
   * - 0x10
     - ``MEM_CLASS``
     - RW
     - 0
     - 3:0 class sent with the tenant's miss requests
   * - 0x14
     - ``HITS``
     - RO
     - 0
     - lookups and woken replays that hit
   * - 0x18
     - ``MISSES``
     - RO
     - 0
     - allocations
   * - 0x1C
     - ``MERGES``
     - RO
     - 0
     - lookups and woken replays merged into a pending entry

Unused bits read as 0 and are ignored on writes. The following writes
complete with ERROR and change nothing:

- a ``WAY_QUOTA`` write of 0 or above 16 (review finding R11)
- a ``FILL_BUCKET`` or ``WB_BUCKET`` write whose rate (bits 7:0) or burst
  (bits 15:8) is 0
- an ``MSHR_RESERVE`` write that makes the reserves of all tenants add up to
  more than ``MSHR_ENTRIES``, or to exactly ``MSHR_ENTRIES`` while the
  reserve of any tenant, the written one included, is 0

The ``WAY_QUOTA`` and ``MSHR_RESERVE`` checks read bits 4:0 and 5:0 alone,
so a ``WAY_QUOTA`` write of 0x25 sets 5 and one of 0x20 gets ERROR. A bucket
with a burst of 0 holds no token, one with a rate of 0 gains none once its
tokens are spent, and a tenant without a reserve can borrow only while the
reserves leave an MSHR unreserved. With these checks a register write that
completes OKAY never leaves a queued miss waiting forever.

Each accepted request is counted once, in ``HITS``, ``MISSES`` or
``MERGES``, by the operation that decides it. Counters are 32 bits and wrap.
Token counts start full (at the reset burst of 16) after a core reset and are
capped at the new burst when it is written. A lower quota evicts nothing: the
tenant can then only replace its own ways of a set until it is below the
quota. A new reserve applies from the next grant.

Tenant grant hold
~~~~~~~~~~~~~~~~~

``TENANT_HOLD`` lets software stop the miss requests of one tenant while it
rewrites that tenant's ``FILL_BUCKET``, ``WB_BUCKET``, ``MSHR_RESERVE`` and
``MEM_CLASS``, so that no miss request goes out under a half-written set of
figures. While bit t is 1, the QoS arbiter grants none of tenant t's queued
misses. Everything else of tenant t goes on: its lookups, hits, merges into
pending entries, parking and replay, the fills and writebacks of misses that
were granted before the hold, its counters, and the refill of its tokens up
to its burst. Grants of the other tenants follow the usual rules, and the
round-robin order skips a held tenant as it skips one that is not eligible.
When the bit is cleared, the tenant's queued misses are granted in their
queue order under the usual rules (tokens, MSHR reserve or borrowing, memory
request credits and a quota-legal victim).

Timing of a write. A write to ``TENANT_HOLD`` takes effect at the rising
``core_clk`` edge at which the register half raises its acknowledge; the
AHB slave gives OKAY only after that acknowledge has crossed into the fabric
clock, so the hold already applies when the master sees the OKAY. The grant
decided in the core cycle that ends at that edge is made with the old value:
a grant of the newly held tenant registered at that same edge still goes out
(one miss request, with its writeback if the victim is dirty). No grant of
the tenant is registered at any later edge while its bit is 1. Likewise,
after a write that clears the bit, the first grant of the tenant can be
registered at the next edge after the write. A read returns the value that
the register holds at the core edge at which the read is taken.

Resets. Either reset clears ``TENANT_HOLD``: ``core_rst_n``, and also
``fabric_rst_n`` alone, which reaches the register half through a two-stage
synchronizer into the core clock. The register clears at the first rising
``core_clk`` edge after ``core_rst_n`` falls, and at the third after
``fabric_rst_n`` falls (the fourth where the fall meets the setup or hold
window of the first edge). A fabric reset therefore never leaves a hold set
that its writer no longer knows of, and a ``TENANT_HOLD`` write that a
fabric reset cuts leaves it 0. An access to ``TENANT_HOLD`` in the first
cycle after a reset has ended (as the section on resets below defines it) is
treated like any other access.

Other tenants can stall for the length of a hold. A held tenant's queued
entries keep their lines pending and their dirty victims unwritten, so:

- the held tenant's own further misses fill its two-entry queue and then
  park in the shared replay queue of 8 entries;
- any tenant's access to the line of a held tenant's queued entry merges (up
  to the target limit) or parks, and any tenant's access to the dirty victim
  line of such an entry parks until that victim's writeback, even after the
  held tenant has stopped sending.

Once the replay queue has no more free entries than the new requests in the
pipeline's first three stages, the slice admits no new request of any tenant
(``xbar_req_ready`` stays low) until the hold is cleared. Hits and fills
already past admission complete during the stall, and register accesses do
not pass through admission, so a write that clears the hold always
completes. When the bit is cleared, the slice recovers, and every accepted
request is answered exactly once. The hold is therefore meant for the short
rewrite of one tenant's figures, not for stopping a tenant for long.

Any tenant whose oldest queued miss waits, for tokens, an MSHR or a hold,
can in the same way fill the replay queue and stop the admission of every
tenant until it is granted.

Hold stall flag
~~~~~~~~~~~~~~~

From release 1.3, ``STATUS`` bit 1 (``HOLD_STALL``) tells software that
admission refused a waiting request while a hold was in force, so that the
hold may have stalled every tenant. Software reads it after a hold is
cleared, and clears it with a ``CONTROL`` write of bit 1.

The flag is set at the rising ``core_clk`` edge that ends a core cycle in
which all of the following hold:

- a new crossbar request waits at the lookup's admission (the head of the
  ingress buffer is valid);
- the admission rule refuses it, because the replay queue has no more free
  entries than the new requests in the pipeline's first three stages;
- at least one ``TENANT_HOLD`` bit is 1.

The refusal counts whether or not the lookup would have taken the request in
that cycle (a fill, evict or woken replay has priority at L1). Once set, the
flag stays 1 until it is cleared.

The flag cannot tell a stall that the hold caused from ordinary backpressure
during a hold. A tenant that sends nothing can be held while the other
tenants' misses fill the replay queue up to the admission limit, as they can
under a heavy all-miss load without any hold, and the flag then sets
although the hold stopped nothing. Telling the two apart needs state that
the spare cells of a metal revision cannot build.

.. list-table:: Events that meet at one edge
   :header-rows: 1

   * - In the same core cycle
     - ``HOLD_STALL`` after the edge
   * - a set condition, and a committed ``CONTROL`` write with bit 1 set
     - 1: the set wins, so no stall is lost
   * - a committed ``CONTROL`` write with bit 1 set, no set condition
     - 0
   * - a committed ``CONTROL`` write with bit 0 set and bit 1 clear
     - unchanged (the counters are cleared)
   * - a ``STATUS`` read taken at the edge
     - the read returns the value held before the edge; a set or clear at
       that edge shows in the next read
   * - a ``TENANT_HOLD`` write that sets the first hold bit
     - the new bit counts from the next cycle, as for the grant hold
   * - ``core_rst_n`` asserted (any other event)
     - 0, at the first rising ``core_clk`` edge after the pin falls
   * - ``fabric_rst_n`` asserted alone
     - unchanged; the set condition still applies, and ``TENANT_HOLD`` is
       cleared by that reset

A ``CONTROL`` write commits at the rising ``core_clk`` edge at which the
register half raises its acknowledge, as a ``TENANT_HOLD`` write does. A
``CONTROL`` write with both bits set clears the counters and the flag.
Writes to ``STATUS`` are refused with ERROR and change nothing.

The AHB slave carries each access into the core domain over a
request/acknowledge handshake. It holds ``ahb_hreadyout`` low in the first
data-phase cycle and until the acknowledgement returns, then gives OKAY (read
data valid) or the two-cycle ERROR response. An IDLE or BUSY transfer, or
``ahb_hsel`` low, gets a zero-wait OKAY. A new transfer can start in the
cycle in which the previous one completes.

Resets
------

Each domain has its own reset, asserted asynchronously and released through
a two-stage synchronizer in that domain. The registers behind the
synchronizer reset synchronously, so a reset takes effect at the first rising
edge of the domain's clock after the reset pin falls, and the ports show the
reset values from that edge on. The two halves of the register handshake
also use the other domain's reset, and each takes it through a two-stage
synchronizer of its own clock, in assertion as well as release. Each of
``core_rst_n`` and ``fabric_rst_n`` must therefore stay low for at least two
cycles of both ``core_clk`` and ``fabric_clk``. The clocks must run during a
reset. The WIR update stage and the MBIST start bit are the exception: they
clear at once. The synchronizers are not bypassed in test mode. The reset
pin clears a domain's own synchronizer at once and it releases at the second
edge of the group's clock, so the tester controls reset with a fixed latency
of two edges. Apart from the register handshake, a reset of one domain alone
clears only that domain.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it clears
     - Seen at the ports
   * - ``core_rst_n``
     - the pipeline, pending-line table, replay queue, credits, token
       buckets, registers, ``HOLD_STALL`` and counters; after release the
       tag and victim rows are invalidated for 256 cycles
     - ``xbar_req_ready``, ``dp_cmd_valid`` and ``mem_req_valid`` low
       during the reset and the invalidation, and ``mem_fill_credit`` low
       during the reset. During the invalidation ``mem_fill_credit`` only
       returns the credit of a fill return that is dropped. AHB accesses at
       the start of the reset complete as given below the table.
   * - ``fabric_rst_n``
     - the AHB slave, both halves of the register handshake and
       ``TENANT_HOLD``
     - ``ahb_hreadyout`` high and ``ahb_hresp`` OKAY from the first fabric
       edge of the reset; an
       access in progress is abandoned and the register it addressed is left
       either written or not
   * - ``test_rst_n``
     - the wrapper: the WIR to WS_BYPASS, the WBY, the boundary cells, the
       phase counter and the MBIST start bit
     - the functional ports are back in functional mode at once, without a
       ``test_clk`` edge

The AHB slave sees ``core_rst_n`` fall at the third rising ``fabric_clk``
edge after the pin falls, or at the fourth where the fall meets the setup or
hold window of the first edge. An access whose response (OKAY or ERROR) the
slave registers at the first or second fabric edge after the fall completes
as it would without the reset, because the core half of the handshake keeps
its read data and error flag. A write that so completes OKAY has taken
effect before the reset, which then clears the register that it wrote.
Every access still in progress at the edge at which the slave sees the
reset, including one whose address phase the slave took at the first or
second edge, and every access whose address phase comes while the slave
sees the core in reset, completes with the two-cycle ERROR response.

The crossbar, data partition and memory side are reset with ``core_rst_n``,
so the credit counts on both sides restart together.

A reset ends for the block when its synchronizer releases, at the second
rising edge of the domain's clock after the reset pin rises. The core then
invalidates the tags for 256 cycles, and ``xbar_req_ready`` rises in the
first cycle in which a request can be taken. The AHB slave accepts an
address phase from the first fabric edge after its reset has ended, which
is the third rising ``fabric_clk`` edge after ``fabric_rst_n`` rises; the
master must not start a transfer earlier. The AHB slave sees the core's
reset end at the third rising ``fabric_clk`` edge after ``core_rst_n``
rises, or at the fourth where the rise meets the setup or hold window of the
first edge. An access whose address phase comes before that edge gets ERROR,
and from that edge it is served. The registers can be read and written during the
invalidation that follows a core reset.

The WIR's update stage and the MBIST start bit are cleared directly by
``test_rst_n``, without ``test_clk``, so a slice whose tester is absent and
whose ``test_clk`` is stopped still starts in functional mode (second review,
case 2).

Wrapper
-------

The wrapper follows IEEE 1500 with ``test_clk`` as WRCK and ``test_rst_n``
as WRSTN. With ``test_selectwir`` high the three-bit WIR is selected;
otherwise the data register that the WIR's instruction names. A selected
register shifts from ``test_wsi`` towards ``test_wso`` on each rising
``test_clk`` edge with ``test_shiftwr`` high, captures on an edge with
``test_capturewr`` high, and updates on an edge with ``test_updatewr`` high.
``test_wso`` is the last shift stage of the selected register.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
     - Functional ports
   * - 0
     - WS_BYPASS
     - WBY, one bit
     - functional
   * - 1
     - WS_EXTEST
     - WBR
     - outputs driven by the WBR, inputs captured from the pins
   * - 2
     - WS_PRELOAD
     - WBR
     - functional
   * - 3
     - WS_INTEST
     - WBR
     - core inputs driven by the WBR, outputs held at the WBR
   * - 4
     - WP_INTEST
     - WBR; scan through ``test_si`` and ``test_so``
     - as WS_INTEST
   * - 5
     - WS_MBIST
     - MBIST register
     - functional; the macros belong to MBIST
   * - 6, 7
     - reserved
     - WBY
     - functional

The WBR has one cell for every functional port bit, 286 in all: 136 input
cells and 150 output cells. From ``test_wsi`` the cells are in this order:
``xbar_req_valid``, ``xbar_req_data[0]`` to ``[63]``, ``dp_cmd_credit``,
``mem_req_credit``, ``mem_fill_valid``, ``mem_fill_data[0]`` to ``[15]``,
``ahb_hsel``, ``ahb_haddr[0]`` to ``[11]``, ``ahb_htrans[0]`` and ``[1]``,
``ahb_hwrite``, ``ahb_hsize[0]`` to ``[2]``, ``ahb_hwdata[0]`` to ``[31]``,
``ahb_hready``, then ``xbar_req_ready``, ``dp_cmd_valid``,
``dp_cmd_data[0]`` to ``[47]``, ``mem_req_valid``, ``mem_req_data[0]`` to
``[63]``, ``mem_fill_credit``, ``ahb_hreadyout``, ``ahb_hresp``,
``ahb_hrdata[0]`` to ``[31]``; the last is next to ``test_wso``. A capture
loads an input cell from its pin and an output cell from the core's output
register.

The MBIST register has 21 bits. From ``test_wsi``: bit 0 is start, bits 1
to 10 are done and bits 11 to 20 are fail, for macros 0 to 9 (tag macros 0
to 3, victim macros 4 and 5, target banks 6 to 9). An update that changes
start from 0 to 1 starts MBIST on every macro, so a second run needs start
written 0 and then 1. A capture loads start, done and fail. A WIR update to
another instruction aborts a run and clears done. MBIST runs a
March C- test on ``core_clk`` and needs ``test_mode`` low and ``core_clk``
running. Every macro is done within 5,000 core cycles. A core reset must
follow MBIST before functional traffic.

Scan
----

With ``test_mode`` high every core and fabric register is clocked by its
scan group's clock, which is ``test_clk`` gated by the group's clock gate.
With ``test_se`` high the phase counter advances on every ``test_clk`` edge
and the gate of group g passes the edge only when ``test_phase`` is g, so
each group shifts once every four ``test_clk`` cycles. With ``test_se`` low
the counter holds 0 and every gate passes every edge, so a capture edge
reaches all groups at once. ``test_phase`` is 0 after ``test_rst_n`` and in
every cycle with ``test_se`` low, so the first edge after ``test_se`` rises
shifts group 0.

Chain *c* runs from ``test_si[c]`` to ``test_so[c]``. The chain lengths and
the order of their cells are in the scan description that the flow writes
with the final netlist. ``test_so[c]`` is driven by the last cell of chain
*c*. Scan is defined only with ``test_mode`` high and the WIR at WP_INTEST.
