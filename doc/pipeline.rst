Lookup pipeline and miss control
================================

This chapter specifies how an operation moves through the slice, cycle by
cycle, and how a miss becomes a memory request and a fill. The ports, field
layouts and registers it refers to are in the interface specification.

Operations
----------

Every cycle the lookup arbiter starts at most one operation. An operation is
one of the following.

.. list-table::
   :header-rows: 1

   * - Operation
     - Source
     - Reads
     - Result at L3
   * - Tag write
     - L3 of the cycle before (allocation, first write to a clean line),
       or the invalidation sweep after a core reset
     - nothing; writes one tag row
     - none
   * - Fill command
     - fill sequencer, one per fill return
     - pending entry
     - FILL command north
   * - Target command
     - fill sequencer, one per merged target after the fill command
     - target macros (bank k, row of the entry)
     - READ or WRITE command north; the last one frees the entry
   * - Evict command
     - evict queue, one per dirty grant
     - pending entry
     - EVICT command north
   * - Woken replay
     - replay queue
     - tag row, victim row, pending-line table
     - as a lookup
   * - Lookup
     - ingress skid buffer (a new crossbar request)
     - tag row, victim row, pending-line table
     - hit command, merge, allocation, or parking

The arbiter's priority is: tag write, then the fill sequencer, then the evict
queue, then a woken replay, then a new request. A tag write must go in the
slot right after the operation that asked for it leaves L3, so it always wins.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - I
     - The crossbar request is registered behind its boundary cell and pushed
       into the four-entry skid buffer. ``xbar_req_ready`` is a register that
       is high while at least two skid entries are free after the pushes and
       pops of the current cycle, so a request sent in the cycle after ready
       falls always has room.
   * - L1
     - The arbiter picks the operation and drives the addresses of the four
       tag macros, the victim macro of ``set[7]`` and, for a target command,
       the target bank. The line address is registered in one copy for each
       eight pending-line entries, for the CAM compare in L2. An operation
       that can send a north command takes a data-partition credit here.
   * - L2
     - The macros are read. Each tag macro compares its four ways at its own
       pins (tag equal and valid). The pending-line table compares the line
       with every entry, the set with every entry, and the line with the
       held victim line of every entry whose writeback has not been sent.
       The owner IDs of the row are compared with the tenant and counted.
   * - L3
     - The outcome is decided with forwarded state, the table, replay queue
       and victim row are updated, and a north command is built. An
       operation that sends no north command returns its credit.
   * - O
     - The command is registered at the north port.

A request accepted at clock edge n is in I from edge n, L1 from n+1, L2 from
n+2, L3 from n+3, and its hit command is on ``dp_cmd_valid`` from edge n+4:
a latency of four core cycles. The pipeline never stalls after L1, and one
lookup per cycle is sustained on read hits as long as data-partition credits
are available.

L1 starts a lookup or woken replay only when a data-partition credit is
available. Fill, target and evict commands also need a credit; a tag write
does not. L1 admits a new request only while the replay queue has more free
entries than the new requests in L1, L2 and L3 together, because each of
them may have to park (review finding R3).

Outcome of a lookup at L3
-------------------------

A lookup and a woken replay are decided by the first rule that applies.

.. list-table::
   :header-rows: 1

   * - Rule
     - Condition
     - Outcome
   * - 1
     - An older operation on the same line holds a replay-queue entry
       (parked, or woken and still in flight)
     - Park behind the youngest such entry (event ``behind``).
   * - 2
     - The line is the dirty victim held by a pending entry whose writeback
       request has not been sent
     - Park until that writeback request is sent (event ``writeback``).
   * - 3
     - The line has a pending entry that has not received its fill, and the
       entry holds fewer than four targets
     - Merge: the target goes into bank *k*, row *e*, and the entry counts
       *k* + 1 targets. A write into a clean line also queues a tag write
       that sets the dirty bit.
   * - 4
     - The line has a pending entry that is full, or that has received its
       fill
     - Park until the entry is freed (event ``free``); the operation then
       hits.
   * - 5
     - The line is valid in the tag row
     - Hit: a READ or WRITE command north. The pseudo-LRU bits point away
       from the way. A write to a clean line queues a tag write that sets
       the dirty bit.
   * - 6
     - The tenant already holds two queued entries
     - Park until one of them is granted (event ``queue``).
   * - 7
     - No way of the set is a legal victim
     - Park until an entry of this set is freed (event ``set``).
   * - 8
     - otherwise
     - Allocate: take a free pending entry, state QUEUED, with the line,
       tenant, victim way, and the victim's tag and dirty bit. Target 0 is
       written. The tag of the new line is written into the victim way
       (valid, dirty if the request is a write) in the next L1 slot, and
       the owner ID and pseudo-LRU bits are written at once.

Parking returns the data-partition credit. A new operation that parks takes
a free replay entry. A woken replay that parks again keeps its own entry and
its place, and only its event changes, so a younger operation on its line
cannot pass it (second review, case 4). An operation leaves the replay queue
only when it completes at L3, and only then are the operations parked behind
it woken.

Victim choice
-------------

A way is a legal victim for tenant *t* when no pending entry holds it and,
if *t* already owns as many valid ways of the set as its quota, the way is
valid and owned by *t*. Among legal victims an invalid way is taken first,
the lowest-numbered one. Otherwise the pseudo-LRU tree is walked from the
root: at each node the walk goes the way the node's bit points if that side
holds a legal victim, and the other way if not. The tree has 15 bits; bit 0
is the root, node *i* has children 2\ *i*\ +1 and 2\ *i*\ +2, a bit of 0 points
to the lower half, and an access sets each node on the way's path to point
away from it. Only a hit (rule 5) and an allocation (rule 8) move the
pseudo-LRU bits. A merge, a FILL command and a target command leave them.

