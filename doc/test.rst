Test guide
==========

``ainslie_l2`` is tested through an IEEE 1500 wrapper with ``test_clk`` as
WRCK and ``test_rst_n`` as WRSTN. The wrapper holds a three-bit instruction
register (WIR), a one-bit bypass register (WBY), a boundary register (WBR) of
286 cells on the functional ports and a 21-bit MBIST register. The core and
fabric registers and the spare flip-flops form 16 scan chains in four groups
that shift on staggered ``test_clk`` edges, and a March C- controller tests
the ten SRAM macros on ``core_clk``. The ports are listed in :doc:`interface`.

The figures of the sections below come from the final netlist of release
1.2 (run 18) and its ``scan_chains.json``, those of section Changes in
release 1.4 from 1.4's, through the two scripts named below. Where
a figure depends on the layout (chain lengths, first and last registers, the
places of the spare flip-flops, capture-only cells), take it again from the
description files of the netlist that you receive.

Changes in release 1.4
----------------------

Release 1.4 is implemented again from the RTL, which holds release 1.3's
``u_registers.hold_stall`` as an ordinary register and the two-flop
synchronizers of the register handshake's resets
(``u_core_reset_fabric_sync`` on the AHB group's clock and
``u_fabric_reset_core_sync`` on the register group's clock) as scan cells.
The wrapper, its instructions, the boundary register, the MBIST register and
the shift timing are those of 1.3. The scan chains are stitched anew, so
take the chain order from the 1.4 ``scan_chains.json`` or ``chains.csv``.

The 16 chains hold 611 to 625 cells, and the chains of a group differ by one
cell at most. The four groups hold 2,444, 2,461, 2,498 and 2,458 cells. Of
the 9,861 scan cells, 9,735 are registers of the RTL and 126 are the spare
flip-flops of 63 clusters (34, 26, 32 and 34 in groups 0 to 3), none of them
used, so no spare map applies.

The shift phase counter now meets hold from ``test_se`` with the published
input delay of 0, so ``test_se`` may rise as early as the test ports allow
after the capture edge, and the first shift edge after it still shifts
group 0.

Changes in release 1.3
----------------------

Release 1.3 is a metal-only revision of 1.2. The wrapper, its instructions,
the boundary register, the MBIST register, the shift timing and every scan
chain with its length and order are those of 1.2. One spare flip-flop,
``spare_30_flop_0`` (group 1, chain 5, position 139), now holds the RTL
register ``u_registers.hold_stall`` (``STATUS`` bit 1). Its scan input, SE
pin, clock and place are 1.2's; only its D input and QN output are new. It
therefore captures the flag's next state on the capture edge instead of 0,
and the test-feature comparison loads and compares it as that register, with
the 9,721 registers of 1.2. The other 121 spare flip-flops are unchanged and
still capture 0.

The checks know which spare cells an ECO has used from a committed map,
``eco/hold_stall_spares.txt``, which names each used spare instance with the
RTL register or the term that it implements (``SPARE_MAP`` on the make
command line; 1.2 has none). The description files list the used spare flop
under ``used_spare_flops`` with its register, and count it no longer among
the spare flops.

Changes in release 1.2
----------------------

Release 1.2 is implemented again from the RTL, which now holds the
``TENANT_HOLD`` register of release 1.1. The wrapper, its instructions, the
boundary register, the MBIST register and the shift timing are those of
release 1.1. The scan chains are stitched anew, so the order of every chain
is new and no chain position of 1.1 holds. Take the chain order from the
1.2 ``scan_chains.json`` or ``chains.csv``.

The 16 chains hold 611 to 623 cells (section Scan chains), and the chains of
a group differ by one cell at most. The four groups hold 2,444, 2,449, 2,492
and 2,458 cells, within 1.3% of their mean. Of the 9,843 scan cells, 9,721
are the registers of the RTL and 122 are spare flip-flops.

The spare flip-flops belong to the 61 spare cell clusters that the flow
inserts for metal-only fixes, two in each cluster (``spare_<k>_flop_0`` and
``spare_<k>_flop_1``). Each is an ordinary member of the scan group of its
region. It is clocked from that group's clock tree, its SE pin is on
``test_se`` through the scan enable tree, and the stitcher has placed it in a
chain and balanced the chains with it. Group 0 holds 34 of them, group 1 26,
group 2 28 and group 3 34.

The D input of every spare flop is tied to the tie-low cell of its cluster,
so a spare flop captures 0 on the capture edge, whatever you loaded into it.
The 0 reaches ``test_so`` with the inversions of section Scan chains, like any
other captured bit. A spare flop has no RTL register, so the test-feature
comparison sets it apart from the registers and requires its 0 instead
(section Checks on the final netlist). The description files list the spare
flops: ``test_description.json`` has a ``spare_flops`` section with each
one's group, chain and position, and ``chains.csv`` gives the count and the
names of each chain's spare flops (columns ``spare_flops`` and
``spare_flop_cells``).

