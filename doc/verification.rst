Verification
============

The top-level testbench ``ainslie_l2_tb`` drives one ``ainslie_l2`` at its
ports and judges it against a reference model written from the interface
specification and the lookup pipeline chapter. It never looks inside the
design. You build it with Verilator (``--binary --timing``) and run it once
for each run in the table below. Every run ends with ``BENCH PASS`` as its
last line, or with ``BENCH FAIL`` and ``$error``.

Testbench
---------

The bench models everything around the slice.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - File
     - Contents
   * - ``tb/ainslie_l2_tb.sv``
     - Clocks, resets, the design, the port monitor, the watchdogs and the
       runs.
   * - ``tb/l2_xbar_driver.sv``
     - Crossbar: a request queue on valid/ready, with optional gaps. It is
       reset with ``core_rst_n`` and drops its queue then.
   * - ``tb/l2_partition_agent.sv``
     - Data partition: returns its initial command credits (8 to 31,
       chosen by the run) from a few cycles after ``core_rst_n`` rises, then
       one credit per command after a random delay. It can withhold credits
       and checks that no command leaves without a credit.
   * - ``tb/l2_memory_agent.sv``
     - Memory side: initial request credits (2 to 24), one credit back per
       request after a random delay, fill returns after a random latency
       with the check field, four fill credits. It completes the requests
       of one line in order, treats a writeback as complete when its EVICT
       command leaves, and can hold the fills of chosen lines.
   * - ``tb/l2_ahb_master.sv``
     - AHB-Lite master with pipelined address phases, IDLE transfers and a
       second slave that inserts wait states through ``ahb_hready``. It
       checks the slave's protocol in every cycle.
   * - ``tb/l2_tester.sv``
     - Tester: WIR and data register shifts, capture and update on
       ``test_clk``, and the scan controls.
   * - ``model/l2_ref_model.sv``
     - Reference model, the scoreboard of every run.

Core clock period comes from ``+period_ns`` (1.176 ns by default). The
fabric clock runs at 2.0 ns and the test clock at 4.0 ns, and a run can stop
the test clock low. Every run has a watchdog of 200 us of simulated time
and a progress watchdog that fails a run when requests are outstanding and
no command leaves for 8,000 core cycles.

Reference model
---------------

The model is fed by the monitor with every accepted request, command, miss
request and fill return, in that order within a cycle. It holds the tag
state as the ports show it: a way becomes pending at the grant (the fill
request) and valid at the FILL command, and it becomes dirty with a WRITE
command. It checks the following in every run.

* Every accepted request gets exactly one READ or WRITE command with its
  request ID, tenant, sector mask, set and kind, and no other command
  carries its ID.
* Commands of one line leave in acceptance order.
* A hit (merged 0) names the way that holds the line. A merged command
  names the entry whose FILL command came before it, with target slots
  0, 1, 2 and 3 in order, and the way of that FILL.
* Each grant sends one fill request, preceded by a writeback request with
  the same entry, tenant, way and sequence exactly when the victim is
  dirty. The sequence field counts up by one per grant. The class field is
  the tenant's ``MEM_CLASS``. No grant replaces a way that a pending entry
  holds, and no line has two pending entries.
* Each dirty grant gives one EVICT command, before the FILL command of the
  same entry. A FILL command follows an accepted fill return only.
* No line is valid in two ways. A line that fills into a second way marks
  the first one stale until a grant replaces it; a hit on a stale way or a
  stale way left at the end of a run fails.
* Register reads and ERROR responses match the register map, the
  ``WAY_QUOTA`` and ``MSHR_RESERVE`` rules and the counters. ``HITS`` counts
  the commands with merged 0, ``MISSES`` the target-0 commands and
  ``MERGES`` the other merged commands. ``FILL_CHECK_ERRORS`` counts the
  returns with a wrong check field or an entry that waits for no fill.
  Counters are compared when the slice is idle.

When a request is accepted while nothing is outstanding, its outcome is
exact and the model predicts it: a hit in the way that holds the line, or a
miss into the victim of the victim-choice rules (invalid ways first, then
the pseudo-LRU walk, within the way quota), with a writeback exactly when
that victim is dirty. The model updates the pseudo-LRU bits on every hit
and at every grant. Where requests overlap in a set, it stops predicting
victims in that set and keeps the other checks.

