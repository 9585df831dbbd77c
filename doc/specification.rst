Ainslie-L2 specification
========================

Ainslie-L2 is the tag and miss-control pipeline of one L2 slice of a
data-center GPU. It looks up crossbar requests in a 256-set, 16-way tag
array, sends hit commands to the data partition that holds the slice's data
arrays, tracks misses in a pending-line table, and grants misses to memory
under per-tenant quality of service. Eight tenants share the slice. The GPU
has 96 slices, so area is the cost that matters most after timing.

The block is implemented flat in ASAP7 as one level, ``ainslie_l2``, at
850 MHz, with about 50,000 instances and ten SRAM macros. The requirements
are in the document "Ainslie-L2 partition hand-off". The ports, fields and
registers are in :doc:`interface`, and the operation of the pipeline, cycle
by cycle, is in :doc:`pipeline`.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Contents
   * - Ingress
     - ``l2_ingress``
     - core
     - input register and four-entry skid buffer
   * - Lookup
     - ``l2_lookup``
     - core
     - L1 arbiter, replay queue, L3 decision and forwarding, reset sweep
   * - Tag array
     - ``l2_tag_array``
     - core
     - four ``fakeram_256x128``, 16-way compare at the macro pins
   * - Victim select
     - ``l2_victim``
     - core
     - two ``fakeregfile_128x64``, owner count, quota, pseudo-LRU
   * - Pending-line table
     - ``l2_mshr``, ``l2_mshr_entry``
     - core
     - ``MSHR_ENTRIES`` + 16 entries, line CAM, set match
   * - Merged targets
     - ``l2_targets``
     - core
     - four ``fakeregfile_64x64``
   * - QoS arbiter
     - ``l2_qos_arbiter``
     - core
     - token buckets, MSHR credits, round-robin grant
   * - Egress
     - ``l2_egress``
     - core
     - north and east output registers, fill queue and sequencer, evict
       queue, credit counters
   * - Registers
     - ``l2_registers``
     - core
     - tenant table, counters, core half of the register handshake
   * - AHB slave
     - ``l2_ahb``
     - fabric
     - AHB-Lite slave, fabric half of the register handshake
   * - MBIST
     - ``l2_mbist``
     - core
     - March C- controller for the ten macros
   * - Wrapper
     - ``l2_wrapper``
     - test
     - WIR, WBY, 286 boundary cells, MBIST data register
   * - Test clocking
     - ``l2_test_clocks``
     - test
     - phase counter, four group clock gates

``l2_core`` connects the pipeline units; ``ainslie_l2`` adds the registers,
the AHB slave, MBIST, the wrapper, the test clocking, the reset
synchronizers and the group clock muxes. SRAMs, clock gates, clock muxes and
synchronizers are instantiated only through the wrappers ``l2_sram_tag``,
``l2_sram_victim``, ``l2_sram_target``, ``l2_clock_gate``,
``l2_clock_mux``, ``l2_sync`` and ``l2_reset_sync``.

The number of MSHRs is the sizing parameter ``MSHR_ENTRIES`` in
``l2_pkg``. The requirements accept 32 to 48. It is set after the first
synthesis to bring the netlist nearest 50,000 instances.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Size (um)
     - Use
     - Organization
   * - ``fakeram_256x128``
     - 4
     - 16.72 x 84.0
     - tags
     - row = set; macro m holds ways 4m to 4m+3, 32 bits each: tag 30,
       valid, dirty
   * - ``fakeregfile_128x64``
     - 2
     - 8.36 x 33.6
     - victim state
     - ``set[7]`` selects the macro, row = ``set[6:0]``; 16 owner IDs of 3
       bits, then 15 pseudo-LRU bits
   * - ``fakeregfile_64x64``
     - 4
     - 8.36 x 28.0
     - merged targets
     - bank k, row = entry: request ID, write, sector mask and tenant of
       target k

