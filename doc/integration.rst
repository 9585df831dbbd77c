Integration notes
=================

These notes are for the chip team that places 96 copies of ``ainslie_l2``
beside their data partitions. The block is one flat hard macro with its own
power grid up to M9, signal pins on M1 to M7, and no level below it.

Changes in release 1.4
----------------------

Release 1.4 has the function of release 1.3 with three repairs
(:doc:`interface`): register writes that would leave a tenant's queued misses
waiting for ever get ERROR, each half of the register handshake takes the
other domain's reset through a two-stage synchronizer, and hold from
``test_se`` into the shift phase counter is met with the published input
delay of 0. Each reset pin must therefore stay low for at least two cycles of
both ``core_clk`` and ``fabric_clk`` (:doc:`interface`, section Resets).

Nothing changes at the boundary. The ports, the pin shapes, their layers and
order, the outline, the ten macros and their places and the power grid are
those of release 1.1, as in 1.2 and 1.3, and the sign-off's ``frozen`` check
compares them with 1.1's final DEF. Inside the core the block is implemented
again from the RTL, so cell names, placement, routing, the clock trees, the
spare cell clusters and the scan chain order differ from 1.3 (:doc:`test`,
section Changes in release 1.4). Replace every view of 1.3 with the view of
1.4, the netlist and parasitics included. The insertion delays below are
those of the 1.4 hand-off.

Changes in release 1.3
----------------------

Release 1.3 is a metal-only revision of release 1.2. It adds the sticky
``STATUS`` bit 1 ``HOLD_STALL``, the ``CONTROL`` bit 1 that clears it, and
the metal revision in ``CONFIG`` bits 31:28, which reads 1 (``CONFIG``
0x10083222); :doc:`interface` defines them. Nothing changes at the
boundary: the ports, the pin shapes, their layers and order, the outline,
the macros, the power grid and every cell of 1.2 with its master and place
are kept, and the abstract view and the pin file of the hand-off equal
1.2's (``eco/compare_release_1_2.txt`` in the hand-off). Only wires and vias
on M1 to M5 and V1 to V4 change, so the masks of M6 to M9 and V5 to V8 are
1.2's (``eco/mask_diff.rpt``).

The new logic uses 25 spare cells of seven clusters near the register unit
and the lookup's admission logic (``eco/hold_stall_spares.txt``, and the
clusters by scan group in ``eco/spare_clusters.csv``); the other 54
clusters stay whole. The flag is ``spare_30_flop_0``, a scan cell of
group 1 that keeps its chain and position, so the scan chains and their
lengths are 1.2's and only that cell's captured value changes
(:doc:`test`, section Changes in release 1.3). Replace the netlist,
parasitics, timing views and GDS of 1.2 with those of 1.3. The clock trees
are 1.2's, and the insertion delays below are those of the 1.3 hand-off.

Changes in release 1.2
----------------------

Release 1.2 has the function of release 1.1, ``TENANT_HOLD`` at 0x014
included (:doc:`interface`, section Registers), and nothing changes at its
boundary. The ports, the pin shapes, their layers and order, the die and core
outline, the ten macros and their places, and the power grid are those of
release 1.1. Every signal pin is placed from the final DEF of 1.1 and fixed
before placement, and the SPECIALNETS section of the 1.2 DEF is identical to
1.1's. The sign-off's ``frozen`` check compares the ports, pins, pin order and
outline with the final DEF of 1.1, which ``make release-1.1`` rebuilds from
its commit.

Inside the core the block is implemented again from the RTL. Cell names,
placement, routing, the clock trees and the scan chain order all differ from
1.1 (:doc:`test`, section Changes in release 1.2), so replace every view of
1.1 with the view of 1.2, the netlist and parasitics included.

The layout holds 61 clusters of 17 spare cells for metal-only fixes, 1,037
cells in all (1.77% of the 58,475 instances without fill, decap, tap and
endcap cells). Each cell is named ``spare_<k>_<role>``, for example
``spare_12_nand2_0``. Every gate input and each flip-flop's D input is on the
cluster's tie-low cell, and the gate outputs and the tie-high cell are open.
The two flip-flops of each cluster are scan cells of their region's group,
``SDFHx1_ASAP7_75t_R`` as inserted; the flow's timing repair gave one of them
(``spare_56_flop_1``) the x2 drive, which does not change its use.
No spare pin is tied into functional logic, so the spare cells change nothing
at the functional ports.