A metal-only ECO that uses a spare flop as a new register changes only the
nets on its D input and QN output. Its scan input, SE and clock stay, so the
flop keeps its place, every chain keeps its length and the chains stay
balanced. Only the captured value of that cell changes, and the map of used
spare cells (section Changes in release 1.3) tells the scripts below which
register the flop now holds.

Description files
-----------------

``make test-description`` runs ``scripts/test_description.py`` on the final
netlist and the chain description, and writes the files below into
``build/handoff/test``. Set ``TEST_NETLIST`` and ``TEST_CHAINS`` on the make
command line for another netlist. The script reads the instruction codes and
the boundary order from the RTL, counts the wrapper registers in the netlist,
and stops with a ``FAIL test_description`` line and a non-zero exit when the
two disagree, for example when a chain names a register that the netlist does
not contain or when the netlist's boundary has another length than the RTL's.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``test_description.json``
     - everything below in one file, with the netlist and chain file it was
       made from, and the spare flops with their group, chain and position
   * - ``instructions.csv``
     - code, binary code, instruction, data register and port behaviour of
       every WIR code
   * - ``boundary.csv``
     - every boundary cell from ``test_wsi`` to ``test_wso``, with its port
       bit, direction, kind and netlist registers
   * - ``chains.csv``
     - group, length, scan ports, output polarity, first and last register of
       each chain, and the count and names of its spare flops
   * - ``shift_timing.csv``
     - the ``test_clk`` edges on which each group shifts

In every file, position 0 of a register is the cell next to ``test_wsi`` and
the last position drives ``test_wso``.

Wrapper access
--------------

Every wrapper register shifts, captures and updates on the rising edge of
``test_clk``. Change ``test_wsi`` and the four wrapper controls after a
falling edge and sample ``test_wso`` before the next rising edge, as the
netlist simulation does. With ``test_selectwir`` high the WIR is selected,
otherwise the data register that the current instruction names.
``test_shiftwr`` shifts the selected register one cell towards
``test_wso``, ``test_capturewr`` loads its shift stage in parallel and
``test_updatewr`` copies the shift stage into the update stage.

To load an N-bit register, shift position N-1 first and position 0 last.
When you unload, ``test_wso`` shows position N-1 before the first shift edge.

Instructions
------------

The WIR is three bits long and holds WS_BYPASS after ``test_rst_n``, even
with ``test_clk`` stopped. Load an instruction by shifting its code with
``test_selectwir`` and ``test_shiftwr`` high, most significant bit first, and
then raising ``test_updatewr`` for one edge with ``test_selectwir`` still
high. The new instruction acts from that update edge. A capture with
``test_selectwir`` high loads the current instruction into the shift stage,
so you can read it back.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
     - Functional ports
   * - 000
     - WS_BYPASS
     - WBY
     - functional
   * - 001
     - WS_EXTEST
     - WBR
     - outputs driven from the WBR update stage, core inputs from the pins
   * - 010
     - WS_PRELOAD
     - WBR
     - functional
   * - 011
     - WS_INTEST
     - WBR
     - outputs held at the WBR update stage, core inputs from the WBR update
       stage
   * - 100
     - WP_INTEST
     - WBR, with scan through ``test_si`` and ``test_so``
     - as WS_INTEST
   * - 101
     - WS_MBIST
     - MBIST register
     - functional, with the macros taken by MBIST
   * - 110, 111
     - reserved
     - WBY
     - functional

