18: release 1.2, the 1.1 function implemented again with spare cells
======================================================================

Release 1.2 keeps the function and the integration view of release 1.1 and implements the core again
from the RTL, with spare cells for metal-only fixes (Ainslie-L2 release 1.2 plan). This run covers the
RTL fold, the clock selects, the trial of one spare cluster, the full layout with its ECO passes, the
record and the proof of the compare points that the sign-off's ``rtl`` check leaves on random cycles.
Everything ran on the 15-core machine in ``build/flow``; the release run from a clean checkout is
run 19.

RTL against the frozen RTL
--------------------------

Every change against the frozen RTL of release 1.0 (commit 373adf3) and its reason:

=========================  ==========================================================  ======================
File                       Change                                                      Reason
=========================  ==========================================================  ======================
``rtl/ainslie_l2.sv``      ``tenant_hold`` from the register file to the core          1.1 function
``rtl/l2_core.sv``         ``tenant_hold`` input, passed to the QoS arbiter            1.1 function
``rtl/l2_qos_arbiter.sv``  each tenant's queue term gated by its hold bit              1.1 function
``rtl/l2_registers.sv``    ``TENANT_HOLD`` at word 5, its write, read and resets       1.1 function
``rtl/l2_ahb.sv``          global words 0 to 5 mapped, words 4 and 5 writable          1.1 function
``rtl/l2_clock_mux.sv``    the select built from ``AO22x2_ASAP7_75t_R`` and            review finding B6
                           ``INVx2_ASAP7_75t_R``, each clock on one input pin
=========================  ==========================================================  ======================

The first five are release 1.1's patch, applied to ``rtl/``, ``tb/`` and ``model/`` as it stood
(commit 998fba7), so the bench is 1.1's patched bench. The only later bench change sets the longest
chain of the shift-power workload to 623 cells, so that its steady window starts after every 1.2
chain is full. The patch-on-copy build of 1.1 is gone from the head. Both earlier releases still
rebuild from their own commits, each with its own make target in a clean export and a build folder of
its own, and give their released final DEFs bit for bit::

  make release-1.0   373adf3  7_eco.def  sha256 bb6d4eafa5e9ae49aa7bbf4528b0fddc447ed890fa1812c5c408a6393f0240af
  make release-1.1   3baf423  hold.def   sha256 cfa8f13181699187e2c15dd83859d53c55599f7ef45fd379caea9b75f0b99fc3

