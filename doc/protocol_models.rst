Protocol models
===============

The ordering and replay rules of the miss protocol are checked in two Murphi
models under ``formal/``, run with the rumur model checker. The message model
(``messages.m``) treats the slice as one agent that exchanges requests,
commands, miss requests, fill returns and credits with the crossbar, the data
partition and the memory side. The pipeline model (``pipeline.m``) steps the
lookup pipeline of the lookup pipeline chapter one core cycle at a time, with
its tag, victim, pending-line and replay tables. Both models check the
specification together with the changes proposed under Counterexamples. Each
change is a constant at the top of its model, so you can set it false to get
the counterexample back.

Running the models
------------------

``make model`` at the top level, or ``make -C formal``, generates each
verifier with rumur, compiles it with ``cc -O2 -mcx16`` and runs it with four
threads and a limit of 300 s. A model fails when it reports an error or is
still running at the limit. Logs and verifiers are written to
``build/formal/``. The make target installs nothing. On Debian you install the
checker with ``apt-get install rumur``. CI does not run the models.

``make -C formal counterexamples`` runs the specification as written, one
configuration per counterexample, and fails unless each of them reports its
error.

Message model
-------------

The crossbar sends requests of a read or a write to a line. The slice decides
a request when no older request of its line is still undecided, which stands
for the replay order of the pipeline, and applies rules 2 to 8 of the outcome
table at once. A hit sends its READ or WRITE command. A merge stores the
target in its entry. An allocation writes the tag, owner and pseudo-LRU bit at
once and holds the victim line when the victim is dirty. A request whose rule
parks it simply stays undecided.

The QoS grant may pick any QUEUED entry that has an MSHR, memory credits, an
empty east port and, for a dirty victim, evict-queue room. Tokens are left to
the checker, so a tenant can wait for any time. The east port sends the
writeback request and then the fill request. The evict queue and the fill
sequencer send EVICT, FILL and the target commands north, each with a
data-partition credit. The data partition executes commands in order and
returns one credit per command. The memory side completes a request when no
older request of its line is waiting. A writeback completes once its EVICT
data has arrived, and a fill hands its data to the data partition and sends
the fill return.

Every message is checked against the state of its receiver. A fill return for
an entry that is not ISSUED, a FILL command without fill data, a second EVICT
for one entry, a credit above the initial count and a writeback request
without a held victim are errors.

Pipeline model
--------------

One rule is one core cycle. Its inputs are a crossbar request (or none), a
data-partition credit return, one fill return from the memory side and the
tenant whose token bucket allows a grant. Every register reads the state at
the start of the cycle and is written at its end.

The model contains the following.

* A two-entry skid buffer and the stages L1, L2 and L3, with the arbiter
  priority of the specification and a credit taken at L1 by every operation
  except a tag write.
* The R3 admission rule, counting the new requests in L1, L2 and L3.
* The tag row and victim row read in L1, the line, set and dirty-victim
  compare of L2 against the pending-line table, and at L3 the last two tag-row
  and victim-row updates, the reread of the entry found by the line compare
  and the compare with the allocations of the two cycles before.
* Outcome rules 1 to 8, victim choice with quotas, invalid ways first and the
  pseudo-LRU bit.
* The replay queue with its age order, the five events, the history of the
  current cycle and the two before, woken replays that keep their entry and
  their place, and oldest-first re-entry.
* The tag write in the L1 slot after L3, the QoS grant, the east port, the
  evict queue, the fill sequencer and the free of an entry by its last target
  command.
* A data partition that executes each command as it leaves L3 and returns its
  credit later, and a memory side as in the message model.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Parameter
     - Message model
     - Pipeline model
   * - Tenants
     - 2
     - 2
   * - Sets, ways
     - 1, 2
     - 1, 2 (1 in ``pipeline_one_way``)
   * - Lines of the set
     - 2
     - 2
   * - Way quota of tenants 0 and 1
     - 1, 2
     - 1, 2
   * - Pending entries, MSHRs, queued entries per tenant
     - 2, 1, 1
     - 2, 1, 1
   * - Targets per entry
     - 2
     - 2
   * - Replay entries
     - none (per-line order)
     - 2 (1 in ``pipeline_one_replay``)
   * - Requests in the slice at once
     - 3
     - 2
   * - Data-partition, memory-request and fill credits
     - 2, 2, 1
     - 2, 2, 1
   * - Evict queue, fill queue
     - 1, 1
     - 1, 1