The five clock selects (``u_core_clock_mux_0`` to ``_3`` and
``u_fabric_clock_mux``) are now kit cells of the regular flavor: an
``AO22x2_ASAP7_75t_R`` with the functional clock and the test clock each on
one input pin, and an ``INVx2_ASAP7_75t_R`` that inverts ``test_mode``.
Synthesis, every repair and the clock tree builder keep them as written. In
release 1.1 each select was an SLVT OA222 gate with a clock on two pins.

Hand-off views
--------------

``ainslie_l2`` is delivered as one flat hard macro. Every view in
``build/handoff`` is made from the release's final database (for release 1.3
``ainslie_l2.def``, ``ainslie_l2.v`` and ``ainslie_l2.gds`` in
``build/stall/layout``, the output of the metal-only ECO stage, with
``scan_chains.json`` beside them; for release 1.2 ``7_eco.def`` and its
neighbours in ``build/flow/results/asap7/ainslie_l2/base``) by ``make
handoff``, which also writes an index, ``README.rst``,
with the SHA-256 of each database file and the worst slacks of every mode and
corner.
Each file that a script writes names that script and the database in its
header.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Made by
   * - ``ainslie_l2.gds``
     - layout, streamed from the final DEF with the kit's cell layouts; the
       SRAM macros appear as their LEF outlines
     - copied
   * - ``ainslie_l2.lef``
     - abstract with the pins, and every routing layer that the block uses as
       an obstruction
     - ``write_abstract_lef -bloat_occupied_layers``
   * - ``ainslie_l2_ss.lib``, ``ainslie_l2_tt.lib``, ``ainslie_l2_ff.lib``
     - timing views at SS, TT and FF in functional mode
     - ``write_timing_model``, one session for each corner
   * - ``ainslie_l2.v``
     - final netlist, with the scan chains stitched
     - copied
   * - ``ainslie_l2.spef``
     - parasitics of the final layout, the sign-off's own extraction with the
       kit's RC rules
     - copied by ``make handoff-spef`` after the whole sign-off
   * - ``func.sdc``, ``shift.sdc``, ``capture.sdc``, ``mbist.sdc``
     - stand-alone constraints of each mode
     - ``write_sdc`` in the mode's SS timing session
   * - ``ainslie_l2_pins.csv``
     - each pin's edge, layer and position, in order along each edge
     - ``scripts/pin_order.py``
   * - ``ainslie_l2_boundary.csv``
     - wrapper boundary register from ``test_wsi`` to ``test_wso``
     - ``scripts/boundary_register.py``
   * - ``scan_chains.json``
     - the 16 scan chains in shift order, with their groups and spare flops
     - copied
   * - ``timing/MODE_CORNER.rpt``
     - timing of each mode at SS, TT and FF
     - ``flow/handoff_timing.tcl``, one session for each mode and corner
   * - ``signoff_timing/MODE_CORNER_setup.rpt``, ``..._hold.rpt``
     - the worst setup and hold paths of each mode and corner, as the whole
       sign-off timed them
     - copied from the sign-off's reports, so ``make signoff`` must run first
   * - ``test/``
     - WIR codes, WBY, boundary order, chains and shift timing as JSON and
       CSV, described in :doc:`test`
     - ``scripts/test_description.py``
   * - ``ir/``
     - power, worst drop per rail and drop maps of the func, shift, mbist and
       capture workloads
     - ``scripts/ir_report.py``, from one sign-off run of power and drop for
       each workload
   * - ``eco/``
     - for a metal-only revision: the comparison of the abstract view and pin
       file with the base release's (``compare_release_1_2.txt``), the
       changed masks (``mask_diff.rpt``), the change list, the map of the
       used spare cells, and the spare clusters by scan group with the cells
       used (``spare_clusters.csv``)
     - ``scripts/handoff_eco.py`` and copies; ``scripts/mask_diff.py``

Making the views
~~~~~~~~~~~~~~~~

``make handoff`` runs the flow and the ECO stage first if their files are
out of date. To make the views from another database, name its DEF, netlist
and GDS on the command line. The flow then does not run, and the scan chains
are taken from ``scan_chains.json`` in the same folder::

   make handoff RELEASE_DEF=DIR/7_eco.def RELEASE_NETLIST=DIR/7_eco.v \
     RELEASE_GDS=DIR/7_eco.gds

