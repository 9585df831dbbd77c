Design review
=============

The plan was reviewed against the requirements before design work began.
Each finding below was worked as a concrete case through the plan, and the
plan was changed as stated. A second set of cases came from reading the plan
later; those are marked S1 to S6. The last column names the bench run,
assertion or flow check that covers the case, as described in
:doc:`verification`.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A miss waits for tokens with no MSHR; a second miss to the same line
       finds none, takes a second way, and the line fills twice.
     - serious
     - One pending-line table of ``MSHR_ENTRIES`` + 16 entries, queued and
       issued, searched by one CAM; a later miss merges. L3 allocations are
       forwarded.
     - COVER_R1
   * - R2
     - A write hit waits at L3 for a data-partition credit and replays; a
       younger read of the line takes the returned credit and reads old
       data.
     - serious
     - Credits are taken at L1. Operations on a line with a parked
       operation park behind it and leave in order.
     - COVER_R2
   * - R3
     - Two free replay entries, two operations in L2 and L3 and a new
       request admitted: three parks meet two entries.
     - serious
     - L1 admits a new request only while free entries exceed the new
       requests in L1 to L3.
     - COVER_R3
   * - R4
     - Reads parked on a full target list loop through the pipeline every
       three cycles and starve other tenants' hits.
     - serious
     - Parked operations wait for a named event and re-enter only when
       woken.
     - COVER_R4
   * - R5
     - A dirty grant needs two memory requests and an evict, but one credit
       was checked, and L3 hits also write the north port.
     - serious
     - A grant needs two memory credits for a dirty victim; the writeback
       goes first and blocks the next grant; every north command leaves from
       L3.
     - COVER_R5
   * - R6
     - A core reset alone restarts credit counters while old credits still
       return; an AHB write across a short core reset is done and reported
       as ERROR.
     - serious
     - The crossbar, data partition and memory side reset with
       ``core_rst_n``; each handshake half is reset by either reset; a cut
       access ends with ERROR.
     - COVER_R6
   * - R7
     - The kit's tag macro model ORs writes into old data, so March tests
       fail and a fill keeps stale bits.
     - serious
     - The project's own models of all three macros.
     - COVER_R7
   * - R8
     - A fill read its row in one slot and wrote it two slots later, so a
       fill cost two slots.
     - serious
     - The new tag is written at allocation with the row its own lookup
       read; the fill writes no tag.
     - COVER_R8
   * - R9
     - Groups fixed by unit cannot be balanced to 5%.
     - serious
     - Units and pending-line entries are assigned to groups by the
       synthesized flop counts, rechecked when ``MSHR_ENTRIES`` changes.
     - floorplan and scan check in CI
   * - R10
     - With registered AHB inputs, ``ahb_hreadyout`` in the first
       data-phase cycle comes from older inputs.
     - serious
     - The address-phase controls reach the response logic through their
       boundary cells without an input register.
     - COVER_R10
   * - R11
     - A way quota of 0 leaves a tenant no legal victim and fills the replay
       queue.
     - moderate
     - Quotas are 1 to 16 and reserves may not exceed ``MSHR_ENTRIES``;
       other writes get ERROR.
     - COVER_R11
   * - R12
     - A cell ceiling of 100,000 with the 1.5 ratio lets synthesis reach
       150,000.
     - moderate
     - No change: the locked count is a ceiling at twice the estimate. Size
       is set by ``MSHR_ENTRIES`` and tracked in the run table.
     - cell count in the run table
   * - S1
     - Tags survive a core reset in the SRAM, so a line allocated before the
       reset hits afterwards with no data.
     - serious
     - Every tag and victim row is invalidated in the 256 cycles after a
       core reset, with ``xbar_req_ready`` low; a core reset must follow
       MBIST.
     - COVER_S1
   * - S2
     - The WIR has a synchronous reset, so with ``test_clk`` stopped it
       keeps a random instruction after ``test_rst_n``.
     - serious
     - The WIR update stage and the MBIST start bit are cleared
       asynchronously by ``test_rst_n`` and are not scanned.
     - COVER_S2
   * - S3
     - A miss with no legal victim waits for an event that never comes.
     - serious
     - A fifth wake event: the freeing of any pending entry of the set,
       including one that happens while the operation parks.
     - COVER_S3
   * - S4
     - A woken replay that parks again goes behind a younger operation on
       its line, which then reads old data.
     - serious
     - A woken replay keeps its replay entry and place until it completes
       at L3.
     - COVER_S4
   * - S5
     - Raising a reserve during traffic lets grants exceed
       ``MSHR_ENTRIES`` and overfill the table.
     - serious
     - No grant while ``MSHR_ENTRIES`` MSHRs are in use; borrowing leaves
       room for every other tenant's unused reserve.
     - COVER_S5
   * - S6
     - The tester cannot tell which ``test_clk`` edge shifts which group.
     - moderate
     - The phase counter is brought out on ``test_phase``; it is 0 after
       ``test_rst_n`` and while ``test_se`` is low.
     - COVER_S6
