Verification
============

The top-level testbench ``ainslie_l2_tb`` drives one ``ainslie_l2`` at its
ports and judges it against a reference model written from the interface
specification and the lookup pipeline chapter. It never looks inside the
design, as the sign-off requires of the bench. A second bench of the same
top, listed as an extra bench in the sign-off configuration, adds
``tb/l2_inside_binds.sv``, which binds a fault module into each macro model,
so that MBIST can be run with one cell stuck, and a watch onto the
wrapper's boundary shift stages (section Wrapper watch). The extra bench
counts for coverage and mutants, but not at a release. You build it with
Verilator (``--binary --timing``) and run it once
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
   * - ``tb/l2_inside_binds.sv``
     - The binds of the extra bench alone.
   * - ``tb/l2_fault_pkg.sv``
     - The stuck cell that a run asks for, and the counts of the watch.
   * - ``tb/l2_macro_fault.sv``
     - Bound into every macro model. The instance whose path holds the
       place that the run names (``u_targets.g_bank[2]``, for example) sets
       one bit of one row to its stuck value before every rising edge, so
       every read and every write sees the cell stuck.
   * - ``tb/l2_boundary_watch.sv``
     - Bound into ``l2_wrapper``: the shift-stage assertions of section
       Wrapper watch.
   * - ``tb/l2_xbar_driver.sv``
     - Crossbar: a request queue on valid/ready, with optional gaps. It is
       reset with ``core_rst_n`` and drops its queue then.
   * - ``tb/l2_partition_agent.sv``
     - Data partition: returns its initial command credits (8 to 31,
       chosen by the run) from a few cycles after ``core_rst_n`` rises, then
       one credit per executed command after a random delay. It executes
       commands in order and holds the data of every line, so it checks
       the data of each READ, takes for each FILL the oldest fill data of
       the entry and reads the victim out at each EVICT. It can withhold
       credits or return them one at a time, can hold execution, and checks
       that no command leaves without a credit.
   * - ``tb/l2_memory_agent.sv``
     - Memory side: initial request credits (2 to 24), one credit back per
       request after a random delay, fill returns after a random latency
       with the check field, four fill credits. It completes the requests
       of one line in order, completes a writeback when the data of its
       EVICT arrives, delivers the line's data to the partition with each
       fill return and can hold the fills of chosen lines.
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
each clock low. Every run has a watchdog of 200 us of simulated time
and a progress watchdog that fails a run when requests are outstanding and
no command leaves for 8,000 core cycles. The sizes (``MSHR_ENTRIES``, table,
replay and queue entries, tenants, ways) are taken from ``l2_pkg``, so the
bench follows a change of ``MSHR_ENTRIES`` without edits.

Add ``+trace=N`` to print every request, command, miss request, fill return
and credit at the ports from core cycle N on.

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
* A fill request for a line is never sent while a dirty copy of the line
  waits in another way for its writeback, and a writeback is never sent for
  a line whose fill request is outstanding.
* No two pending entries hold one way. A grant may not replace a way whose
  FILL has not yet come, a FILL must name the way of the latest grant of
  that way, and a FILL may not bring a line that another way holds valid
  or pending.
* At each grant the model counts the valid ways of the set that the
  grant's tenant owns, from the tenant field of earlier grants. When that
  count is at least the tenant's ``WAY_QUOTA``, the grant must replace a
  way that the tenant owns, and after the grant the tenant owns no more
  than the larger of its quota and its count before. Allocations are seen
  only at their grants, so the check is made only when no other request
  of the set is outstanding for a line that is neither pending nor valid,
  and the quota was last written before the line's first request was
  accepted.
* No line is valid in two ways. A line that fills into a second way marks
  the first one stale until a grant replaces it; a hit on a stale way or a
  stale way left at the end of a run fails.