WBY is one cell. A capture clears it, and it holds its bit over edges without
shift or capture.

Boundary register
-----------------

The WBR has one cell for every functional port bit, 136 input cells followed
by 150 output cells. Clocks, resets and test ports have no cell. Each cell has
a shift stage and, but for the capture-only cells below, an update stage. A
capture loads an input cell from its pin
and an output cell from the core's output register, under every instruction
that selects the WBR.

.. list-table::
   :header-rows: 1

   * - Positions
     - Ports
     - Direction
     - Cells
   * - 0 to 64
     - ``xbar_req_valid``, ``xbar_req_data[0]`` to ``[63]``
     - input
     - 65
   * - 65 to 67
     - ``dp_cmd_credit``, ``mem_req_credit``, ``mem_fill_valid``
     - input
     - 3
   * - 68 to 83
     - ``mem_fill_data[0]`` to ``[15]``
     - input
     - 16
   * - 84 to 102
     - ``ahb_hsel``, ``ahb_haddr[0]`` to ``[11]``, ``ahb_htrans[0]`` and
       ``[1]``, ``ahb_hwrite``, ``ahb_hsize[0]`` to ``[2]``
     - input
     - 19
   * - 103 to 135
     - ``ahb_hwdata[0]`` to ``[31]``, ``ahb_hready``
     - input
     - 33
   * - 136 to 185
     - ``xbar_req_ready``, ``dp_cmd_valid``, ``dp_cmd_data[0]`` to ``[47]``
     - output
     - 50
   * - 186 to 251
     - ``mem_req_valid``, ``mem_req_data[0]`` to ``[63]``,
       ``mem_fill_credit``
     - output
     - 66
   * - 252 to 285
     - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[0]`` to ``[31]``
     - output
     - 34

Within a port the cells run from bit 0 upwards. ``boundary.csv`` gives the
full order. Its kind column marks 17 input cells as capture-only:
``ahb_htrans[0]`` (position 97) and ``ahb_hwdata[16]`` to ``[31]``
(positions 119 to 134). The core never reads these bits, so synthesis removed
their update stages. They capture their pins like any input cell, but under
WS_INTEST and WP_INTEST they drive nothing into the core.

Scan chains
-----------

Chain *c* runs from ``test_si[c]`` to ``test_so[c]`` and belongs to group
c/4. The 16 chains hold 9,843 scan cells, 9,721 registers of the RTL and 122
spare flip-flops. Each chain is listed below from ``chains.csv``, and its full
cell order is in ``scan_chains.json``.