Events that wake parked operations
----------------------------------

.. list-table::
   :header-rows: 1

   * - Event
     - Raised when
     - Wakes
   * - ``behind``
     - an operation completes at L3 and frees its replay entry
     - the operation parked behind that entry
   * - ``writeback``
     - the writeback request of entry *e* leaves the east port
     - operations waiting on entry *e*'s writeback
   * - ``free``
     - entry *e* is freed after its last target command
     - operations waiting on entry *e*
   * - ``queue``
     - a grant turns a queued entry of tenant *t* into an MSHR
     - operations of tenant *t* waiting for a queued entry
   * - ``set``
     - any pending entry of set *s* is freed
     - operations waiting for a victim in set *s* (second review, case 3)

An event raised while a parking operation is between L2 and the replay queue
would otherwise be lost. The replay queue therefore compares each operation
that parks with the events of the last three cycles and marks it woken at
once if one matches. Woken entries re-enter L1 oldest first.

Forwarding
----------

Tag, victim and pending-line state written at L3 is seen by the two
operations behind it. L3 keeps the last two tag-row updates (set, macro, new
row) and the last two victim-row updates, and applies them to an operation of
the same set before it decides. The tag write issued for an allocation writes
the row that its own lookup read, with these updates applied, so no update is
lost. Pending-line table updates (allocation, merge count, grant, fill,
free) take effect at the end of the L3 cycle and are visible to the next
operation at L3, because L3 rereads the entry state chosen by the L2 compare.
The L2 compares of an operation ran before the allocations of the two
operations ahead of it, so L3 also compares against those allocations:

* its line with each allocation's new line (the operation then merges or
  parks on that entry);
* its line with each allocation's dirty victim line (the operation then
  parks on that entry's writeback);
* its set with each allocation's set, and treats the way taken as held when
  it chooses a victim.

The protocol models found each of these three cases; without them a line
could be read from memory before its writeback, or two entries could hold
one way.

Pending-line table
------------------

The table holds ``MSHR_ENTRIES`` + 16 entries (56 at the planned size).

.. list-table::
   :header-rows: 1

   * - State
     - Meaning
     - Next
   * - FREE
     - unused
     - QUEUED at allocation
   * - QUEUED
     - waiting for a grant; holds the victim's tag if the victim is dirty
     - ISSUED at grant
   * - ISSUED
     - an MSHR: the miss request has gone or is going east
     - FILLED when its fill return is accepted
   * - FILLED
     - the fill sequencer owns the entry
     - FREE after its last target command leaves L3

A tenant holds at most two QUEUED entries, so at most 16 are queued. At most
``MSHR_ENTRIES`` entries are ISSUED or FILLED, because no grant is made when
that many MSHRs are in use, whatever the tenant's credits (second review,
case 5). The table therefore never lacks a free entry when rule 8 allocates.

QoS arbiter
-----------

Each tenant has a fill token bucket, a writeback token bucket and an MSHR
reserve. A bucket gains ``rate``/256 tokens per core cycle (an eight-bit
accumulator adds ``rate`` each cycle and a carry adds one token) and holds at
most ``burst`` tokens. Every cycle the arbiter looks at the oldest QUEUED
entry of each tenant. That entry is eligible when all of these hold:

* the tenant has a fill token, and a writeback token if the victim is dirty;
* fewer than ``MSHR_ENTRIES`` MSHRs are in use;
* the tenant is below its reserve, or borrowing one MSHR still leaves room for
  every other tenant's unused reserve (in use + 1 + the sum of every other
  tenant's reserve minus its use, where positive, is at most
  ``MSHR_ENTRIES``);
* one memory request credit is available, or two for a dirty victim;
* the east port holds no second request of the previous grant, and, for a
  dirty victim, the evict queue has room.

A round-robin pointer picks one eligible tenant, starting after the tenant
granted last. The grant, the decrement of that tenant's tokens and memory
credits and the increment of its MSHR count are registered in the same
cycle, and the next cycle's eligibility is computed from the updated counts,
so back-to-back grants see the new counts.

A grant turns the entry into an MSHR (ISSUED) and raises the ``queue`` event
for its tenant. The east port sends the writeback request first if the
victim is dirty, then the fill request, one per cycle. A dirty grant also
queues an evict command for L1.

Fill sequencer
--------------

A fill return is accepted into a four-entry queue, and its entry becomes
FILLED. The sequencer takes the oldest return and issues its fill command,
but not while the entry's EVICT command is still in the evict queue, because
the FILL would overwrite the victim's data before the EVICT reads it out
(the memory side may return a fill before the writeback data arrives). It
then issues one target command for each target the entry holds, in target order,
and pops the return. The last target command frees the entry at L3, which
raises the ``free`` and ``set`` events, and a ``mem_fill_credit`` pulse goes
east when the return is popped.

Core reset
----------

For 256 core cycles after the core reset synchronizer releases, the
slice writes every tag row with all ways invalid and every victim row with
owner 0 and pseudo-LRU bits 0, one row per cycle, and keeps
``xbar_req_ready`` low. Tags therefore never survive a core reset, so a
line allocated before the reset cannot hit afterwards (second review,
case 1). MBIST leaves arbitrary data in the macros, so a core reset must
follow MBIST before functional traffic.