The agents and the monitor add these checks: command and request credits
are never overdrawn, fill credits never come back beyond four, more than
``MSHR_ENTRIES`` fill requests are never outstanding, the reset windows
below hold, and the AHB protocol rules below hold.

Runs
----

A run is chosen with ``+test=NAME``. The random run also takes
``+seed=N``. All ten runs together take under 3 seconds in Verilator.

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - Run
     - What it does and checks
     - Covers
   * - ``+test=basic``
     - ID, CONFIG and STATUS after reset. Sixteen serial misses fill set 5
       in way order, then an uncontended read hit (figure
       ``hit_latency_cycles``, 4 required). Write hits, then 32 misses that
       replace ways by the pseudo-LRU walk with dirty victims, each
       followed by a read of an older line whose hit or miss is predicted.
       Way quota 2 for one tenant, write misses and their writebacks, and
       200 pipelined requests.
     - R7 (a replaced tag never hits), victim choice, hit latency
   * - ``+test=workload``
     - 256 back-to-back read hits (figures ``hit_stream_lookups`` and
       ``hit_stream_cycles``, which must be equal). 131 hits of which 64
       are first writes to clean lines (figures ``tag_write_stream_*``,
       one slot per tag write). 1,280 misses from all eight tenants over 48
       sets, a quarter of them writes, so that dirty victims are evicted
       (figures ``miss_window_start_ns`` and ``miss_window_end_ns`` bound
       the power window).
     - throughput target, R8
   * - ``+test=merges``
     - Two misses one cycle apart and a third 300 cycles later to one line
       while the tenant has no fill token: one entry, slots 0 to 2, one
       fill request. Six requests to one line with its fill held: four
       merge, two park and then hit. Four lines of seven requests each with
       fills held, more than the replay queue holds, with STATUS polled.
       Seven requests on one held line beside a 128-hit stream of another
       tenant, which must take 128 cycles. A wrong check field and a return
       for an idle entry. A full set of dirty lines evicted. 800 random
       requests on two sets.
     - R1, R3, R4, fill check errors
   * - ``+test=qos``
     - With two memory credits returned slowly, 32 dirty victims and clean
       misses. Then a core reset gives 16 credits. Fill bucket with rate 0
       grants exactly its burst of 16; rate 16 gives grants 14 to 18 cycles
       apart; burst 2 caps stored tokens. A zero writeback bucket holds a
       dirty grant. Quota 1 with the only way pending, and a set with all
       16 ways pending: the parked miss is granted when an entry of the set
       is freed, into that way. Write then read of one line parked behind
       a tenant's two queued entries. MSHR reserve 10 for one tenant: a
       borrowing tenant stops at 30 MSHRs and the reserving tenant still
       gets 5. Reserves raised during traffic with STATUS polled.
     - R5, token buckets, credits, quotas, S3 (case 3), S4 (case 4), S5
       (case 5)
   * - ``+test=ordering``
     - Partition credits withheld, then writes and reads to the same lines
       queued behind ten hits, then released. A write parked on a dirty
       victim whose writeback waits for a token, with a younger read of the
       same line. 1,500 random requests on two sets while credits are
       withheld and released at random.
     - R2
   * - ``+test=resets``
     - A miss whose fill is held, then a core reset in mid-traffic with an
       AHB write in progress (must end with ERROR), an AHB access started
       during the reset (ERROR), STATUS and a register write during the
       invalidation. The request waiting at the release must be taken in
       the first cycle ``xbar_req_ready`` is high, and the line allocated
       before the reset must miss. A fabric reset in mid-traffic and
       mid-write, then a read whose address phase is on the third fabric
       edge after the release. A test reset in mid-shift and mid-traffic,
       then a WBY shift in the first test cycle after it.
     - R6, S1 (case 1)
   * - ``+test=ahb``
     - Reset value of every register, read-back of every read-write
       register with unused bits set, ERROR for every other size, unaligned
       and unmapped addresses and writes to read-only registers, each
       followed by a full read-back. Quota and reserve limits. Four rounds
       of back-to-back transfers mixed with IDLE transfers and another
       slave's wait states. Counters after traffic, CONTROL writes of 0 and
       1, and counter reads during traffic.
     - R10, R11, counters
   * - ``+test=wrapper``
     - WBY and WIR lengths, codes 6 and 7, the MBIST register length,
       WS_PRELOAD with traffic running, WS_INTEST (outputs held, pins
       isolated from the core, capture of an idle core), WP_INTEST with the
       scan phase counter, WS_EXTEST (outputs from the WBR, inputs captured
       from the pins), then WS_EXTEST with ``test_clk`` stopped and a test
       reset, after which traffic must run.
     - every wrapper instruction, S2 (case 2), S6 (case 6)
   * - ``+test=mbist``
     - Traffic, then MBIST started through the WS_MBIST register. Tag
       macros must not report done right after the start, and every macro
       must report done without fail after 5,000 core cycles. A core reset
       follows, then traffic.
     - R7 (MBIST on every macro)
   * - ``+test=random +seed=1``
     - Random quotas (3 to 16), buckets, classes and reserves, then 4,000
       random requests on three sets with random credit stalls and STATUS
       polled.
     - all model checks under collisions