The target runs its OpenROAD sessions four at a time on one thread each
(``HANDOFF_JOBS``), and stops any session after 20 minutes
(``HANDOFF_TIMEOUT``). Logs and the time of each session are written to
``build/handoff_work``. A session that fails, warns on reading its
constraints or runs out of time fails the target.

Drop reports
~~~~~~~~~~~~

``make handoff`` also writes the static drop of every mode into
``build/handoff/ir``, by running ``make handoff-ir`` beside its timing
sessions: a report of each mode (``MODE.txt``) with its workload, window,
power, worst drop of each rail and the limit, a map of each rail
(``MODE_VDD.png``, ``MODE_VSS.png``) and ``summary.csv``, whose figures the
index repeats. Each comes from a sign-off run of power and drop
(``--only power,ir``) on the final layout, one for each workload, in
``build/handoff_ir``; the three or four runs go side by side on three threads
each (``IR_JOBS``), each with its own log. The all-miss run of the whole
sign-off is reused when it was made on the same layout. Alone,
``make handoff-ir`` rewrites only ``build/handoff/ir``; to take another layout
as it is, without running the flow, name it on the command line::

   make handoff-ir IR_LAYOUT=DIR/7_eco IR_SYNTH=DIR/synth.v

A run that fails, or a rail over the limit, fails the target after every
report is written, and then fails ``make handoff`` before its index.

Timing reports
~~~~~~~~~~~~~~

One SPEF serves the whole hand-off: the sign-off's own extraction of the
final layout. After the whole sign-off, ``make handoff-spef`` checks that the
SHA-256 of the final DEF equals the one in the sign-off's report and copies
the extraction beside the DEF (``7_eco.signoff.spef``). The timing sessions,
the SDC checks, the timing views and the delivered ``ainslie_l2.spef`` all
read that file, so the hand-off's worst slacks equal the sign-off's.
``make handoff`` compares them for every mode and corner and fails beyond
1 ps (``timing/signoff_slack.csv``, shown in the index).

Each report comes from an OpenROAD session of its own that reads the final
DEF, the Liberty of one corner, the SPEF and the mode's committed
constraints, in that order, so that the port delays count from the mean clock
arrival of the extracted tree at that corner. The constraints set the 5%
derate on cells and nets, 10% on the SRAM macros, and propagate every clock;
the session fails if a clock is ideal or a driver with a load has no
parasitics. The kit has one set of RC rules, so the one SPEF is read at every
corner, and each report says so in its header.

A report holds, in this order: the worst setup and hold slack of each path
group, the clock latency and skew, the worst setup and hold path of each path
group, the worst paths from the input ports and to the output ports, and the
worst slew, capacitance and fanout against their limits, with any violations.
Each path lists the slew, capacitance and fanout of every stage. Times are in
ps and capacitances in fF.

The header also counts the register clock pins without a clock and the
endpoints without a check, and ``make handoff`` fails unless both are 0. In
capture the committed constraints hold ``test_se`` at 0, which holds the
enable of each group clock gate at 1, and OpenSTA passes no rising edge
through a kit clock gate whose enable is held. The capture session therefore
holds the scan enable pins that ``test_se`` drives, rather than the port, and
leaves ``test_se`` free, so every register of the four scan groups is timed
through the gates as in the sign-off. The delivered ``capture.sdc`` holds the
same pins, and its header says why. In release 1.1 the capture reports left
20,497 endpoints unchecked.

``test_se`` therefore reaches the shift phase counter's data pins, the group
clock gates' enables and the macros' enables with the published port delays
of 0 to 1.6 ns, and the capture reports time those paths: their
``test_se_paths:`` line and section give the worst setup and hold with start
and end, and ``make handoff`` fails on a negative one. The sign-off holds
``test_se`` at the port, so each report also has a ``signoff_equivalent:``
line, measured at the end of the session with the phase counter's data pins
held as the sign-off holds them, and that line is the one compared with the
sign-off.

Constraints
~~~~~~~~~~~