.. list-table::
   :header-rows: 1

   * - Chain
     - Group
     - Cells
     - Spare flops
     - Output inverted
     - First register
     - Last register
   * - 0
     - 0
     - 611
     - 4
     - yes
     - ``u_core.u_ingress.input_data[16]``
     - ``u_core.u_lookup.u_replay.older[5][0]``
   * - 1
     - 0
     - 611
     - 10
     - yes
     - ``u_core.u_lookup.u_replay.older[0][5]``
     - ``u_core.u_lookup.operation_l3[23]``
   * - 2
     - 0
     - 611
     - 10
     - yes
     - ``u_core.u_lookup.operation_l3[20]``
     - ``u_core.u_tag_array.row_l3[2][19]``
   * - 3
     - 0
     - 611
     - 10
     - yes
     - ``u_core.u_tag_array.row_l3[3][53]``
     - ``u_core.u_lookup.miss_event``
   * - 4
     - 1
     - 613
     - 4
     - yes
     - ``spare_9_flop_0``
     - ``u_core.u_egress.second_data[16]``
   * - 5
     - 1
     - 612
     - 6
     - no
     - ``u_core.u_egress.second_data[14]``
     - ``u_registers.mem_class_reg[0][3]``
   * - 6
     - 1
     - 612
     - 8
     - no
     - ``u_registers.mem_class_reg[0][0]``
     - ``u_core.u_victim.owners_q[40]``
   * - 7
     - 1
     - 612
     - 8
     - no
     - ``u_core.u_victim.owners_q[45]``
     - ``u_core.u_victim.set_l3[5]``
   * - 8
     - 2
     - 623
     - 0
     - yes
     - ``u_core.u_mshr.g_copy[1].line_q[26]``
     - ``u_core.u_mshr.g_entry[18].u_entry.line[32]``
   * - 9
     - 2
     - 623
     - 12
     - yes
     - ``u_core.u_mshr.g_entry[16].u_entry.victim_tag[22]``
     - ``u_core.u_mshr.g_entry[19].u_entry.victim_tag[5]``
   * - 10
     - 2
     - 623
     - 6
     - yes
     - ``u_core.u_mshr.g_entry[20].u_entry.victim_tag[5]``
     - ``u_core.u_mshr.g_entry[22].u_entry.line[13]``
   * - 11
     - 2
     - 623
     - 10
     - yes
     - ``u_core.u_mshr.held_ways[9]``
     - ``u_mbist.u_victim_march.write_bit``
   * - 12
     - 3
     - 615
     - 4
     - yes
     - ``u_core.u_mshr.g_entry[48].u_entry.count[1]``
     - ``u_core.u_mshr.g_entry[34].u_entry.line[35]``
   * - 13
     - 3
     - 615
     - 8
     - yes
     - ``u_core.u_mshr.g_entry[36].u_entry.line[35]``
     - ``u_core.u_mshr.g_entry[39].u_entry.victim_tag[1]``
   * - 14
     - 3
     - 614
     - 10
     - no
     - ``u_core.u_mshr.g_entry[38].u_entry.victim_tag[1]``
     - ``u_core.u_mshr.g_entry[27].u_entry.way[2]``
   * - 15
     - 3
     - 614
     - 12
     - no
     - ``u_core.u_mshr.g_entry[27].u_entry.way[3]``
     - ``u_core.u_mshr.g_entry[48].u_entry.line[19]``

Every scan cell of this netlist passes its state to the next cell inverted
(the inverting flag in ``scan_chains.json``). A bit therefore arrives in cell
k of a chain (cell 0 next to ``test_si``) inverted k times, and leaves
``test_so`` inverted once for every cell it passed. To load value v into cell
k, shift in v inverted k times. A chain with an odd number of cells returns
the complement of the stream you shift in, which the "Output inverted" column
shows. The register that a cell holds has the polarity of the RTL register of
the same name, and a spare flop holds 0 after the capture edge.

Shift timing
------------

Scan needs ``test_mode`` high and the WIR at WP_INTEST. With ``test_se`` high
the phase counter steps on every ``test_clk`` edge, and group g shifts only on
the edges before which ``test_phase`` reads g. With ``test_se`` low the
counter holds 0, so the first edge after ``test_se`` rises shifts group 0.

.. list-table::
   :header-rows: 1

   * - Group
     - Chains
     - ``test_phase``
     - Shift edges after ``test_se`` rises
     - Offset from group 0
   * - 0
     - 0 to 3
     - 0
     - 1, 5, 9, ...
     - 0 ns
   * - 1
     - 4 to 7
     - 1
     - 2, 6, 10, ...
     - 4 ns
   * - 2
     - 8 to 11
     - 2
     - 3, 7, 11, ...
     - 8 ns
   * - 3
     - 12 to 15
     - 3
     - 4, 8, 12, ...
     - 12 ns

Each group shifts once in four ``test_clk`` cycles, that is every 16 ns at the
4 ns test clock. Change ``test_si[4g+k]`` and sample ``test_so[4g+k]`` only
between two shift edges of group g. The outputs of the other groups do not
move on that group's edges. A full load of the longest chain (623 cells) takes
2,492 ``test_clk`` cycles, and the unload of one pattern overlaps the load of
the next.

Capture procedure
-----------------

A pattern is applied as follows. It is the sequence that the netlist
simulation drives.

#. Load WP_INTEST with ``test_mode`` low.
#. Stop ``core_clk`` and ``fabric_clk`` low.
#. Shift the WBR with the core input values of the pattern in the input
   cells and the values that the outputs must hold in the output cells, then
   update it. From the update on, the core inputs come from the input cells
   and the output pins show the output cells.
#. Stop ``test_clk`` low, raise ``test_mode`` and ``test_se``, and restart
   ``test_clk``.