Two of the twelve runs that the sign-off allows are left for tests that
come from counterexamples of the protocol models.

Protocol and reset checks
-------------------------

The AHB master checks that ``ahb_hreadyout`` is low in the first data-phase
cycle of every transfer to the slice, that an ERROR response takes two
cycles with ``ahb_hreadyout`` low in the first, that IDLE transfers and
cycles without a transfer to the slice get a zero-wait OKAY, and that
``ahb_hreadyout`` is high with OKAY in every fabric cycle of a fabric reset.
No transfer may take more than 2,000 fabric cycles.

From ``core_rst_n`` falling until ``xbar_req_ready`` first rises, the
monitor requires ``dp_cmd_valid``, ``mem_req_valid`` and
``mem_fill_credit`` low, and ``xbar_req_ready`` low while the reset pin is
low. ``xbar_req_ready`` must rise 256 to 266 core cycles after the release.
``test_phase`` must be 0 as soon as ``test_rst_n`` falls, without a
``test_clk`` edge.

Choices where the specification is open
---------------------------------------

* The WIR is taken with bit 0 next to ``test_wsi``, as the specification
  states for the MBIST register and the WBR, so the code is shifted in
  most significant bit first.
* The memory side returns the fill of a dirty grant only after the grant's
  EVICT command, because the data partition reads the old line out before
  the new one is written. This also makes a writeback complete before a
  later fill of the same line.
* The first grant after a reset may carry any sequence value. Only the
  step of one per grant is checked.
* The pseudo-LRU bits are taken to change on hits and allocations only,
  not on merged target commands.
* With ``test_mode`` high the test reset may bypass its synchronizer, so
  the phase counter may count from the first or the third edge after the
  release.

Not covered
-----------

* Scan shift through the chains and the balance of the scan groups (R9).
  The RTL has no stitched chains, so chain checks run on the netlist in
  the flow.
* The cell count ceiling (R12), which is a synthesis figure.
* Victim choice while misses of one set overlap, counter values while
  traffic runs, and the exact cycle of grants against the token buckets
  beyond the spacing checked in the qos run.
* The ``dp_cmd_data`` and ``mem_req_data`` values in cycles without valid.
* MBIST fault detection: the macros have no fault to find, so only done
  and a clear fail are seen.

Results on the current RTL
--------------------------

The runs were made on the RTL and its macro models with Verilator 5.046.

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Run
     - Result
     - Failure
   * - ``basic``
     - pass
     -
   * - ``workload``
     - pass
     -
   * - ``merges``
     - pass
     -
   * - ``qos``
     - fail
     - ``xbar_req_ready`` is still high at the first core edge after
       ``core_rst_n`` falls.
   * - ``ordering``
     - pass
     -
   * - ``resets``
     - fail
     - ``ahb_hreadyout`` is still low at the first fabric edge after
       ``fabric_rst_n`` falls during a transfer.
   * - ``ahb``
     - pass
     -
   * - ``wrapper``
     - fail
     - ``test_phase`` is not cleared until a ``test_clk`` edge after
       ``test_rst_n`` falls, and ``xbar_req_ready`` as in ``qos``.
   * - ``mbist``
     - fail
     - ``xbar_req_ready`` as in ``qos``.
   * - ``random``
     - pass
     -

The figures were ``hit_latency_cycles`` 4, ``hit_stream_lookups`` 256 and
``hit_stream_cycles`` 256, and 195 cycles for 131 lookups and 64 tag writes.