Synthesis gives 50,230 cells (10,358 registers; 50,220 by the sign-off's count) and an area of
13,989.8 um2 with the macros, against 50,335 cells for 1.0.

Clock selects
-------------

Synthesis keeps the five select instances as written (``set_dont_touch`` in ``tools/synth.tcl``), and
the flow marks their ten cells do-not-touch at the floorplan (``flow/clock_selects.tcl``). A first
layout freed them for the tree builder, which then gave each ``AO22x2`` the SLVT flavor: the tree
came out 79 ps short before its repair and only 2.9 ps over after it, against 44.2 ps with the selects
kept through the tree builder, which raised no error. They are kept from the floorplan on. In the
final netlist each select sits between two trees::

  u_core_clock_mux_N.u_select   AO22x2_ASAP7_75t_R
    A1  core_clk tree leaf (clkbuf_leaf_0/1/2_core_clk_buffered*, behind the core_clk port buffer)
    A2  u_core_clock_mux_N.u_select_inv (INVx2_ASAP7_75t_R) from test_mode
    B1  GCLK of the group's test clock gate u_test_clocks.u_gate_N.u_icg
    B2  test_mode
    Y   root of the group tree, clkbuf_0_u_core_clock_mux_N_clk
  u_fabric_clock_mux.u_select   AO22x2_ASAP7_75t_R
    A1  fabric_clk port buffer
    B1  leaf of the group 2 test clock (clknet_leaf_0_u_fabric_clock_mux_clk_test)
    Y   root of the fabric tree, clkbuf_0_u_fabric_clock_mux_clk

Each clock source reaches one input pin of each select, from one branch of its tree.

Pins, macros and grid
---------------------

``scripts/pins_from_def.py`` writes ``flow/pins_release_1_1.tcl`` from 1.1's final DEF: one
``place_pin`` for each of the 334 signal pins, with 1.1's layer, centre and size. ``flow/pins.tcl``
sources it at the floorplan, stops on a port that 1.1 did not place, and fixes every pin. The macros
stand where ``flow/macros.tcl`` puts them, as in 1.1 (the ten placements of the 1.2 DEF equal 1.1's),
and the SPECIALNETS section of the 1.2 DEF, the whole power grid, is byte for byte 1.1's. The
sign-off's ``frozen`` check found 0 changes in ports, pins, pin order and outline against 1.1's
final DEF, on the trial layout and on the final one.

Spare cells
-----------

``flow/spare_cells.tcl`` runs after global placement, ahead of the scan stitcher. It lays a grid of
10 by 7 tiles of 20.9 by 18.7 um over the core and puts a cluster at the centre of each tile that holds
40 cells or more, or at the cell nearest that centre where it falls on a macro or its halo. A cluster
is 17 cells of the regular flavor: two ``SDFHx1`` (the design's register type), three ``INVx1``, two
each of ``NAND2x1`` and ``NOR2x1``, one each of ``AND2x2``, ``OR2x2``, ``AO22x1``, ``OAI21x1``,
``XOR2x1`` and ``BUFx4``, a ``TIEHIx1`` and a ``TIELOx1``, named ``spare_<k>_<role>``. Every gate
input and each flop's D is on the cluster's tie-low net, the outputs are open, and the gates, tie cells
and tie net are do-not-touch. Each flop's SE is on ``test_se`` and its CLK on the clock of most
registers within 12 um; the stitcher then takes it into its group's chains like any other scan cell.

Trial on one cluster. The flow was run to GDS with ``SPARE_CLUSTERS=1`` (cluster 0, two flops in
chain 0 of group 0, the group's chains 603 cells each), and
``signoff run signoff/ainslie_l2.toml --only structure,equiv,rtl,constrained,clocks,slack`` on its
own output folder passed every check with no exception or waiver::

  PASS  structure    6 of 6 items passed, 35 s
  PASS  equiv        6 of 6 items passed, 357 s
  PASS  slack        96 of 96 items passed, 570 s
  PASS  rtl          7 of 7 items passed, 615 s
  PASS  constrained  33 of 33 items passed, 3473 s
  PASS  clocks       44 of 44 items passed, 3473 s

The timing audit lists the spare flops' SI pins as timed data pins; their D pins, held by the tie
cell, are not endpoints. The project's equivalence run (``make equivalence``) proved the placed
trial netlist equal to the RTL with the spare registers free.

The full set: 61 clusters of 17 cells, 1,037 cells, 122 spare flops (group 0 34, group 1 26,
group 2 28, group 3 34). ``make check-spare-cells`` on the final layout::

  PASS spare_cells: 61 of 61 clusters are whole
  PASS spare_cells: largest distance from a standard cell to the centre of a whole cluster is 14.36 um,
       at input116 (2.40, 39.28) from cluster 10, against at most 15.0 um
  PASS spare_cells: 1037 spare cells are 1.77% of 58475 instances (fill, decap, tap and endcap cells
       left out), against 1% to 2%
  PASS spare_cells: 3050 spare pins and tie nets checked, 0 tied into functional logic or off their
       tie net, scan enable, group clock or chain

The plan expected about 40 clusters. The logic covers more of the core than that estimate, since the
macros take 26% of it, and 61 clusters at a 20 um pitch are needed for the 15 um reach; they stay
within 1% to 2% of the instances. ``runs/ainslie_l2_spares.png`` (``make picture-spares``) marks them.

Layout
------

=================================  ============  =============  ==========================================
Stage                              Setup (ps)    Hold (ps)      Note
=================================  ============  =============  ==========================================
clock tree, after its repair       +38.2         +20.0          flow's estimate, layout constraints
global route, after its repair     +47.7         +20.0          flow's estimate
routed, first ECO pass             +50.0         -86.2          ECO extraction; capture hold repaired
routed, after the 1.0 passes       +49.9         +6.7           ECO extraction, all passes
=================================  ============  =============  ==========================================

Placed utilization 56.44% with the spares (limit 56% within a point), scan groups 2,444 / 2,449 /
2,492 / 2,458 cells (1.3% from their mean) and chains 611 to 623 cells, those of a group within one
cell. The flow's steps up to GDS took about 4 minutes and the ECO stage with its goal passes about 8.

The first record run on this layout passed every check but ``goals``, which missed nine of the 24
slack goals (1.1's figure of run 17 less 10 ps) by 0.3 to 16.2 ps::

  fail setup_slack_func_TT_ns: 0.18194 (at least 0.18658)
  fail setup_slack_shift_SS_ns: 0.49901 (at least 0.49928)
  fail hold_slack_shift_SS_ns: 0.020275 (at least 0.023979)
  fail hold_slack_capture_SS_ns: 0.014046 (at least 0.016435)
  fail hold_slack_mbist_SS_ns: 0.024054 (at least 0.040317)

and capture SS setup, mbist TT setup, mbist TT and FF hold likewise. Each miss was one path:
``xbar_req_valid`` into ``u_ingress.input_data`` at TT (four hold buffers on the way), the port path
``test_selectwir`` to ``test_wso`` in shift and capture, the shift link from
``u_mbist.u_control_sync.sync_stage1[0]`` to ``u_ahb.bus_wdata[0]``, the synchronizer input from
``u_registers.bus_ack`` in capture, and ``test_updatewr`` into ``u_wrapper.mbist_start_stage`` in
mbist. The ECO stage now ends with goal passes (``ECO_GOAL_PASSES`` in the Makefile), each one mode
and one corner alone with its own margin, so that no other mode or corner is repaired to it: func
setup at TT to 190 ps, shift setup at SS to 503 ps, shift hold at SS to 27 ps, capture hold at SS to
19 ps, mbist hold at SS, TT and FF to 43, 25 and 11 ps. They added 7 cells (2 buffers and 5 hold
buffers) and resized a few on 34 nets. A sign-off slack run then met all 24 goals with at least
2.9 ps in hand (func and mbist hold at SS and TT).

Record
------

``make record`` on this layout passed bench, design, size, placement, frozen, routing, power, ir,
slack and goals (27 of 27) and wrote 26 figures to ``runs/signoff.csv`` (19 minutes)::

  setup_slack_ns=0.054196  hold_slack_ns=0.009278  power_mw=73.4254  cell_area_um2=8501.71
  wire_length_um=541296    synth_cells=50220      ir VDD 1.91%, VSS 1.72%

``frozen`` also counts what moved against 1.1, since only the integration view is kept: 7,082 cells
added, 7,140 removed, 51,326 moved and 30,567 resized.

Own checks
----------

On the layout before the goal passes all passed: utilization of the placed design 56.44%, SLVT 3,248
of 58,465 standard cells (5.6%), reset X, scan shift through all 16 chains and the 13 test-feature
cases (9,721 captured bits equal to the RTL's, 122 spare flops captured the 0 of their tied D). On
the final layout the spare-cell check above, group tree means within 10.0 ps (core_clk) and 17.1 ps
(test_clk in capture), and scan enable timing on 9,843 pins (+1,109.0 ps at the first shift edge,
+1,437.1 ps at the capture edge, hold +77.0 ps) passed. Run 19 repeats every own check on the final
layout.

Compare points left on random cycles
------------------------------------

In 1.1 the ``rtl`` check left 12 of 32,625 compare points on 20,000 random cycles:
``u_core.u_victim.at_quota_q[0]`` to ``[4]`` and ``u_registers.reserve_total[2]`` to ``[8]``
(``tests/cases/rtl_points_release_1_1.txt``, listed from that run by ``make rtl-points-list``). The
trial layout's ``rtl`` run left 7 of 32,622. ``make rtl-points`` brings each listed register out as an
extra output of the RTL reference and of a copy of the final netlist and proves the whole netlist
against the RTL with the equivalence checker; a point counts as proved only on exit 0 with every
output compared. On this layout's final netlist::

  rtl_points: equivalence checker: exit 0, EQUIVALENT
  PASS rtl_points: u_core.u_victim.at_quota_q[0] proved (rtl_point_u_core_u_victim_at_quota_q_0 compared and equal, EQUIVALENT)
  ...
  PASS rtl_points: 12 of 12 points proved

The proof holds with ``test_se`` at 0, the macros compared at their pins, and the reference in
whatever start state serves; glitches are not judged (control rule off). ``make rtl-points-bad``
fails on a netlist whose ``reserve_total[2]`` next state is inverted. The list that the release run's
``rtl`` check leaves is proved in run 19.

What was not run here
---------------------

The hand-off views and their comparison with the sign-off need the whole sign-off's extraction and
are made in run 19. No mutant draw other than the sign-off's own was run.