The macros occupy 7,116 um2. The tag macros have no write mask, so a tag
write rewrites the whole four-way row; the pipeline carries the row from
the lookup that needs the write. The register files have separate read and
write ports, so victim and target updates take no lookup slot.

The kit's Liberty views of these macros have one typical corner only. Timing
through them carries a 10% derate, and every figure that rests on them is an
estimate. The project's own simulation models (``rtl/sim``) stand in for
the kit's, because the register files' shipped models have other ports and
the tag macro's model ORs each write into the old data.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Setup / hold uncertainty
     - Contents
   * - ``core_clk``
     - port
     - 1.176 ns
     - 35.3 / 8 ps
     - pipeline, registers, MBIST, all macros
   * - ``fabric_clk``
     - port
     - 2.0 ns
     - 60 / 8 ps
     - AHB slave and its half of the handshake
   * - ``test_clk``
     - port
     - 4.0 ns
     - 120 / 8 ps
     - wrapper, phase counter
   * - ``shift_clk0`` to ``shift_clk3``
     - group clock gates
     - 16 ns
     - 480 / 8 ps
     - scan group g in shift mode

Each clock may run at any frequency up to the one in this table, in any
phase to the others, as long as ``core_clk`` runs at least as fast as
``fabric_clk``. The three port clocks are asynchronous to each other.
Every crossing goes through a two-stage synchronizer, or carries data held
stable by a synchronized handshake, and is bounded in timing by the faster
clock's period with ``set_max_delay -ignore_clock_latency`` and
``set_false_path -hold``.

Every core and fabric register is clocked through its scan group's clock
mux, which selects the functional clock when ``test_mode`` is low and the
group's gated ``test_clk`` when it is high. Group membership is therefore
fixed in the RTL, by the ``GROUP_*`` parameters and ``entry_group`` in
``l2_pkg``.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``test_se``
     - WIR
     - Clocks timed
   * - ``func``
     - 0
     - 0
     - WS_BYPASS
     - core, fabric, test
   * - ``shift``
     - 1
     - 1
     - WP_INTEST
     - test, ``shift_clk0`` to ``shift_clk3``
   * - ``capture``
     - 1
     - 0
     - WP_INTEST
     - test, reaching every group on the same edge
   * - ``mbist``
     - 0
     - 0
     - WS_MBIST
     - core, fabric, test

``test_mode`` is static during a test and changes only with every clock
stopped. Each mode has its own constraint file under ``constraints/``.

Scan
----

The core and fabric registers form 16 scan chains in four groups; chains 4g
to 4g+3 are group g. The phase counter enables one group clock gate per
``test_clk`` cycle in shift, so group g shifts one test period (4 ns) after
group g-1 and each group shifts at 62.5 MHz. In capture every gate passes the
same edge. The four groups hold scan cell counts within 5% of each other,
and the chains of one group differ by at most one cell. No chain crosses
groups and none ends on the first stage of a synchronizer. The flow swaps in
the scan flops after the floorplan and stitches the chains by location after
the first global placement.

Staggered edges make every path between groups a hold path. In shift,
``test_se`` blocks functional data and the macros are disabled, and chains
stay inside their group. In capture the four group trees are balanced to one
insertion delay, and cross-group hold is repaired at the fast corner like any
other hold path.

Interfaces and budgets
----------------------

The requirements give one external delay for each side, and the other
direction of that side is held to the same figure. Input and output delays
count from the mean clock arrival at the port registers. The time left
inside the block is the period less the external delay and the setup
uncertainty.

.. list-table::
   :header-rows: 1

   * - Side
     - Clock
     - External delay
     - Inside the block
   * - South, crossbar
     - core
     - 640 ps
     - 501 ps
   * - North, data partition
     - core
     - 470 ps
     - 671 ps
   * - East, memory side
     - core
     - 590 ps
     - 551 ps
   * - West, AHB-Lite
     - fabric
     - 900 ps
     - 1,040 ps
   * - West, test
     - test
     - 1.6 ns
     - 2,280 ps

Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output drives
10 fF. In shift and capture every functional port is timed against the test
clocks with the 1.6 ns budget, and the scan ports of group g against that
group's clock.

