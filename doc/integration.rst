Integration notes
=================

These notes are for the chip team that places 96 copies of ``ainslie_l2``
beside their data partitions. The block is one flat hard macro with its own
power grid up to M9, signal pins on M1 to M7, and no level below it.

Hand-off views
--------------

``make handoff`` builds every view from a clean checkout into
``build/handoff``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - Layout
     - ``ainslie_l2.gds``
     - the kit's cells and the project's routing; the SRAM macros are
       abstract in the kit and appear as their LEF outlines
   * - Abstract
     - ``ainslie_l2.lef``
     - pins, and every routing layer that the block uses as an obstruction
   * - Timing
     - ``ainslie_l2_slow.lib``, ``ainslie_l2_fast.lib``
     - one view per corner, each written in a session of its own, without the
       input driver, from the functional constraints
   * - Netlist
     - ``ainslie_l2.v``
     - the final netlist with scan stitched
   * - Parasitics
     - ``ainslie_l2.spef``
     - extracted from the final layout with the kit's one set of RC rules
   * - Constraints
     - ``func.sdc``, ``shift.sdc``, ``capture.sdc``, ``mbist.sdc``
     - the block's own constraints for each mode
   * - Pin order
     - ``ainslie_l2_pins.csv``
     - each pin's edge, layer and position
   * - Scan
     - ``scan_chains.json``
     - the 16 chains in shift order, with their groups
   * - Test description
     - ``test/``
     - WIR codes, WBY, boundary order, chains and shift timing as JSON and
       CSV, described in :doc:`test`

Timing through the macros rests on their typical-only views with a 10%
derate, so every timing figure of the block is an estimate until the macros
have views at the slow and fast corners.

Placement at the top
--------------------

The ``dp_`` pins are on the north edge and face the data partition; the
``mem_`` pins are on the east edge; the ``xbar_`` pins are on the south edge;
the AHB, test, clock and reset pins are on the west edge. The pin order file
gives the exact positions, so that neighbouring copies can abut their
channels. M8 and M9 inside the block carry only VDD and VSS straps, which
line up with a bump grid of 50 um pitch.

Clocks and resets
-----------------

``core_clk``, ``fabric_clk`` and ``test_clk`` are independent. The block
counts its port budgets from the mean arrival of each clock at its port
registers, so the top must balance its clock to the block's clock pin with
the insertion delay given in the timing views. Each reset is asynchronous at
the pin and is synchronized inside; the clocks must run during a reset.

After ``core_rst_n`` rises the data partition returns its command credits
(8 to 31) and the memory side its request credits (2 to 31), by pulsing
``dp_cmd_credit`` and ``mem_req_credit``. The memory side starts with 4
fill credits. ``xbar_req_ready`` rises 256 core cycles after the reset ends,
once the tags are invalidated.

Test access
-----------

The wrapper is IEEE 1500 with ``test_clk`` as WRCK. After ``test_rst_n``
the instruction is WS_BYPASS, even if ``test_clk`` is stopped, so a slice
without a tester starts in functional mode. For scan, load WP_INTEST, set
``test_mode`` with all clocks stopped, then shift with ``test_se`` high.
``test_phase`` gives the group that the next ``test_clk`` edge shifts: group
g shifts only on the edges where it reads g, so change ``test_si[4g+k]``
and sample ``test_so[4g+k]`` between that group's edges. For MBIST, load
WS_MBIST, keep ``test_mode`` low and ``core_clk`` running, write start 0
then 1 into the MBIST register, and read done and fail back. A core reset
must follow MBIST before functional traffic. :doc:`test` gives each step.

Power
-----

The static drop limit of the block is its share of the 3% budget at 1.25
times each workload's power. Where the chip's grid above the block adds its
own drop, the two add, so the chip team must keep its own share within what
the block leaves.