The committed constraints use procedures of the sign-off installation to
place port delays against the mean clock arrival. The delivered SDC of each
mode is therefore written by ``write_sdc`` from the mode's SS session, with
propagated clocks, and holds only SDC commands. Each port delay names its
reference register by ``-reference_pin``, so that your timer counts it from
that register's clock arrival at every corner.

Each delivered SDC is checked in a fresh session that has no such procedures.
The check refuses any command outside the SDC standard (``source`` and
``proc`` among them), then reads the SDC on the final layout and fails on any
error or warning, and finally times it on the SPEF and requires the worst
setup and hold slack of the session that wrote it, within 0.15 ps.
``make handoff-checks-bad`` shows the check refusing
``tests/cases/handoff_source.sdc`` and ``tests/cases/handoff_proc.sdc``.

Timing views
~~~~~~~~~~~~

Each view is written in a session that loads its own corner alone, because
with several corners loaded the fast view takes the slow clock-to-output.
The session reads the delivered ``func.sdc`` without the driving cells of
``core_clk``, ``fabric_clk`` and ``test_clk``, which ``write_timing_model``
would otherwise count into every arc. The input driver of the data ports
stays. The arcs carry the block's own derates (5%, and 10% on the SRAM
macros), so you should give the ``ainslie_l2`` instances a derate of 1.0 at
the top to avoid counting them twice. Note that the views cover functional
mode only; time the scan and MBIST modes at the top with the netlist, the
SPEF and the mode's SDC.

Boundary register
~~~~~~~~~~~~~~~~~

``ainslie_l2_boundary.csv`` lists the 286 boundary cells in shift order,
position 0 next to ``test_wsi``: the 136 input cells in the order of the
``input_pin`` concatenation of the top, least significant bit first, then the
150 output cells in the order of ``output_pin``.

.. list-table::
   :header-rows: 1

   * - Column
     - Meaning
   * - ``position``
     - place in the serial path, 0 next to ``test_wsi``
   * - ``register``, ``cell``
     - input or output register, and the cell's index in it
   * - ``port``, ``direction``
     - the port bit that the cell captures or drives
   * - ``shift_instance``, ``update_instance``
     - the shift and update flops of the cell in the final netlist

The script takes the order from the RTL and checks every cell in the final
netlist: each shift flop takes the previous cell (or ``test_wsi``), each input
cell captures exactly its own port, each output cell updates from its own
shift flop and drives exactly its own port, and ``test_wso`` reads the last
cell. Synthesis has removed the update flops of the input cells whose bit the
core never reads (``ahb_htrans[0]`` and ``ahb_hwdata[31:16]``), so these
cells shift and capture but drive nothing in INTEST. ``make
handoff-checks-bad`` shows the check refusing
``tests/cases/boundary_swapped.sv``, a top in which two input cells trade
places.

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

Signals and clocks are routed on M2 to M7 (clocks from M4 up), so M8 and M9
are free for the chip's grid over the block. Each SRAM macro has a keep-out
of 2.16 um on every side, and the abstract marks every layer that the block
uses as an obstruction. The outline is fixed: a die of 213.462 by 135.540 um
with a core of 209.142 by 131.220 um and a margin of 2.16 um.

The drop analysis of the sign-off feeds each rail from bumps on a 50 um grid
with VDD and VSS alternating in both directions, each over its 16 um
footprint on the block's M9 straps (``signoff/bumps.toml``, written by
``scripts/bumps.py`` from the final DEF). The centres used are VDD at
(25, 25), (25, 125), (75, 75), (125, 25), (125, 125) and (175, 75), and VSS at
(25, 75), (75, 25), (75, 125), (125, 75), (175, 25) and (175, 125), in um
from the die's lower left corner. The chip's bumps over the block must feed
these straps at least as closely.

Clocks and resets
-----------------

``core_clk``, ``fabric_clk`` and ``test_clk`` are independent. The block
counts its port budgets from the mean arrival of each clock at its port
registers, so the top must balance its clock to the block's clock pin with
the insertion delay given in the timing views. Each reset is asynchronous at
the pin and is synchronized inside. The clocks must run during a reset, and
each reset must stay low for the time that :doc:`interface` gives in its
section Resets.