With quota 1, tenant 0 must replace its own way when it owns one, so two lines
give both the invalid-way and the victim case. Two pending entries are enough
because each entry holds one of the two ways. The request limit counts
requests that are accepted and have not yet had their command. A limit of 3
in the pipeline model did not finish within 300 s.

Data are kept as the age of a version of a line rather than as a value, where
age 0 is the last write accepted and age 3 stands for every older version.
The order of one line's commands is kept as the position of each request
among its line's requests that the data partition has not yet taken. Both
are renumbered as requests are accepted and served, so the state does not
grow with time and no two different versions can look alike.

Properties
----------

.. list-table::
   :header-rows: 1

   * - Property
     - Messages
     - Pipeline
     - Checked as
   * - No line valid in two ways
     - yes
     - yes
     - invariant, on the row that the pending tag write will leave
   * - One pending entry per line, and its way holds its line
     - yes
     - yes
     - invariants
   * - No allocation of a way that a pending entry holds
     - by construction
     - yes
     - assertion at rule 8
   * - A read returns the last write of its line in acceptance order
     - yes
     - yes
     - assertion in the data partition
   * - One line's READ and WRITE commands in acceptance order, none lost or
       doubled
     - yes
     - yes
     - assertion in the data partition
   * - Writeback request before any fill request of the victim line
     - yes
     - yes
     - assertion at the east port
   * - EVICT of an entry before its FILL
     - yes
     - yes
     - assertion at the FILL command
   * - Every accepted request gets its command
     - yes
     - yes
     - liveness (from every state a state with no request left is reachable)
       and deadlock detection
   * - Replay queue never overflows
     -
     - yes
     - assertion at parking
   * - No parked operation waits for an event that can no longer come
     -
     - yes
     - invariant on every parked, unwoken entry
   * - A parked operation is not passed by a younger one of its line
     -
     - yes
     - assertion when an operation completes at L3
   * - Credits are conserved
     - yes
     - yes
     - assertions and an invariant

The checks were seen to fail on bad input in the message model. Without rule
2 it reports a fill request ahead of the writeback, and with that assertion
removed a stale read. A grant that never takes an entry with a dirty victim
is reported as a deadlock, and a grant that never serves tenant 1 fails the
liveness property when deadlock detection is off.

Results
-------

The last runs of ``make -C formal``, with four threads, gave the following.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
   * - ``messages``
     - 488,187
     - 1,510,826
     - 13 s
   * - ``pipeline``
     - 517,243
     - 1,727,843
     - 158 s
   * - ``pipeline_one_way``
     - 70,921
     - 199,485
     - 25 s
   * - ``pipeline_one_replay``
     - 172,997
     - 541,695
     - 50 s

Most of the pipeline run time is the liveness proof that follows the search.

Counterexamples
---------------

Four counterexamples show holes in the specification. Each is a directed
bench case under ``tests/cases/`` (``protocol_*.txt``).

**FILL ahead of EVICT.** (Both models, ``EVICT_BEFORE_FILL``.) Tenant 0 reads
A, which fills way 0, and writes A. It then reads B, which takes way 0 with
the dirty victim A. The grant sends the writeback request for A and the fill
request for B while every data-partition credit is out. The memory side
returns the fill of B at once, because its writeback of A waits for the EVICT
data. When a credit returns, the fill sequencer wins L1 over the evict queue,
so the FILL of B overwrites way 0 before the EVICT reads A out, and A's
written data is lost. The models hold the fill sequencer while any EVICT is queued.
Since the evict command is queued at the grant, it then always leaves L3
before the fill command of its entry. The specification adopts the narrower
rule that the RTL implements: the sequencer holds a FILL only while its own
entry's EVICT is queued. An EVICT of another entry names another way, which
no FILL of this entry can touch, so the narrower rule keeps the same order
for every entry; the models check the stricter rule and not this one.

Bench case ``protocol_fill_before_evict.txt``: quota 1 for tenant 0, read A,
write A, read B, hold credit returns while other requests use up the credits,
let the memory side return the fill of B before the writeback data, then
return one credit. The EVICT of B's entry must come before its FILL.