#. Shift 623 edges for every group, 2,492 ``test_clk`` edges in all.
#. After the falling edge that follows the last shift edge, lower
   ``test_se``. The next rising edge of ``test_clk`` is the capture edge, and
   it reaches every group at once.
#. Raise ``test_se`` after the following falling edge and unload while you
   load the next pattern. ``test_so[c]`` shows the last cell of chain *c*
   before the first unload edge of its group.

The output pins stay at the WBR's output cells while ``test_mode`` is high.
The macros are disabled while ``test_se`` is high and may be read or written
on the capture edge. To leave scan, lower ``test_se``, stop every clock, lower
``test_mode``, restart the clocks and reset every domain (``test_rst_n``,
``fabric_rst_n`` and ``core_rst_n``) before functional operation.

MBIST
-----

MBIST runs a March C- test on every macro at once on ``core_clk``. It needs
``test_mode`` low and ``core_clk`` and ``test_clk`` running.

.. list-table::
   :header-rows: 1

   * - MBIST register bits
     - Field
   * - 0
     - start
   * - 1 to 4, 5 and 6, 7 to 10
     - done of tag macros 0 to 3, victim macros 0 and 1, target banks 0 to 3
   * - 11 to 14, 15 and 16, 17 to 20
     - fail of the same macros in the same order

#. Load WS_MBIST.
#. Shift the MBIST register with start at 0 and update it, then shift it with
   start at 1 and update it. The change of start from 0 to 1 launches the
   test.
#. Poll by capturing the MBIST register and shifting its 21 bits out. Shift
   start in as 1 while you poll, so that a stray update does not clear it.
#. When all ten done bits are set, read the fail bits. A set fail bit names a
   macro that returned a wrong bit.
#. Load WS_BYPASS. This ends MBIST and clears done.
#. Hold ``core_rst_n`` low with the clocks running, and release it. MBIST
   leaves March data in the tag, victim and target macros, and the
   invalidation that follows a core reset rewrites every tag and victim row
   before ``xbar_req_ready`` rises.

A WIR update to another instruction aborts a run that has not finished and
clears done. Writing start as 1 again starts nothing, so a second run needs
start written 0 and then 1.

The run lengths below are for each macro type. The first column counts core
cycles from the launch inside the MBIST controller to its done, from the
RTL reference run of ``scripts/test_netlist.py``. It is ten operations for
each address plus five cycles. The second column is what the ports show in
the netlist run of the same script on run 14. It counts the core cycles from
the update that writes start as 1 to the first capture that shows the macro
done, polling about every 24 ``test_clk`` cycles (about 80 core cycles).

.. list-table::
   :header-rows: 1

   * - Macro type
     - Macros
     - Words
     - Launch to done (core cycles, RTL reference run)
     - Start update to done seen at the ports (core cycles, netlist run)
   * - ``fakeram_256x128``
     - tag macros 0 to 3
     - 256
     - 2,565
     - 2,693
   * - ``fakeregfile_128x64``
     - victim macros 0 and 1
     - 128
     - 1,285
     - 1,387
   * - ``fakeregfile_64x64``
     - target banks 0 to 3
     - 64
     - 645
     - 734

Every macro is done within 5,000 core cycles, the limit of the interface
specification. After the core reset of step 6, ``xbar_req_ready`` rose 258
core cycles after ``core_rst_n`` was released in the fault run of the same
script.

Test reset
----------

``test_rst_n`` clears the WIR update stage and the MBIST select and start
bits at once, without ``test_clk``. The WIR then decodes WS_BYPASS, so the
functional ports return to the core as soon as the pin falls, even with
``test_clk`` stopped. The WIR shift stage, WBY, the boundary cells and the
phase counter are cleared through the test reset synchronizer, on every
``test_clk`` edge from the first after the pin falls to the second after it
rises. The first edge that the wrapper takes is the third after
``test_rst_n`` rises. A slice whose ``test_clk`` never runs therefore comes
out of ``test_rst_n`` in functional mode.

Checks on the final netlist
---------------------------