Floorplan
---------

The core is wider than tall, at about 1.6 to 1, and is filled to 56%,
because 96 copies make area the cost. The outline comes from the first
synthesis: the standard-cell area plus 7,116 um2 of macros, divided by
0.56, gives the core area, and the aspect ratio gives the sides. At the
plan's estimate of 8,500 um2 of cells the core is about 212 by 132 um.
Synthesis at 34 MSHRs gives about 7,030 um2 of cells, and the scan flops,
taps and port buffers add 17% by placement, so the outline is sized from
1.168 times the synthesized area. The outline was fixed at RTL freeze as
a core of 209.142 by 131.220 um (3,873 sites by 486 rows) inside a die of
213.462 by 135.540 um, with a margin of 2.16 um on every side, and the flow
settings hold these figures. The die area of 28,932.6 um2 is a sign-off
goal of at most 28,933 um2.

::

    north: dp_* pins over the compare channels
    +---------------------------------------------------------------+
    | regs    | T0 > cmp < T1 | T2 > cmp < T3 | V0 V1  victim   tgt  |
    | AHB     |  tag macros flush with the north edge  logic   macros |
    | wrapper |-------------------------------------------------------|
    | MBIST   |  ingress, lookup arbiter | pending-line table, QoS,   | east: mem_*
    |         |                          | egress                     |
    +---------------------------------------------------------------+
    west: ahb_*, test_*, clocks          south: xbar_* pins

The four tag macros stand flush with the north edge in two pairs, the left
macro of each pair mirrored so that both face a compare channel of about
22 um between them, which keeps the 512-bit readout inside the channels. The
victim macros stand east of the tag pairs beside the quota and pseudo-LRU
logic. The target macros stand in a column west of the east pin strip, at
least 14 um from the edge so that tap cells reach the rows beside them,
facing the pending-line table. Placement density is lowered over the CAM and
the compare channels. Signals route on M1 to M7; M8 and M9 carry power only.

Power
-----

The grid has M1 and M2 rails, M5 and M6 straps, sparse M7 straps shared with
signals, and wide M8 and M9 straps that carry power only. Bumps stand on a
50 um grid over the block, alternating VDD and VSS in both directions, and
sign-off feeds each rail at its bumps' footprints on M9. Macros join the
grid from M5 onto their M4 pins.

The limit is 3% static drop per rail at 1.25 times the power of each
workload. Static drop is linear in current, so this is 2.4% of the
workload's own power, 16.8 mV at 0.7 V. The two workloads are the all-miss
stream with every tenant saturated (mode ``func``) and shift toggling half
the scan cells on each group edge (mode ``shift``). Macro power is 3.0 mW
for each tag macro and 1.0 mW for each register file when accessed every
cycle, and 0.05 mW when idle.

Revisions
---------

Release 1.1 added the tenant grant hold (``TENANT_HOLD``). Release 1.2 is a
new base-layer implementation of 1.1 with 61 spare-cell clusters and no
change of function. Release 1.3 is a metal-only revision of 1.2. It adds the
sticky ``STATUS`` bit 1 ``HOLD_STALL``, which is set when admission refuses
a waiting request while any ``TENANT_HOLD`` bit is 1, the ``CONTROL`` bit 1
that clears it, and the metal revision in ``CONFIG`` bits 31:28, which reads
1. :doc:`interface` defines them, with the outcome of every event that can
meet the flag in one cycle. The flag cannot tell a stall that the hold caused
from ordinary backpressure during a hold. The new logic is built from 1.2's
spare cells: the flag is a spare scan flip-flop of the register unit's
region, and the revision field is an AND-OR gate for each bit with a tie
cell on one input, so that a later metal revision changes tie connections
only. Every 1.2 cell keeps its master and place.
