Design review
=============

The plan was reviewed against the requirements before design work began.
Each finding below was worked as a concrete case through the plan, and the
plan was changed as stated. A second set of cases came from reading the plan
later; those are marked S1 to S6. The protocol models found P1 to P4, and
the first whole sign-off found D1. The tenant-hold change of release 1.1
was reviewed as a plan before the patch, and its findings are E1 to E5. The
findings B1 to B6 on the plan of release 1.2 and C1 to C3 on the plan of
release 1.3 follow in sections of their own.
The last column names the bench run,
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
     - bench run ``merges`` (two misses to one line, one and hundreds of cycles apart while tokens are withheld; no line in two ways); pipeline model
   * - R2
     - A write hit waits at L3 for a data-partition credit and replays; a
       younger read of the line takes the returned credit and reads old
       data.
     - serious
     - Credits are taken at L1. Operations on a line with a parked
       operation park behind it and leave in order.
     - bench run ``ordering`` (partition credits withheld and released, write then read of one line); pipeline model
   * - R3
     - Two free replay entries, two operations in L2 and L3 and a new
       request admitted: three parks meet two entries.
     - serious
     - L1 admits a new request only while free entries exceed the new
       requests in L1 to L3.
     - bench run ``merges`` (replay queue filled by merges into full target lists during fills); RTL overflow assertion
   * - R4
     - Reads parked on a full target list loop through the pipeline every
       three cycles and starve other tenants' hits.
     - serious
     - Parked operations wait for a named event and re-enter only when
       woken.
     - bench run ``merges`` (over-merged lines under another tenant's hit stream)
   * - R5
     - A dirty grant needs two memory requests and an evict, but one credit
       was checked, and L3 hits also write the north port.
     - serious
     - A grant needs two memory credits for a dirty victim; the writeback
       goes first and blocks the next grant; every north command leaves from
       L3.
     - bench run ``qos`` (dirty victims with one memory credit); RTL single-writer assertion
   * - R6
     - A core reset alone restarts credit counters while old credits still
       return; an AHB write across a short core reset is done and reported
       as ERROR.
     - serious
     - The crossbar, data partition and memory side reset with
       ``core_rst_n``; each handshake half is reset by either reset, the
       other domain's through a two-flop synchronizer; a cut access ends
       with ERROR unless the slave registered its response before it saw
       the reset.
     - bench run ``resets`` (each reset alone in mid-traffic, an access in the first cycle after, an AHB access across a core reset); ``make check-reset-crossing`` (each reset's fall unknown at the nearest edge of the other domain)
   * - R7
     - The kit's tag macro model ORs writes into old data, so March tests
       fail and a fill keeps stale bits.
     - serious
     - The project's own models of all three macros.
     - bench runs ``basic`` (a replaced tag never hits) and ``mbist`` (MBIST on every macro)
   * - R8
     - A fill read its row in one slot and wrote it two slots later, so a
       fill cost two slots.
     - serious
     - The new tag is written at allocation with the row its own lookup
       read; the fill writes no tag.
     - bench run ``workload`` (figure of slots per tag write)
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
     - bench run ``ahb`` (back-to-back transfers, IDLE between, wait states)
   * - R11
     - A way quota of 0 leaves a tenant no legal victim and fills the replay
       queue.
     - moderate
     - Quotas are 1 to 16; reserves may not exceed ``MSHR_ENTRIES``, nor
       reach it while a tenant has none; bucket rates and bursts may not be
       0; other writes get ERROR.
     - bench run ``ahb`` (quota 0 and 17, reserve sum over ``MSHR_ENTRIES``); bench run ``settings`` (the refused reserve and bucket writes, and the traffic after them)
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
     - bench run ``resets`` (core reset between allocation and fill, then a read of the line)
   * - S2
     - The WIR has a synchronous reset, so with ``test_clk`` stopped it
       keeps a random instruction after ``test_rst_n``.
     - serious
     - The WIR update stage and the MBIST start bit are cleared
       asynchronously by ``test_rst_n`` and are not scanned.
     - bench run ``wrapper`` (``test_rst_n`` pulsed with ``test_clk`` stopped)
   * - S3
     - A miss with no legal victim waits for an event that never comes.
     - serious
     - A fifth wake event: the freeing of any pending entry of the set,
       including one that happens while the operation parks.
     - bench run ``qos`` (quota 1 with its way pending; all 16 ways pending)
   * - S4
     - A woken replay that parks again goes behind a younger operation on
       its line, which then reads old data.
     - serious
     - A woken replay keeps its replay entry and place until it completes
       at L3.
     - bench run ``qos`` (write then read parked for a queued entry)
   * - S5
     - Raising a reserve during traffic lets grants exceed
       ``MSHR_ENTRIES`` and overfill the table.
     - serious
     - No grant while ``MSHR_ENTRIES`` MSHRs are in use; borrowing leaves
       room for every other tenant's unused reserve.
     - bench run ``qos`` (reserve raised during traffic, ``STATUS`` never above ``MSHR_ENTRIES``)
   * - S6
     - The tester cannot tell which ``test_clk`` edge shifts which group.
     - moderate
     - The phase counter is brought out on ``test_phase``; it is 0 after
       ``test_rst_n`` and while ``test_se`` is low.
     - bench run ``wrapper`` (``test_phase`` after reset and while shifting)
   * - P1
     - The protocol models send the writeback of a dirty victim and the fill
       request of the new line while every data-partition credit is out.
       The fill returns first, the fill sequencer wins L1 over the evict
       queue, and the FILL overwrites the way before the EVICT reads the
       victim out, so the written data is lost.
     - serious
     - The fill sequencer holds a FILL while the EVICT of its own entry is
       still in the evict queue.
     - bench run ``protocol`` (one credit returned with the fill of B
       waiting, which must go to the EVICT); model check of EVICT before
       FILL; message and pipeline models
   * - P2
     - A lookup of a line one cycle after the allocation that made it a
       dirty victim ran its L2 compare before that allocation, misses in
       the forwarded row and allocates another way. Its fill request goes
       east ahead of the victim's writeback, and memory returns old data.
     - serious
     - L3 compares the line with the dirty victim line of the allocations
       of the two cycles before, and the operation parks on that entry's
       writeback.
     - bench run ``protocol`` (writeback held by an empty bucket, lookup of
       the victim one cycle after the allocation); model check of the
       writeback before any fill request of the line; pipeline model
   * - P3
     - A miss one cycle after an allocation in the same set ran its set
       compare before that allocation, sees the new way valid and legal,
       and takes it too, so two pending entries hold one way.
     - serious
     - L3 treats the ways allocated in the two cycles before as held when
       it chooses a victim.
     - bench run ``protocol`` (fifteen ways held, two misses back to back,
       the second must park on ``set``); model checks of one pending entry
       per way; pipeline model
   * - P4
     - An entry is freed and granted again while its FILL still waits in
       the data partition, and the new fill data for the entry arrives. A
       partition that holds one fill per entry loses the first data.
     - serious
     - The data partition keeps the fill data of each entry in arrival
       order and writes the oldest at each FILL of that entry.
     - bench run ``protocol`` (partition execution held across the reuse
       of an entry); partition agent check of the oldest fill data; message
       model
   * - D1
     - The test-mode bypass of the reset synchronizer (a multiplexer on
       ``test_mode``) is mapped with a consensus term, so the raw reset
       reaches 2,290 functional registers in functional mode whatever
       ``test_mode`` holds.
     - serious
     - No bypass: the synchronizer stages release on the group clock in
       test mode too, and the tester controls reset with a two-edge
       latency. This changes the plan's reset scheme.
     - sign-off crossings check, reset item; bench run ``resets``
   * - E1
     - A write of 0xFF to 0x014 is refused by the AHB slave's own decode,
       which still takes word 5 as unmapped and every global word but
       ``CONTROL`` as read-only, so it never reaches the register. The 1.0
       bench writes 0xFFFFFFFF to 0x014 as its unmapped address, which
       after the change would hold every tenant.
     - serious
     - The decode and read-only test of ``l2_ahb`` change with the
       register, and the bench's unmapped-address probes move to 0x018.
     - bench run ``ahb`` (0x014 read and write, wrong size and unaligned
       address, 0x018 unmapped) on the patched RTL and in the sign-off's
       gate-level runs of the ECO netlist; sign-off equiv and rtl of the
       ECO netlist
   * - E2
     - A held tenant's queued entry keeps its dirty victim unwritten.
       Another tenant's read of that victim parks on the writeback event,
       later accesses park behind it, and once the free replay entries no
       longer exceed the operations in L1 to L3, no tenant is admitted.
     - serious
     - The specification states that other tenants can stall for the
       length of a hold, through the held tenant's own traffic and through
       the lines and victims of its queued entries.
     - bench run ``qos`` (the held tenant's own misses filling its queue
       and the replay queue; another tenant's access to the dirty victim
       of a held entry, with the entry in table slots 14 and 32 and the
       victim dirty and clean), each checking the stall, the recovery at
       the clear and that every request is answered exactly once
   * - E3
     - Eight new flip-flops stitched into one chain make it 611 cells
       against 604 in its group, and a flip-flop on another group's clock
       loses a bit on every staggered shift.
     - serious
     - Two hold bits go into each chain of the register file's scan group,
       each clocked from the leaf of the chain cell before it.
     - scan shift through all 16 chains and the 13 test-feature cases on
       the ECO netlist (group 1 chains 606, 606, 606 and 605 cells; 9,721
       captured bits equal to the patched RTL's), run 16
   * - E4
     - A hold bit set before a fabric reset alone stays set, and the
       tenant's resumed traffic stops the slice with nobody left to clear
       it.
     - serious
     - Either reset clears ``TENANT_HOLD``.
     - bench run ``resets`` (a core reset alone and a fabric reset alone in
       mid-traffic with tenants 2 and 5 held, then a read and a write of
       ``TENANT_HOLD`` in the first access after each reset)
   * - E5
     - A gate on the eligibility adds a stage to the grant-and-update
       loop, the block's hardest path.
     - minor
     - The hold gates each tenant's queue term, the net of the queue depth
       nearest the eligibility; the ECO reports the loop's slack at SS.
     - ECO stage report, run 16: worst setup slack into the 489 arbiter
       registers 47.5 ps before and 46.9 ps after (extraction of the ECO
       stage); sign-off slack of the ECO layout

Review of the release 1.2 plan
------------------------------

The plan of release 1.2 (Ainslie-L2 release 1.2 plan) was reviewed against
the requirements, the architecture and the flow, constraints and sign-off
rules of release 1.1. Each finding was worked as a concrete case, and the
plan was changed as stated (Ainslie-L2 design review, section Review of the
release 1.2 plan).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - Spare scan flip-flops on a group's clock but in no chain stop the
       scan stitcher, which puts every scan cell of a group into a chain. A
       later metal-only fix that uses a spare as a register would then leave
       a core register outside every chain, or splice it into one and break
       the one-cell balance of the group's chains.
     - serious
     - Spare flip-flops are members of their region's scan group: clocked
       from its tree, SE on ``test_se``, stitched and balanced with the
       rest, D tied low. The test-feature comparison names them apart and
       requires their captured 0.
     - ``make check-spare-cells`` on the final layout; scan shift through
       all 16 chains and the 13 test-feature cases on the final netlist,
       runs 18 and 19
   * - B2
     - The plan expected kept register names to let the sign-off's ``rtl``
       check prove its 12 random-cycle points, but synthesis already keeps
       every register's name, and the check still left them undecided in 1.0
       and 1.1.
     - serious
     - The points that the ``rtl`` check leaves on random cycles are proved
       on the final netlist with the equivalence checker, or each is listed
       with the place where its proof stops. The ``rtl`` check must pass as
       before.
     - ``make rtl-points`` on the final netlist, runs 18 and 20
   * - B3
     - Pointing only the hand-off's timing reports at the sign-off's
       parasitics breaks the delivered SDC check, which times each SDC again
       on the hand-off SPEF within 0.15 ps (the two extractions differed by
       7.7 ps in 1.1). The delivered SPEF and timing views would still
       disagree with the sign-off, and the sign-off empties its folder on
       every run.
     - serious
     - One SPEF for the whole hand-off: the sign-off's own extraction,
       copied beside the final DEF after the sign-off, with the layout's
       hash checked against the sign-off report.
     - the slack comparison of ``make handoff`` with the sign-off, each mode
       and corner within 1 ps, run 20
   * - B4
     - The sign-off draws mutants from each site's own text, so the folded
       RTL draws about what 1.1's patched copy drew, with none in the hold
       logic. A search over other seeds until some land there has no bound,
       at about 25 minutes a run.
     - serious
     - Six faults planted in the hold logic, each failing a named bench run
       (:doc:`verification`, section Planted faults).
     - the sign-off's faults check, runs 19 and 20
   * - B5
     - The pin script sets only side regions, so a new netlist can reorder
       the pins along a side, and the ``frozen`` pins and pin order fail
       against 1.1.
     - serious (suspected)
     - Every signal pin is placed from 1.1's final DEF
       (``flow/pins_release_1_1.tcl``, written by
       ``scripts/pins_from_def.py``) and fixed before placement.
     - the sign-off's ``frozen`` check, pins and pin_order against 1.1's
       final DEF, runs 19 and 20
   * - B6
     - The plan named four clock selects, but the fabric select is a fifth
       instance of ``l2_clock_mux`` and would have stayed an SLVT gate.
     - minor
     - All five selects change with the ``l2_clock_mux`` wrapper
       (``AO22x2_ASAP7_75t_R`` and ``INVx2_ASAP7_75t_R``).
     - the select cells of the final netlist, named in the record of run 18

Results. The spare-cell check passed on the final layout of release 1.2 in
runs 19 and 20: 61 of 61 clusters whole, at most 14.36 um from a standard
cell to the centre of a whole cluster (limit 15 um), 1.77% of the instances,
and none of 3,050 spare pins and tie nets tied into functional logic; one
spare flip-flop carries the x2 drive that the flow's repair gave it, and the
check counts drives x1 to x4 since run 19 saw that case. Scan shift through
all 16 chains and the 13 test-feature cases passed on the final netlist, the
122 spare flip-flops capturing the 0 of their tied D (B1). ``make
rtl-points`` proved on the final netlist the 7 points that run 20's ``rtl``
check left, 7 of 7, and 1.1's list of 12, 12 of 12 (B2). ``make handoff`` found the worst
setup and hold slack of every mode and corner equal to the sign-off's within
1 ps, the largest difference 0.000 ps, with 0 endpoints unchecked in every
capture report (run 20, B3). The sign-off's ``faults`` check passed 6 of 6 in
the release runs 19 and 20 (B4), and ``frozen`` passed ports, pins, pin order
and outline against 1.1's final database in both (B5). The ten select cells
and their place between the trees are named in the record of run 18 (B6).

The review also noted, without confirming it, that the sign-off times the
registers of the scan groups in capture through the group clock gates, while
the hand-off's timer does not. In release 1.2 the hand-off's capture
sessions and the delivered ``capture.sdc`` hold the register inputs that
``test_se`` drives instead of the port, and the capture reports count
0 unchecked endpoints (run 20).

Review of the release 1.3 plan
------------------------------

The plan of release 1.3 (Ainslie-L2 release 1.3 plan) was reviewed against
the requirements and the RTL, flow, own checks and sign-off rules of release
1.2. Each finding was worked as a concrete case, and the plan was changed as
stated (Ainslie-L2 design review, section Review of the release 1.3 plan).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Tenant 5 sends nothing and is held while tenants 0 to 4 run the
       all-miss workload. Their misses fill the replay queue up to the
       admission limit, as in ordinary traffic, and ``HOLD_STALL`` sets
       although the hold stopped nothing, so the flag cannot show a stall
       that the hold caused.
     - serious
     - The flag is defined as "admission refused a waiting request while
       some hold bit was 1", and :doc:`interface` (section Hold stall flag)
       says that it cannot tell a hold-caused stall from backpressure during
       a hold.
     - bench run ``hold_stall``, the case of a silent tenant held under
       other tenants' misses, which expects the flag set
   * - C2
     - The set term starts in scan group 0 and the clear and read terms run
       in group 1, so the new paths join two group trees. A spare flop of the
       west strip can follow ``u_fabric_clock_mux``, and with the clock tree
       frozen such a flop would put the flag in the fabric domain.
     - moderate
     - The flag is ``spare_30_flop_0``, a group 1 spare flop whose clock
       pin traces to ``u_core_clock_mux_1``. The worst setup and hold of the
       new paths is reported in every mode and corner, and the buffers of
       the flag's cluster stay free for a hold fix.
     - ``equiv``, ``rtl`` and ``crossings`` on the ECO layout, and the path
       table of the ECO's run record
   * - C3
     - The test-feature comparison, the test description and the spare-cell
       check know a spare flop by its ``spare_`` prefix, so after a correct
       ECO the comparison expects the flag's flop to capture 0 and the
       spare-cell check refuses a spare output that drives logic.
     - moderate
     - The three checks read a committed map of the used spare cells
       (``eco/hold_stall_spares.txt``; none for 1.2), and each refuses a bad
       map. Only checking scripts change.
     - ``make check-test-netlist``, ``test-description`` and
       ``check-spare-cells`` with ``SPARE_MAP`` on the ECO layout, and
       their ``-map-bad`` targets