``make check-test-netlist`` runs ``scripts/test_netlist.py`` with its
testbench ``scripts/test_netlist_tb.sv`` on the final netlist (set
``TEST_NETLIST`` and ``TEST_CHAINS`` for another). The testbench drives only
the ports. The script runs the netlist twice, once in full and once with a
stuck bit in target bank 2's model, and runs the RTL once as the reference.
The RTL run drives the same port sequence, but instead of shifting the chains
it writes the loaded state into the RTL registers that ``scan_chains.json``
names, applies the same capture edge and reads the registers back. The netlist's
port observations and its unloaded capture are compared bit by bit with the
RTL's. The spare flops are left out of that comparison, and each of them must
unload the 0 of its tied D input. Each case prints PASS or FAIL, and the
script exits non-zero on any failure or on a case it could not run.
``make check-test-netlist-bad`` runs it with ``tests/cases/test_netlist_faults.json``,
a stuck bit in target bank 1, an inverted D input on
``u_registers.hits[5][13]`` and chain 4 cut at the scan input of
``u_core.u_egress.second_data[18]``, and passes only when the script fails on
all three.

The results below are those of the final netlist of release 1.1 (run 16, and
again in the release run 17), on which every case passed. The script's three
simulations took 7 seconds each, side by side, and 18 seconds in all. For
release 1.2 the same cases run on the final netlist in run 18 and in the
release run, and the run records give their results.

.. list-table::
   :header-rows: 1

   * - Case
     - Driven and checked
     - Result in release 1.1
   * - ``reset``
     - ``xbar_req_ready`` rises 256 to 266 core cycles after ``core_rst_n``
     - 258
   * - ``wir``
     - WIR length, WS_BYPASS captured after ``test_rst_n``
     - 3 cells, 000
   * - ``ws_bypass``
     - WBY length under codes 0, 6 and 7, output pins of the idle core
     - 1 cell each
   * - ``ws_preload``
     - WBR length, output pins functional after a preload
     - 286 cells
   * - ``ws_extest``
     - 150 output pins equal to the preloaded cells, 136 input cells captured
       from random pins
     - no bit differs
   * - ``ws_intest``
     - output pins held for 300 core cycles while the pins carry requests, the
       core answers an AHB read of ``ID`` presented by the input cells
     - ``0x41324C32`` captured
   * - ``test_rst_n_stopped_clock``
     - WS_EXTEST driving ``xbar_req_ready`` low and both valids high, then
       ``test_rst_n`` pulsed with ``test_clk`` stopped
     - pins functional while low and after release
   * - ``ws_mbist``
     - MBIST register length, all ten macros done without fail, done cleared by
       a WIR update
     - 21 cells, no fail
   * - ``wp_intest_shift``
     - ``test_phase`` before every shift edge, output pins held, each chain's
       length from the unload stream
     - 16 chains as described
   * - ``wp_intest_capture``
     - one random pattern loaded, captured and unloaded, compared with the
       RTL, and since release 1.2 the 0 of every spare flop
     - 9,721 of 9,721 bits equal, 1,035 changed at capture
   * - ``after_scan``
     - every domain reset after scan, ``ID`` read through the AHB pins
     - ready after 258 cycles
   * - ``mbist_fault``
     - stuck bit in target bank 2
     - fail bit of macro 8 alone
   * - ``core_reset_after_mbist``
     - core reset after the failed run, ``ID`` read through the AHB pins
     - ready after 258 cycles

The simulation is four-state with zero delays, so it shows function and not
timing. The capture comparison of ``make check-test-netlist`` covers one
pattern (seed 1). On the release 1.0 netlist, seeds 2 to 5, run by hand
with ``scripts/test_netlist.py --seed`` on the final netlist of run 15 (the
same netlist as run 14's, SHA-256 ``5e8d10bb...``), passed as well: all 13 cases each, the 9,713
captured bits equal to the RTL's, with 953, 1,072, 962 and 1,011 of them
changed at the capture edge. They are not part of ``make checks``. The 112 output
pins of ``dp_cmd_data`` and ``mem_req_data`` come from registers without
reset and were unknown in the RTL run, so the port comparisons leave them out. The WBR capture of the core's
outputs is exercised under WS_INTEST and WS_EXTEST, but not on the scan
capture edge. The macros are the project's simulation models, not the kit's.