* Register reads and ERROR responses match the register map, the
  ``WAY_QUOTA`` and ``MSHR_RESERVE`` rules and the counters. ``CONFIG`` is
  built from the sizes in ``l2_pkg`` and the metal revision (0x10083222
  for ``MSHR_ENTRIES`` = 34 in the bench of release 1.3, 0x00083222 in
  1.2's). The model does not predict ``STATUS`` bit 1, which the
  hold-stall steps check instead. ``HITS`` counts the commands with merged 0, ``MISSES`` the target-0
  commands and ``MERGES`` the other merged commands. ``FILL_CHECK_ERRORS``
  counts the returns with a wrong check field or an entry that waits for no
  fill. Counters are compared when the slice is idle.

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

The data of a line is a bench value, not real data: the line address
until the line is written, and a new number at each WRITE. The memory side
keeps the value of each line and changes it only with writeback data. The
partition keeps fill data in arrival order, and a FILL takes the oldest
item of its entry, which must be for the line of the entry's grant and
must hold the last value written to that line. A READ or WRITE must find
its own line in the set and way it names, and a READ must see the last
value written. An EVICT reads the way out, and that line must be the one
the writeback request named. Sector masks are not modelled, so a WRITE
replaces the value of the whole line.

Runs
----

A run is chosen with ``+test=NAME``. The random run also takes
``+seed=N``. The twelve runs together took 4.7 seconds of simulation in the
sign-off bench, against a limit of 40 seconds (``mbist`` 1.58 s,
``wrapper`` 0.81 s, ``qos`` 0.59 s, ``protocol`` 0.09 s and
``shift_power`` 0.12 s). The sign-off allows twelve runs, so the boundary
steps run inside ``wrapper`` (``+test=boundary`` runs them alone). The
fault steps need the binds, so they run only in the extra bench, as
``+test=mbist_faults``; the extra bench also runs ``wrapper`` and ``mbist``
under the watch.

Each run prints a ``COVER_`` line (for example ``COVER_R3``) after the
checks of a review finding, second-review case or protocol finding have
run, so a log shows which cases a run reached.

.. list-table::
   :header-rows: 1
   :widths: 16 56 28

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
     - ``COVER_R7`` (a replaced tag never hits), victim choice, hit latency
   * - ``+test=workload``
     - 256 back-to-back read hits (figures ``hit_stream_lookups`` and
       ``hit_stream_cycles``, which must be equal). 131 hits of which 64
       are first writes to clean lines (figures ``tag_write_stream_*``,
       one slot per tag write). 1,280 misses from all eight tenants over 48
       sets, a quarter of them writes, so that dirty victims are evicted
       (figures ``miss_window_start_ns`` and ``miss_window_end_ns`` bound
       the power window).
     - ``COVER_R8``, throughput target
   * - ``+test=merges``
     - Two misses one cycle apart and a third 300 cycles later to one line
       while the tenant has no fill token: one entry, slots 0 to 2, one
       fill request. Six requests to one line with its fill held: four
       merge, two park and then hit. Four lines of seven requests each with
       fills held, more than the replay queue holds, with STATUS polled.
       Seven requests on one held line beside a 128-hit stream of another
       tenant, which must take 128 cycles. Twelve lines whose second
       request arrives 0 to 11 cycles after the line's fill return, so that
       one of them parks while the entry is freed and must still be woken.
       A wrong check field and a return for an idle entry. A full set of
       dirty lines evicted. 800 random requests on two sets. Then a miss
       with a dirty victim and a held fill in each of the
       ``MSHR_ENTRIES`` + 16 table entries in turn, whose victim line is
       written once its writeback request has left, and that write must
       make its own fill request within 16 cycles instead of parking
       (``+test=victim_walk`` alone). Misses with held fills keep the
       entries below in use, and queued misses of held tenants do so
       above ``MSHR_ENTRIES``.
     - ``COVER_R1``, ``COVER_R3``, ``COVER_R4``, fill check errors
   * - ``+test=settings`` (also at the end of ``+test=ahb``)
     - Register settings that would leave a tenant's queued misses waiting
       for ever: ``MSHR_RESERVE`` 34 for tenant 0, ``FILL_BUCKET`` 0x00FF and
       0x1000 and ``WB_BUCKET`` 0x00FF (dirty victims) for tenant 1, each
       refused with ERROR and followed by tenant 1's misses and tenant 0's
       hits, every one answered within 3,000 cycles; the accepted boundaries
       (reserves 27 + 7 x 1, bucket 0x0101) and the field-only checks. Runs
       that stop a tenant's grants for a while use its ``TENANT_HOLD`` bit.
     - register refusals, replay-queue admission
   * - ``+test=qos``
     - With two memory credits returned slowly, 32 dirty victims and clean
       misses. Then eight core resets give 16 credits, one for each tenant,
       whose fill bucket is set to burst 1 and rate 1 before the reset and
       to burst 16 and rate 1 by a write whose address phase comes at the
       third fabric edge after the reset ends. The tenant must then get
       16 to 18 grants for 20 misses in 400 cycles, because its tokens start
       at the reset burst and not at what the reset rate has refilled since
       the release. Tenant 2 goes last, and rate 16 then gives it grants 14 to 18
       cycles apart. Burst 2 and rate 8 after a long idle time give two
       grants within 4 cycles, then grants 30 to 34 cycles apart. A zero
       writeback bucket holds a dirty grant. With an empty writeback bucket
       a clean oldest entry is granted and the dirty one behind it is held,
       and a dirty oldest entry holds the clean one behind it. Quota 1 with
       the only way pending, and a set with all 16 ways pending: the parked
       miss is granted when an entry of the set is freed, into that way.
       Quota 1 beside four ways of another tenant: two misses both take
       way 4. A quota-1 miss B, parked on the ``set`` event, that is
       woken while the tenant's only way is still pending: B waits for
       the way of line A (four targets), while another tenant's line C of
       the set is pending too. With the partition credits spent and both
       fill returns accepted, the returned credits serve C, whose free
       wakes B, then the FILL and targets of A, in consecutive cycles at
       the north port. B reaches L1 right behind A's last target command
       and parks again in the cycle after A's free, so only the three-cycle
       event history can wake it, and it must be served in A's way within
       2,000 cycles. The step runs once for each of the eight replay
       entries: misses of tenant 6, whose fill bucket is empty, take its
       two queued entries and then park in the entries below B (STATUS
       exact before and after B parks), and are let go before the credits
       are spent. Quota 2 in a set where four other tenants own ways 0 to
       11: four serial misses leave the tenant with two ways, none of
       them below way 12. A queued entry whose grant waits 200 idle
       cycles for a token
       must write back a dirty victim and must not write back a clean one.
       All ``MSHR_ENTRIES`` + 16 table entries in use with dirty
       victims and fills held (``MSHR_ENTRIES`` MSHRs in STATUS and at the
       east port). Write then read of one line parked behind a tenant's two
       queued entries. MSHR
       reserve 10 for tenant 3: tenant 0 sends ``MSHR_ENTRIES`` - 1 misses
       and stops at ``MSHR_ENTRIES`` - 10 MSHRs, with STATUS exact (24
       MSHRs, 2 queued, 7 replay entries), then tenant 3 must get 5 MSHRs
       within 300 cycles (STATUS 29, 2, 7). Reserves of 4 and
       ``MSHR_ENTRIES`` - 20 raised during traffic, with STATUS polled;
       six MSHRs stay outside every reserve so that the other tenants can
       still borrow.
     - ``COVER_R5``, ``COVER_S3``, ``COVER_S4``, ``COVER_S5``, token
       buckets, credits, quotas
   * - ``+test=qos``, tenant hold (release 1.1; ``+test=hold`` alone)
     - From a fresh core reset: tenant 5 held while the other seven send
       500 requests (its hits, write hits and merges answered, the others'
       grants going on, its queued misses granted in queue order after the
       clear, the first within 8 cycles of the OKAY); tenants 1 and 6 held
       and cleared one at a time. The held tenant's own misses filling its
       queue and the replay queue: nothing admitted for 400 cycles, then
       every request answered once after the clear. Another tenant's access
       to the dirty victim of a held miss (way quota 1), parked until the
       clear, with the replay queue filled behind it. A held miss in table
       entry 14 or 32 with a dirty or a clean victim. A ``TENANT_HOLD``
       write swept over 18 offsets against one grant of the tenant every
       16 cycles: at most one grant after the OKAY, none later.
     - E2, E5 function
   * - ``+test=ordering``
     - Partition credits withheld, then writes and reads to the same lines
       queued behind ten hits, then released. A write parked on a dirty
       victim whose writeback waits for a token, with a younger read of the
       same line. 1,500 random requests on two sets while credits are
       withheld and released at random.
     - ``COVER_R2``
   * - ``+test=resets``
     - A miss whose fill is held, then a core reset in mid-traffic with an
       AHB write in progress (must end with ERROR), an AHB access started
       during the reset (ERROR), STATUS and a register write during the
       invalidation. The request waiting at the release must be taken in
       the first cycle ``xbar_req_ready`` is high, and the line allocated
       before the reset must miss. A fabric reset in mid-traffic and
       mid-write, then a read whose address phase is on the third fabric
       edge after the release. A test reset in mid-traffic after a WBR
       shift under WS_PRELOAD, then a WBY shift from the third
       ``test_clk`` edge after the release, the first that the wrapper
       takes. Since release 1.1 (``+test=hold_resets`` alone): a core reset
       alone and a fabric reset alone, each in mid-traffic with two tenants
       held, the held tenants' misses granted after the reset with no
       register write, and ``TENANT_HOLD`` read or written in the first
       access after each reset; a fabric reset that cuts a ``TENANT_HOLD``
       write leaves it 0.
     - ``COVER_S1``, ``COVER_R6``, E4
   * - ``+test=ahb``
     - Reset value of every register, read-back of every read-write
       register with unused bits set, ERROR for every other size, unaligned
       and unmapped addresses and writes to read-only registers, each
       followed by a full read-back. Quota limits, and reserve limits at
       ``MSHR_ENTRIES`` for one tenant and for all eight together (one
       more than ``MSHR_ENTRIES`` is refused, exactly ``MSHR_ENTRIES`` is
       taken). Four rounds of back-to-back transfers mixed with IDLE
       transfers and another slave's wait states. Counters after traffic,
       then refused writes (read-only, unaligned, unmapped, CONTROL with a
       byte size) and writes of bit 0 to other registers, which must leave
       the counters. CONTROL writes of 0 and 1, and counter reads during
       traffic. Since release 1.1 the unmapped probes use 0x018, and
       ``TENANT_HOLD`` is read back with bits 31:8 at 0, gives ERROR for
       every other size and for 0x015 to 0x017, and leaves the counters
       alone, while 0x018, 0x01C, 0x080 and 0x0FC stay unmapped.
     - ``COVER_R11``, ``COVER_R10``, counters, E1
   * - ``+test=wrapper``
     - WBY and WIR lengths, WBY holding its bit over idle edges, codes 6
       and 7, the MBIST register length,
       WS_PRELOAD with traffic running, WS_INTEST (outputs held, pins
       isolated from the core, capture of an idle core), WP_INTEST with the
       scan phase counter, which must be 0 from the first ``test_clk``
       edge of a test reset, a core reset with ``test_mode`` high and
       ``test_se`` low, which must lower ``xbar_req_ready`` within two
       ``test_clk`` edges. Capture mode: WP_INTEST, ``test_mode`` raised
       with every clock stopped and ``test_se`` low, then only ``test_clk``
       runs and the WBR inputs return fills for an idle entry in every
       cycle. The captured output cells must show ``mem_fill_credit``
       high (each dropped return gives its credit back), ``xbar_req_ready``
       high and no command or miss request. Then WS_EXTEST (outputs from the WBR, inputs
       captured from the pins), then WS_EXTEST with ``test_clk`` stopped
       and a test reset: the ports must be functional while the reset pin
       is low and after it rises, with no ``test_clk`` edge, and traffic
       must then run. Then the boundary steps (``+test=boundary`` runs them
       alone). Under WS_PRELOAD, with traffic running, a one and then a
       zero walk through all 286 cells to ``test_wso``. A random output
       pattern preloaded and updated under WS_PRELOAD leaves the ports
       functional, and the WIR update to WS_EXTEST alone puts it on the
       output pins. Under WS_EXTEST a one and then a zero walk through every
       cell, one shift and one update at a time: after each update the 150
       output pins must show the odd bit in its own cell or in none, and
       ``test_wso`` must show it after 286 shifts. With the core and fabric
       clocks stopped, the input cells capture 18 pin patterns: bit *b* of
       the cell number and its complement for *b* = 0 to 7, then all 0 and
       all 1. Under WS_INTEST, AHB writes of 0x5AA5 to tenant 7's
       ``FILL_BUCKET`` and 0xA55A to its ``WB_BUCKET`` are applied from the
       input cells, each held for 60 ``test_clk`` cycles, and must read back
       over AHB in WS_BYPASS.
     - every wrapper instruction, ``COVER_S6``, ``COVER_S2``, boundary
       cells
   * - ``+test=mbist``
     - Traffic, then MBIST started through the WS_MBIST register and polled
       until every macro is done, without fail, within 5,000 core cycles
       (figure ``mbist_cycles``). The first run gives the power window of
       mode ``mbist``, from 8 to 600 core cycles after the update that
       writes start as 1 (figures ``mbist_window_start_ns`` and
       ``mbist_window_end_ns``). Launch comes about four cycles after that
       update and the 64-word target banks finish 645 cycles after launch,
       so all ten macros march through the window. A read of the MBIST
       register three ``test_clk`` cycles after the window, past the done
       synchronizer, must show no macro done. A WIR update to WS_BYPASS
       clears done. A second update of start as 1 starts nothing (done
       stays 0 for 5,000 cycles). Start written 0 then 1 starts a second
       run, which a WIR update to WS_BYPASS aborts once the first macros
       are done: done is clear at once and stays clear for 5,000 cycles.
       A third run after the abort completes. After a test reset, start reads 0 and a single
       update of 1 starts a fourth run that completes. A core reset
       follows, then traffic. The fault steps, which the extra bench runs
       as ``+test=mbist_faults``: a run without faults reports no fail. One cell of
       each of the ten macros in turn is held stuck (both values, rows and
       bits spread over the macros), and each run, started after a WIR
       update through WS_BYPASS, must report done on every macro and fail
       on that macro alone, so the start also clears the fail of the run
       before. A run after the last fault is removed reports no fail. Two
       more runs are started with the core clock stopped and then stepped,
       first in chunks of 32 edges and then edge by edge, with the MBIST
       register read between steps. The done flags of the 64-, 128- and
       256-row macros must come exactly 640 and 1,280 core edges apart
       (March C- takes 10 operations per row), each within 5,000 edges.
       A core reset follows, then traffic.
     - ``COVER_R7`` (MBIST on every macro), MBIST fail on every macro
   * - ``+test=random +seed=1``
     - Random quotas (3 to 16), buckets, classes and reserves, then 4,000
       random requests on three sets with random credit stalls and STATUS
       polled.
     - all model checks under collisions
   * - ``+test=protocol``
     - The four counterexamples of the protocol models, each from a core
       reset with 8 partition credits and A, B in set 0 (tags 1 and 2), as
       the bench cases under ``tests/cases/`` describe them. P1: quota 1,
       A read and written, B allocated while tenant 0 has no fill token,
       partition credits withheld and spent on hits of tenant 1, then the
       grant of B with the fill of B returned before the writeback data of
       A. One credit is returned and must go to the EVICT of B's entry, not
       its FILL, and a later read of A must return the written data. P2:
       quota 1, A written, tenant 0's writeback bucket at 0, then B of
       tenant 0 and A of tenant 1 accepted in consecutive cycles. No fill
       request for A and no answer may come in 300 cycles, and after the
       bucket is restored A is read back from memory with its written
       data. P3: sixteen lines of tenant 2 fill set 0, fills are held,
       fifteen misses of tenants 2 to 7 are granted, then X of tenant 0
       and Y of tenant 1 are accepted in consecutive cycles. X must be
       granted and Y not within 300 cycles, and Y only after the fills are
       released. P4: partition execution held, A misses and its FILL and
       READ wait, then B reuses A's entry with its fill returned at once.
       The entry must hold two fill data items, and when execution resumes
       each FILL must take its own line's data.
     - ``COVER_P1`` to ``COVER_P4``
   * - ``+test=shift_power``
     - Traffic, then the idle outputs captured into the WBR under
       WS_PRELOAD. Every clock is stopped, ``test_mode`` is raised and only
       ``test_clk`` is restarted. WP_INTEST is loaded, ``test_se`` is
       raised, and all 16 ``test_si`` carry a value that inverts every four
       ``test_clk`` cycles, so each chain receives 0101 at its own group's
       edges, for 4 x (620 + 200) = 3,280 cycles. That fills chains of up
       to 620 cells and then shifts 200 more group edges (figures
       ``shift_window_start_ns`` and ``shift_window_end_ns``). While
       ``test_mode`` is high every functional output must hold its value
       (``dp_cmd_valid`` and ``mem_req_valid`` low, as the WBR holds them),
       and ``test_phase`` must step 1, 2, 3, 0 after the shift edges and be
       0 while ``test_se`` is low. ``test_so`` is not judged, because the
       RTL ties it low and only the final netlist carries the chains. Right
       after the shift window comes the capture workload (figures
       ``capture_window_start_ns`` and ``capture_window_end_ns``): random
       bits are loaded on two edges of each group, ``test_se`` drops for one
       capture edge that reaches every group, and random bits are shifted on
       two more edges of each group while the capture is unloaded. Then
       ``test_se`` drops, ``test_mode`` drops with every clock stopped,
       each domain is reset and a miss and a hit are served.
     - power workloads of the shift and capture modes

Figures
-------

The bench prints these figures. The sign-off prefixes them with
``bench_``.

.. list-table::
   :header-rows: 1
   :widths: 32 14 54

   * - Figure
     - Run
     - Meaning
   * - ``cycles``
     - every run
     - core cycles of the run
   * - ``hit_latency_cycles``
     - basic
     - accept edge to hit command, uncontended; 4 required
   * - ``hit_stream_lookups``, ``hit_stream_cycles``
     - workload
     - read hits and the cycles their commands span; equal required
   * - ``tag_write_stream_lookups``, ``tag_write_stream_tag_writes``,
       ``tag_write_stream_cycles``
     - workload
     - hits with first writes; the cycles must equal lookups plus tag
       writes
   * - ``miss_window_start_ns``, ``miss_window_end_ns``
     - workload
     - the all-miss window for power
   * - ``mbist_cycles``
     - mbist
     - core cycles from the start until every macro reports done, to the
       polling step of about 80 cycles
   * - ``mbist_window_start_ns``, ``mbist_window_end_ns``
     - mbist
     - the window for power in which all ten macros march, 592 core cycles
       rounded inward to whole ns
   * - ``shift_window_start_ns``, ``shift_window_end_ns``
     - shift_power
     - the steady shift window for power, after 2,480 ``test_clk`` cycles
       that fill the chains and lasting 800 cycles (200 edges of each
       group)
   * - ``capture_window_start_ns``, ``capture_window_end_ns``
     - shift_power
     - the capture window for power, 17 ``test_clk`` cycles: eight load
       edges, the capture edge and eight unload edges

Protocol and reset checks
-------------------------

The AHB master checks that ``ahb_hreadyout`` is low in the first data-phase
cycle of every transfer to the slice, that an ERROR response takes two
cycles with ``ahb_hreadyout`` low in the first, that IDLE transfers and
cycles without a transfer to the slice get a zero-wait OKAY, and that
``ahb_hreadyout`` is high with OKAY after the first fabric edge of a fabric
reset, in every later fabric cycle of the reset and at the first edge
after it. No transfer may take more than 2,000 fabric cycles.

Resets act at the first rising edge of the domain's clock after the reset
pin falls, so the checks start after that edge. From then until
``xbar_req_ready`` first rises, the monitor requires ``dp_cmd_valid``,
``mem_req_valid`` and ``mem_fill_credit`` low, and ``xbar_req_ready`` low
while the reset pin is low. ``xbar_req_ready`` must rise 256 to 266 core
cycles after the release. ``test_phase`` must be 0 from the first
``test_clk`` edge of a test reset.

Wrapper watch
-------------

The func and mbist constraints bound the paths from the functional inputs
into the input boundary shift stages by one test period, because those
stages hold while the WIR holds WS_BYPASS or WS_MBIST. ``l2_boundary_watch``, bound into
``l2_wrapper``, asserts on every ``test_clk`` edge that follows an edge
with one of these instructions that neither the input nor the output shift
stages have changed. A test reset clears the stages, so the assertions
pause while the wrapper's synchronized reset is low. A failure is an
``$error`` and ends the run. Each run prints how many edges were judged.

The watch was seen to fail on a throw-away copy of the RTL in which the
input cells also shift under WS_MBIST. The ``mbist`` run stopped at the
first MBIST register shift with
``input boundary shift stages changed on a test_clk edge under instruction
5``, although every port check of that run would have passed. On the RTL
every run passes it (23,339 edges judged in ``mbist``).

The flattened netlists of the mutant check and the gate-level runs have no
``l2_wrapper`` module, so the watch does not run there, and each run says
so in its log.

Scan enable timing
------------------

The shift and capture constraints hold ``test_se`` by case analysis, so
sign-off times no path from it. ``make check-scan-enable`` runs
``scripts/scan_enable_timing.tcl`` on the routed layout and its parasitics,
in one session at the slow corner and one at the fast corner. It reads the
capture constraints with ``test_se`` free and times it to every endpoint that
it reaches: the SE pin of every scan cell, the data pins of the shift phase
counter, the enables of the four group clock gates and the macros' enables.
Set ``CHECK_DEF`` and ``ROUTED_SPEF`` to the same layout, and
``SCAN_CHAINS`` to its chain description.

The latest change of ``test_se`` is taken as the later of two times: the
falling ``test_clk`` edge, after which the test guide has the tester change
it, and the constraints' 1.6 ns after the rising edge. A fall must reach
every endpoint before the capture edge with 120 ps of uncertainty. A rise
must reach each SE pin of group g before that group's first shift edge, the
(g+1)th rising edge, and every other endpoint before the first edge, with the
480 ps of the shift clocks. Hold is judged at the edge ahead of the change,
with ``test_se`` changing as early as the constraints allow (0 ps). Adding
the 1.6 ns to the falling edge would leave the block 0.4 ns of the 2,280 ps
that the specification gives its test ports, so that reading is not used.
The check fails when it finds other than 2 phase counter data pins and 4
gate enables, on an endpoint without a timed path, a chain cell without a
scan enable pin, or parasitics of another layout. ``make
check-scan-enable-bad`` passes only when the check refuses
``tests/cases/scan_enable_slow.v``, in which one scan enable pin lies behind
24 buffers, another is tied low, and a phase counter bit's clock lies behind
hold buffers, so that its data pin misses hold.

On the release 1.3 layout (final DEF SHA-256 ``3bcb2aac...``, the flow's
extraction) the check fails at the fast corner: the phase counter's data
pins miss hold by 12.4 and 10.6 ps, so ``test_se`` rising as early as the
test ports allow after the capture edge would make the first shift edge shift
group 1. On the release 1.4 layout (run 24, the flow's extraction) every
endpoint passes:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Setup, worst of both changes (SS)
     - Hold at SS
     - Hold at FF
   * - 9,861 scan enable pins
     - 1,388.8 ps
     - 88.6 ps
     - 43.9 ps
   * - 2 phase counter data pins
     - 2,013.3 ps
     - 50.2 ps
     - 14.0 ps
   * - 4 group clock gate enables
     - 1,339.5 ps
     - 717.3 ps
     - 375.7 ps
   * - 16 macro enables
     - 1,615.6 ps
     - 147.1 ps
     - 53.9 ps

Choices where the specification is open
---------------------------------------

* The WIR is taken with bit 0 next to ``test_wsi``, as the specification
  states for the MBIST register and the WBR, so the code is shifted in
  most significant bit first.
* The memory side returns the fill of a dirty grant only after the data of
  the grant's EVICT has arrived, except in step P1 of the protocol run,
  which returns it at once as the interface allows. A writeback completes
  before a later fill of the same line in every run.
* The partition executes commands in order and returns a credit a random
  1 to 12 cycles after it executes the command, and the memory side hands
  the fill data to the partition with the fill return.
* The shift run assumes chains of at most 620 cells. It does not read the
  scan description of the final netlist, so a longer chain shortens the
  steady window. The chains of group 2 in release 1.2 hold 623 cells, so the
  first three of that group's 200 window edges still fill them.
* The first grant after a reset may carry any sequence value. Only the
  step of one per grant is checked.
* The pseudo-LRU bits are taken to change on hits and allocations only,
  not on merged target commands.
* With ``test_mode`` high the test reset may bypass its synchronizer, so
  the phase counter may count from the first or the third edge after the
  release.
* A token bucket's accumulator runs while the bucket is full, so the first
  token after a bucket empties may come at any point of the token period.
  Only the spacing of later grants is checked.
* The bench does not require a new MBIST run to clear the done bits of the
  previous run. It shows that a run started by letting done rise from a
  cleared state, which a WIR update to another instruction gives. The
  done and fail bits after a test reset are not checked. A new start must
  clear the fail bits, because each fault run must flag its own macro
  alone.
* The March lengths are judged against each other, not against a fixed
  count: every macro starts at the same core edge, so a March C- of 10
  operations per row puts the done flags of the three macro sizes 640 and
  1,280 edges apart, whatever the fixed start and drain cycles are. The
  core clock is stopped and stepped for this, which the design allows
  because MBIST runs on ``core_clk`` alone.
* A stuck cell is held by writing it before every rising edge of the
  macro's clock. A macro is found by a part of its instance path
  (``u_tag_array.g_macro[1]``, ``u_victim.g_macro[0]``,
  ``u_targets.g_bank[2]``), with dots and brackets read as underscores so
  that the escaped names of a flattened netlist match as well. The run
  fails if not exactly one macro model takes the fault.
* Port values at the first clock edge of a reset are not checked, nor are
  ports before that edge.

Not covered
-----------

* Scan shift through the chains and the balance of the scan groups (R9).
  The RTL has no stitched chains, so chain checks run on the netlist in
  the flow. The shift_power run shifts the chains of the final netlist
  for power, but reads nothing from ``test_so``.
* The data of each sector. The bench keeps one value per line.
* The cell count ceiling (R12), which is a synthesis figure.
* That the MBIST start bit clears without a ``test_clk`` edge. With the
  test clock stopped the bit has no effect at the ports, and the
  synchronized test reset clears it again at the first edges after the
  clock restarts. The bench checks that start reads 0 after a test reset
  with the clock running.
* Victim choice while misses of one set overlap, apart from the way
  quota check above, counter values while
  traffic runs, and the exact cycle of grants against the token buckets
  beyond the spacing checked in the qos run.
* The ``dp_cmd_data`` and ``mem_req_data`` values in cycles without valid.
* MBIST faults other than one stuck cell at a time, such as coupling or
  address faults.
* The input update stages under WS_INTEST, apart from the AHB cells that
  the two register writes use (``ahb_hwdata[15:0]``, the address and the
  controls). The other input cells reach the core only under WS_INTEST
  and WP_INTEST, and are checked there only by the idle capture of the
  ``wrapper`` run.
* The input cells' capture is judged on 18 coded pin patterns, not on a
  one and a zero walked over the pins one at a time, which would take
  272 captures of 286 shifts each and outrun the run watchdog.
* The boundary watch on the flattened netlists (section Wrapper watch).

Results on the current RTL
--------------------------

The twelve runs were made with the sign-off bench (``--only
bench,mutants``) on the RTL with ``MSHR_ENTRIES`` = 34 and its macro
models, with Verilator 5.046. Every run passed, and the bench check passed
with 17 of 17 items. The mutant check first runs all twelve on the RTL as
Yosys reads it, and they passed there too, with the macro faults taken by
the flattened netlist's macro models. The design check fails one item,
``bench/inside``, on the four ``bind`` statements of the fault module and
the wrapper watch, because the sign-off's bench rules allow no reach into
the design. The runs on the final netlist were made with an earlier
version of the bench and were not repeated, so it is untried whether the
fault module finds the macros there by their instance names.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20

   * - Runs
     - RTL
     - Yosys reading
   * - all twelve
     - pass
     - pass

The figures were ``hit_latency_cycles`` 4, ``hit_stream_lookups`` 256 and
``hit_stream_cycles`` 256, 195 cycles for 131 lookups and 64 tag writes,
``mbist_cycles`` 2,693, and ``shift_window_start_ns`` 10,531 and
``shift_window_end_ns`` 13,731 (3,200 ns, 200 edges of each group).

Earlier failures
----------------

Two design failures were listed against earlier RTL. Their checks stay in
the bench, and both now pass in the RTL and in the Yosys reading.

* No request was admitted while one replay entry was free (run ``qos``,
  step "MSHR reserve"). Lookup pipeline and miss control, section Stages
  (review finding R3), and section QoS arbiter. After tenant 3's five
  misses STATUS now reads 0x07021D01 (29 MSHRs, 2 queued, 7 replay
  entries).
* Way quotas were not applied in the RTL as Yosys read it (run ``basic``,
  step "way quota 2 for tenant 3 in set 9", and run ``qos``, step "S3:
  quota 1 beside valid ways of another tenant"). Lookup pipeline and miss
  control, section Victim choice. The project's synthesis has its own
  front end, and no gate-level run has yet shown that the netlist applies
  the quotas.

Mutants
-------

The sign-off draws its mutants from the text of the RTL, so every change
of the RTL gives a new draw: 30 sites over all modules (numbers 0 to 29)
and 20 in control logic (90 to 109). The numbers below are those of the
draw of release 1.4's RTL, which the mutants check of the whole sign-off
run 26 ran on the main bench and the extra bench.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 12 12

   * - Group
     - Caught, both benches
     - Caught, main bench alone
     - Bar
     - Result
   * - all modules
     - 28 of 30
     - 27 of 30
     - 26 of 30
     - pass
   * - control logic
     - 19 of 20
     - 19 of 20
     - 14 of 20
     - pass

At a release the main bench alone counts. Mutant 11 (``bist_fail`` of
target bank 2 held in reset) is caught only by the extra bench's fault
steps (``mbist_faults``, "fault in macro 8: fail 0000000000"), and
``make -C formal mutant11`` proves that no port of the main bench can see
it with ``test_se`` low, the BIST inputs from the MBIST controller and
fault-free macros. Mutants 7 (wake at park lost in a replay entry), 13
(drain count bit 0 of the victim March) and 21 (a group enable of the test
clocks inverted) are caught by ``qos``, ``mbist`` and ``wrapper``.

These mutants survived the bench of run 26.

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - No.
     - Change
     - Why it survives
   * - 16
     - Target bank 1 read at every target read
     - The extra read changes only bank 1's read register, and
       ``l2_targets`` passes on the data of the bank that L1 read last. A
       sequential equivalence check of ``l2_targets`` with the macro models
       against the unmutated RTL (``make -C formal mutant16``, k-induction)
       proves that ``read_data`` and ``bist_fail`` always match, with
       ``test_se`` low, the BIST inputs driven by the MBIST controller and
       no target read while BIST is selected. Since the rest of the design
       is the same, no port of the RTL can then see the mutant. Outside
       those conditions the unit's ports differ: with ``test_se`` high, or
       a bank-1 read while BIST is selected but idle, L1 receives a
       different stale word, and ``make -C formal mutant16-counterexamples``
       prints each sequence. The unmutated RTL also returns stale data
       there, so no bench test checks them. The proof shares the two
       copies' memories, which is sound because both start in the same
       state; a run with separate memories did not finish in 1,200 s.
       The scan capture through ``bank_l2`` exists only in the netlist's
       chains and is not covered by this check.
   * - 29
     - Held victim of pending-line table entry 41 never pending, so that
       an access to its dirty victim line is not held while the writeback
       waits for its grant
     - No run accesses the victim line of an entry between its allocation
       and the grant of its writeback, so a miss for that line never
       overtakes the writeback. The victim walk at the end of ``merges``
       accesses each entry's victim line only after the writeback has
       left, which catches the opposite change (the victim held until the
       entry frees, "victim walk: access to the victim line
       0000000000000fb4 of entry 41, whose writeback was sent, made no miss
       request within 16 cycles", seen on a copy of the RTL). A step that
       holds the writeback's tenant and accesses the victim line from
       another tenant is still to be written.
   * - 98
     - Tail dirty bit of a tenant queue written at every push
     - The tail bits are read only at a grant with two entries queued, and
       the push that makes the second entry writes them too. ``make -C
       formal mutant98`` proves by k-induction (37 s) that every output of
       the QoS arbiter equals the RTL's, from any equal start state with no
       queue deeper than two, under the arbiter's push contract (no push
       into a full queue without a grant of that tenant, which the
       arbiter's own assertion states and the lookup keeps by parking a
       miss whose tenant queue is full). ``mutant98-bad`` (the registered
       grant dirty bit inverted) fails the same proof at a port,
       ``mutant98-reach`` shows the mutant's tail bit differing from the
       RTL's, and ``mutant98-counterexamples`` shows the ports differing
       without the contract and from a start at depth three.

The hold-stall faults of release 1.3 and the tenant-hold faults of release
1.1 are placed by hand (section Planted faults), since no drawn mutant of
an earlier draw lay in that logic and a search over draws has no bound.

Planted faults
--------------

The sign-off configuration includes thirteen planted faults
(``signoff/ainslie_l2_faults.toml``), one patch each in ``tests/faults``:
six in the tenant-hold logic (``hold_*``, below) and the seven in the
hold-stall flag of section Release 1.3, ported to the RTL as ``flag_*``. The sign-off's faults check applies each patch in turn and
runs the bench run that the configuration names for it, which must end with
``BENCH FAIL``. You can run the check alone with ``signoff run
signoff/ainslie_l2.toml --only faults --out build/NAME``.

.. list-table::
   :header-rows: 1
   :widths: 28 20 10 42

   * - Fault
     - Patch
     - Run
     - First failure
   * - ``TENANT_HOLD`` bit 5 stuck at 0
     - ``hold_bit_stuck_0``
     - ``qos``
     - model: fill request of tenant 5 while its ``TENANT_HOLD`` bit is set
       (cycle 24,810)
   * - ``TENANT_HOLD`` bit 2 stuck at 1
     - ``hold_bit_stuck_1``
     - ``ahb``
     - read of 0x014 gave 0x00000004, expected 0x00000000 (cycle 370)
   * - tenant 3's hold term inverted in the arbiter's eligibility
     - ``hold_term_inverted``
     - ``qos``
     - no command for 8000 cycles with 4 requests outstanding (cycle 9,013)
   * - ``TENANT_HOLD`` decoded at 0x018 instead of 0x014
     - ``hold_decode_moved``
     - ``ahb``
     - read of 0x014 gave 0x00000000, expected 0x0000005a (cycle 2,258)
   * - bit 6 dropped from the read mux of ``TENANT_HOLD``
     - ``hold_read_bit_dropped``
     - ``ahb``
     - read of 0x014 gave 0x0000001a, expected 0x0000005a (cycle 2,258)
   * - the fabric reset no longer clears ``TENANT_HOLD``
     - ``hold_fabric_reset_lost``
     - ``resets``
     - read of 0x014 gave 0x00000081, expected 0x00000000 (cycle 5,591)

The first failures are those of a sign-off run of the faults check alone,
which passed 6 of 6 in 1,896 s on the RTL of release 1.2.

Two of the faults hold a tenant for good, and the runs catch them before any
hold step judges them. The inverted term holds tenant 3 from reset on, while
its bit is clear, so ``qos`` stops on the progress watchdog at cycle 9,013,
long before the hold steps that caught bit 5 stuck at 0 at cycle 24,810. Bit 2
stuck at 1 holds tenant 2 from reset on, and ``ahb`` catches it in its first
read of ``TENANT_HOLD``, which expects the reset value 0. A run with traffic
from tenant 2 would stop on its first unanswered request. Neither fault
therefore shows that the hold steps of ``qos`` judge a hold correctly, since
one is caught by the watchdog and the other by the register's reset value.

Release 1.3
-----------

The bench of release 1.3 is release 1.2's with the changes of
``eco/hold_stall.patch``, which ``make stall-sources`` applies to a copy in
``build/stall/src``. The sign-off allows twelve runs and the list already
holds twelve, so each new step runs at the end of an existing run and also
has a ``+test=`` name of its own.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Step
     - Run
     - What it does and checks
   * - Hold stall
     - ``ahb`` (``+test=hold_stall`` alone)
     - A held tenant's own misses fill its queue and then the replay queue
       until admission refuses, and ``HOLD_STALL`` reads 1. A silent tenant
       is held while other tenants' misses fill the replay queue, and the
       flag reads 1 as well (``COVER_C1``, review finding C1). A stall
       without any hold, and a hold with light traffic, leave it 0. A
       ``CONTROL`` write of bit 1 clears it, a write of bit 0 alone leaves
       it and clears the counters, and a write of both clears both. A core
       reset clears it and a fabric reset alone does not. ``CONFIG`` reads
       0x10083222. The set-and-clear case uses two sweeps of register writes
       started at a fixed phase of the two clocks against the last cycle of
       an admission refusal: the sweep of ``CONTROL`` bit 1 writes must keep
       the flag set from exactly one step earlier than the sweep of hold
       writes, which a design where the clear wins fails.
   * - STATUS checks
     - every run
     - ``STATUS`` bit 1 may be 1 only after a hold has been in force since
       the flag was last cleared, and the idle value is 0x00000001, or
       0x00000003 after such a hold.
   * - March lengths
     - ``mbist`` (``+test=mbist_lengths`` alone)
     - From the update that writes start as 1, ``core_clk`` is stepped and
       the MBIST register read after each step. Every macro's done bit must
       rise on core edge 10N + 8 for N rows: two edges of the start
       synchronizer, the launch, ten operations for each address and five
       cycles. No fail bit may be set.
   * - Scan group edges
     - ``wrapper`` (``+test=group_edges`` alone)
     - One read miss is served from the pins on ``core_clk``, then again on
       ``test_clk`` with ``test_mode`` high, ``test_se`` low and the WIR at
       WS_BYPASS. The pins change a quarter period after each rising edge,
       so a group that captures on the falling edge sees them half a period
       early. The edge counts from the accept to the fill request, the FILL
       and READ commands and the fill credit must be equal on both clocks.

Under the 1.3 RTL the unchanged 1.2 bench fails ``qos``, because its idle
``STATUS`` checks after the hold steps expect 0x00000001 where the flag is
now set. The changed check above is the fix, and every one of the twelve
runs of the 1.3 bench passes on the patched copy.

The seven planted faults in the flag logic
(``signoff/ainslie_l2_stall_faults.toml``, patches in
``tests/faults/stall_*``) each make ``ahb`` fail.

.. list-table::
   :header-rows: 1
   :widths: 34 26 40

   * - Fault
     - Patch
     - First failure in ``ahb``
   * - flag never set
     - ``stall_never_set``
     - HOLD_STALL reads 0, expected 1
   * - flag set without a hold
     - ``stall_set_without_hold``
     - stall without a hold: reads 1, expected 0
   * - not cleared by ``CONTROL`` bit 1
     - ``stall_clear_bit_moved``
     - after CONTROL bit 1: reads 1, expected 0
   * - cleared by ``CONTROL`` bit 0
     - ``stall_cleared_by_bit_0``
     - after CONTROL bit 0: reads 0, expected 1
   * - core reset does not clear it
     - ``stall_core_reset_lost``
     - after a core reset: reads 1, expected 0
   * - clear wins over a set at the same edge
     - ``stall_clear_wins``
     - a refusal at the commit edge of a CONTROL bit-1 write was lost
   * - metal revision left at 0
     - ``stall_revision_wrong``
     - read of 0x004 gave 0x00083222, expected 0x10083222

Not checked by the bench: a ``STATUS`` read taken at the edge at which the
flag changes, a fabric reset at the edge of a refusal or of a ``CONTROL``
write, and a refused ``STATUS`` write on a set flag. The sweeps of the
set-and-clear case were placed after one diagnostic run on the patched RTL,
and they rely on the 1.176 ns and 2.0 ns clocks returning to the same phase
every 294 ns; a netlist that moves the refusal outside the sweep's window
fails the step rather than passing it.

Mutant 11 (``bist_fail`` of the target banks held in reset) still survives
the main bench. A fault-free target bank mismatches in a March only if
``test_se`` is high on a group 2 edge during the run, and in every other
port sequence the unmutated flags stay 0, as the mutant's do. A step that
raised ``test_se`` for four core edges during a March caught the mutant on
the RTL, but on the final netlist those edges shift the scan chains through
the March's state and the fail flags, so the sign-off's gate-level check
failed that step, and the specification defines MBIST only with
``test_mode`` and ``test_se`` low. The step is not in the bench. The extra
bench, which plants stuck cells inside the macro model, catches 11.

A sequential equivalence check (``make -C formal mutant11``, k-induction
with SymbiYosys and Yices, about 10 s) proves that the ``bist_fail`` flags
of the mutated and the unmutated ``l2_sram_target`` with the fault-free
macro model are always equal, with ``test_se`` low in every cycle, the BIST
inputs driven by ``l2_mbist`` (its select and start free, so aborted and
restarted runs are included), the functional ports free, the write mask
tied high as ``l2_targets`` ties it, and a reset in the first cycle. The
mutant copy clears the flag in every bank, a superset of the draw's bank 2.
``make -C formal mutant11-counterexamples`` prints a difference for each
weaker assumption: BIST inputs not from the controller, ``test_se`` high
during a March, and no reset. ``make -C formal mutant11-bad`` shows the
proof failing on a copy whose expected bit is inverted. The proof is on
the RTL and covers neither faulty macros, the netlist's scan chains, nor
the state before the first reset, and it does not show that a whole March
is reachable under its assumptions. Since the rest of the design is the
same, no port can see the mutant under those conditions, as for mutant 16.