**Dirty victim missed one cycle after its allocation.** (Pipeline model,
``FORWARD_ALLOCATED_VICTIM``.) Tenant 0 (quota 1) reads and writes A, so A is
dirty in way 0. It reads B, and tenant 1 reads A in the next cycle. B
allocates way 0 and holds the dirty victim A. The L2 compare of the read of A
ran before that allocation, and the L3 compare with the recent allocations
looks only at their new line, so rule 2 does not apply. A misses in the
forwarded row and allocates way 1. Tenant 0 has no writeback token, tenant 1
is granted, and the fill request for A goes east ahead of A's writeback. The
memory side returns the old A. The model also compares the line at L3 with
the dirty victim line of the allocations of the two cycles before.

Bench case ``protocol_stale_victim.txt``: as above, with tenant 0's writeback
bucket set to burst 0 before B, and the two reads sent back to back.

**Held way missed one cycle after its allocation.** (Pipeline model,
``FORWARD_ALLOCATED_WAY``, shown with one way.) Tenant 0 reads A and tenant 1
reads B in the next cycle. A takes way 0. The set compare of B ran before
that allocation, so way 0 does not look held, the forwarded row shows it
valid and owned by tenant 0, and tenant 1 is below its quota, so B takes way
0 as well. Two pending entries then hold one way. With two ways the same
needs a third line whose entry holds the other way. The model also treats the
ways allocated in the two cycles before as held at L3.

Bench case ``protocol_stale_way.txt``: fill all 16 ways of a set, then hold
15 of them with granted misses whose fills the memory side holds, and send
two misses of two tenants back to back. The second must park on ``set``.

**Fill data of a reused entry.** (Message model, ``FILL_DATA_DEPTH``.) A miss
on entry 0 gets its fill, and the FILL and the READ leave the slice but wait
in the data partition. The entry is freed, a miss on another line takes entry
0 again and is granted, and the memory side delivers the new data for entry 0
while the first FILL has not yet been executed. A data partition that holds
one fill per entry loses the first data. The model keeps the fill data of an
entry in arrival order, two deep, which is enough at two data-partition
credits.

Bench case ``protocol_fill_data_reuse.txt``: a data-partition model that
executes commands late, with entry reuse and an immediate fill return.

The following counterexamples were faults of the models and were fixed in
them. In the message model, targets already sent were still renumbered after
their command left. In the pipeline model, the L1 candidate copied its request
before the L3 command of the same cycle renumbered that line's requests, and
an in-flight woken replay lost the line that rule 1 compares with.

Decisions
---------

The specification leaves the following choices open. The models take the
smallest one that agrees with it.

* A tag write reaches the tag macro at the end of its L1 cycle. An operation
  in L1 reads the rows as they stand at the start of its cycle.
* Forwarding applies the tag-row and victim-row updates made at L3 in the two
  cycles before, the newest one winning, because each update holds a whole
  row.
* The event history holds the events of the current cycle and of the two
  cycles before. A grant or a writeback request in the cycle in which an
  operation parks wakes it.
* An entry woken in a cycle can re-enter L1 from the next cycle.
* Only the entry that the L2 line compare found is reread at L3. The set
  compare and the dirty-victim compare come from L2. The tenant's queued count
  is read at L3.
* A grant is allowed while the east port holds at most one request, which it
  sends in that cycle.
* A new replay entry and a new pending entry are the lowest-numbered free
  ones. Age in the replay queue is acceptance order.
* An operation woken and in flight keeps its line in its replay entry, so that
  rule 1 sees it.
* The fill sequencer reads the entry's target count in L1 when it issues each
  target command.
* Data and memory sides execute requests as the interface chapter allows: the
  data partition in command order, the memory side in order per line.

What the models leave out
-------------------------

The models have one set, so the set compare of L2 always matches and the
``set`` event is raised by every free. The tag array has one macro, so
forwarding never has to keep updates of two macros apart. Sector masks,
request IDs and the command fields other than kind, way and entry are left
out. Token buckets, rates, bursts, reserves and the round-robin pointer are
replaced by a free choice of the granted tenant, which covers every order the
arbiter can give but not its fairness. The fill queue and the evict queue
have one entry, and each tenant one queued entry. The invalidation sweep after
a core reset, the reset itself, MBIST, the AHB registers and counters, and the
``FILL_CHECK_ERRORS`` path (a return with a wrong check field) are not
modelled. The data partition of the pipeline model executes each command as
it leaves L3, so the fill-data reuse case is checked only in the message
model. Only two requests can be in the pipeline model at once, so the replay
queue overflow of R3 with three parking requests is not reached there. The
one-entry replay configuration checks the admission rule at the size where
the queue can fill.