The insertion delays below are the propagated clock arrivals at the block's
registers and macros in functional mode, from ``timing/func_CORNER.rpt`` of
the hand-off of release 1.4 (run 25; final DEF SHA-256 ``5aabea43...``;
rising edge, earliest and latest register or macro clock pin, in ps). The
latest ``core_clk`` arrival is at a victim macro's read clock. The figures
of earlier releases no longer apply.

==============  ==============  ==============  ==============
Clock           SS              TT              FF
==============  ==============  ==============  ==============
``core_clk``    316.3 to 470.2  227.4 to 321.6  173.5 to 238.4
``fabric_clk``  138.5 to 161.2  96.7 to 112.4   72.7 to 84.7
``test_clk``    373.6 to 437.1  267.1 to 312.5  205.5 to 243.8
==============  ==============  ==============  ==============

The top must meet these port budgets, counted from the mean clock arrival
at the block's port registers, at every corner. They are the block's own
input and output delays, so the top keeps the rest of the period.

=======================================  ========  ===============  ==================
Ports                                    Clock     Budget (ps)      Edge
=======================================  ========  ===============  ==================
``xbar_req_valid``, ``xbar_req_data``,   core_clk  640 in, 640 out  south
``xbar_req_ready``
``dp_cmd_credit``, ``dp_cmd_valid``,     core_clk  470 in, 470 out  north
``dp_cmd_data``
``mem_*``                                core_clk  590 in, 590 out  east
``ahb_*``                                fabric    900 in, 900 out  west
``test_*``                               test_clk  1,600            west
=======================================  ========  ===============  ==================

In the cycles after the core reset has ended, from the third rising
``core_clk`` edge after ``core_rst_n`` rises, the data partition returns its
command credits (8 to 31) and the memory side its request credits (2 to 31),
by pulsing ``dp_cmd_credit`` and ``mem_req_credit``. The memory side starts
with 4 fill credits. ``xbar_req_ready`` rises 256 core cycles after the reset
ends, once the tags are invalidated.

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

The figures below come from the drop reports of the hand-off of release 1.4
(run 26; final DEF SHA-256 ``5aabea43...``), one sign-off run of power and
drop for each workload. Every rail of every mode is within the 2.4% limit
(16.8 mV at 0.7 V).

====================  ========  ==========  ===============  ===============
Workload, mode        Window    Power       Drop, VDD        Drop, VSS
====================  ========  ==========  ===============  ===============
all misses, func      6,241 ns  73.4 mW     13.48 mV, 1.93%  14.14 mV, 2.02%
shift                 3,200 ns  9.13 mW     1.80 mV, 0.26%   1.82 mV, 0.26%
MBIST, mbist          695 ns    72.3 mW     13.34 mV, 1.91%  13.61 mV, 1.94%
capture               68 ns     9.96 mW     1.93 mV, 0.28%   1.90 mV, 0.27%
====================  ========  ==========  ===============  ===============

Power is at TT from the final netlist's own activity in the window that the
testbench prints for each workload. The all-miss window holds the miss
stream of every tenant, the shift window 200 shift edges of each scan group,
and the MBIST window 591 core cycles at 850 MHz in which all ten macros
march. The capture window is 17 ``test_clk`` cycles: two load edges of each
group, the capture edge and two unload edges of each group. In func and
mbist each macro adds its accessed figure from the specification (3.0 mW
for a tag macro, 1.0 mW for a register file) to its typical Liberty power,
which is 37.9 mW of the macros' 55.9 mW in func and 38.0 mW of 56.0 mW in
mbist, so the macro share is about three times the plan's. In shift and
capture each macro adds the idle 0.05 mW, and the Liberty power of the
idle macros is another 4.0 mW (shift) and 4.5 mW (capture). In func the
worst VDD pin is a clock buffer at (197.9, 31.1) um and the worst VSS pin a
leaf clock buffer at (198.7, 73.4) um, by the east edge; in mbist the worst
VDD pin is target bank 0 at (190.9, 19.2) um. In shift and capture the worst
pins are at (198.1, 17.6) um (VDD) and (197.4, 49.7) um (VSS).
``build/handoff/ir`` holds a drop map of each mode and rail.

The drop is static. It averages the capture edge, on which every group
switches at once, over its 68 ns window, and does not show the edge's own
peak current.

Every timing and power figure that passes through an SRAM macro rests on the
macros' typical-only views (with a 10% timing derate), and is an estimate
until the macros have views at the slow and fast corners.
