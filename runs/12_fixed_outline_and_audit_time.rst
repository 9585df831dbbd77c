12: fixed outline, boundary-stage bound and the timing audit's run time
=========================================================================

The locked limits now hold the die to at most 28,933 um2. The core (209.142 x 131.220 um) and die
(213.462 x 135.540 um) are numbers in ``flow/config.mk``, and ``flow/outline.tcl`` only reports the
outline that each synthesis would give. The design was rebuilt from synthesis at commit c226f43:
50,345 cells after synthesis, placed utilization 56.0%, and the whole flow to GDS took 9 minutes on
8 threads. The floorplan check compares the placed die and core with the settings::

  PASS DIE_AREA is 0.000 0.000 213.462 135.540, planned 0 0 213.462 135.540
  PASS CORE_AREA is 2.160 2.160 211.302 133.380, planned 2.160 2.160 211.302 133.380
  core 209.14 x 131.22 um, synthesized 51.5%, 55.8% with a growth of 1.168, placed 56.0%

Setup into the input boundary cells
-----------------------------------

Run 11 failed setup in func and mbist at SS by 2.3 ps on three paths from ``xbar_req_data`` into
``u_wrapper.u_boundary_in.shift_stage``. The path itself is short::

  Startpoint: xbar_req_data[1] (input port clocked by core_clk)
  Endpoint: u_wrapper.u_boundary_in.shift_stage[2]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by test_clk)
     0.3726 ^ u_core.u_mshr.g_entry[22].u_entry.victim_tag[26]$_DFFE_PP_/CLK   (reference register)
     1.0126 v input external delay                                             (640 ps)
     1.0367 v input209/Y (BUFx6f_ASAP7_75t_SL)
     1.1077 v _076535_/Y (AO21x1_ASAP7_75t_SL)                                 (shift-stage D mux)
     1.1756 v shift_stage[2]/D, after hold12548 and hold12549                  (68 ps of hold buffers)
     1.1760   max_delay, then -0.0027 library setup time: slack -0.0023

The port buffer, the D mux and the two hold buffers take 163 ps in all, and the hold buffers sit on
the branch into the shift stage only, after the mux; the functional branch into the core carries
none. The miss came from the bound. The generic crossing bound ``set_max_delay 1176
-ignore_clock_latency`` from ``core_clk`` to ``test_clk`` ignores clock latency, but the input delay
counts from the mean-arrival reference register, so 640 ps of budget and 373 ps of core clock
arrival were spent before the port, leaving 163 ps.

In func and mbist the wrapper holds WS_BYPASS or WS_MBIST, in which the boundary register neither
shifts nor captures. Case analysis cannot show that here: synthesis folded the capture enable into
each stage's D mux (``AO33``/``AO21``), so no pin of the mux is constant (``sta::pin_sim_logic_value``
gives X on all nine inputs of the two cells under ``constraints/func.sdc``). The pin reaches the shift
stage only under a boundary-register instruction, which capture mode times against ``test_clk``
with its own 1.6 ns budget. ``constraints/mission_interfaces.sdc`` therefore bounds the paths from
the functional inputs to the shift stages' D pins by one test period (4,000 ps), as it already did
for the scan inputs, and the testbench asserts that the shift stages hold while the instruction is
WS_BYPASS or WS_MBIST. The bound stays a crossing bound (``-ignore_clock_latency``, hold cut), so
the paths remain constrained. The 3 ps setup margin of the ECO stage stays as a stated margin.

The same path, timed in sessions of our own with the flow's parasitics (one extraction), so the
figures differ from the sign-off's by a few ps; capture and shift constraints did not change:

==================================================  ==================  ==================  =========
``xbar_req_data[1]`` to ``shift_stage[2]/D``        run 11, old bound   run 11, new bound   run 12
==================================================  ==================  ==================  =========
func setup at SS                                    -0.2 ps             +2,823.8 ps         +2,751.1 ps
capture hold at FF                                  +11.5 ps            +11.5 ps            +19.7 ps
shift hold at FF                                    +11.5 ps            +11.5 ps            +19.7 ps
==================================================  ==================  ==================  =========

The sign-off of run 12 meets setup in func and mbist at SS by +35.4 ps (run 11: -2.3 ps) on other
paths, so the two pending rows were removed.

The timing audit's run time
---------------------------

The audit behind sdc, clocks, constrained and exceptions runs once for each mode at SS, in its own
openroad session (``timing/MODE/SS/audit.tcl`` and ``audit.log`` in the sign-off folder). Its script
traces every port twice, before and after the exceptions, with one ``find_timing_paths -from PORT``
(or ``-to PORT``) each, and once more for each exception. In run 11 the func audit had written 266 of
the 434 port rows that its first pass writes (as counted in the early run) after 17 minutes, when
the run was stopped; its log holds nothing but the
timer's STA-1010 warnings (no common period of ``core_clk`` with ``fabric_clk`` and ``test_clk``),
two for each search.

The closing notes name one cause that fits this design: with a ``-reference_pin`` after the tree, a
search from an input that gates or selects the clock ahead of that pin never ends. The audit's own
script already handles that case. It follows each reference pin's fan-in and drops the reference of
any port found there (``::so::unlooped``), so no search hangs. To find what the time goes to, the
same search was timed in sessions of our own on the run 11 layout (SS Liberty and parasitics of that
run, ``constraints/func.sdc``), one port at a time:

=====================================================  ===========  =================  =================
Session                                                data ports   ``test_mode``      ``test_rst_n``
=====================================================  ===========  =================  =================
propagated clocks, parasitics, reference pins          3.7-4.2 s    55 s               not timed
propagated clocks, parasitics, numeric port delays     3.8-4.1 s    57 s               not timed
propagated clocks, no parasitics                       0.8-1.1 s    12-15 s            15 s
ideal clocks, parasitics                               0.3 s        5 s                not timed
=====================================================  ===========  =================  =================

Port delays given as numbers instead of ``at_mean_arrival`` changed nothing, so the reference pins
are not the cost, and the hypothesis is refuted for this audit. The ports that select or clear into
the clock network (``test_mode`` at the group clock muxes, ``test_rst_n`` through the WIR's direct
clear into the group clock controls) cost about 15 times a data port, and leave the next search as
slow, but there are only a few of them. A profile of 25 s of data-port searches (``perf record``)
spent it in the timer's visit of every endpoint (``VisitPathEnds::visitCheckEnd``, the gated-clock
and exception matching and the network lookups under them): each search visits all 21,205 endpoints
and their clock tags, whatever the port reaches. The 331 ports other than the clocks, traced twice at
4 s each, make about 45 minutes for each mode before the slow ports and the exceptions.

The empty patch in channel 0
----------------------------

The placed picture of run 11 showed an empty patch in the compare channel between the first two tag
macros (channel 0, x 48.2 to 70.2 um). The placed DEF of run 11 had no blockage, obstruction or
keep-out there: ``flow/macros.tcl`` puts a partial blockage of 50% over each compare channel for
global placement, and ``flow/post_global_place.tcl`` removes it before legalization, and the macro
halos end at the channel's edges. A density map in 2 um squares read the patch at x 54 to 66 um and
y 102 to 116 um, with 0 to 9% of cell area against 20 to 50% in the rest of the channel. It is a
density effect of the 50% cap and of the placer's spreading, not a keep-out. Run 12 has a smaller
one at x 56 to 62 um and y 108 to 112 um, and the channel stays at 11 to 40% in 8 um squares,
against 60 to 70% west of the tags.

Channel 0 carries the tag readout as planned: of the loads of the ``rd_out`` pins of tag macros 0 and
1, 459 of 552 and 550 of 550 are placed in it (run 12, final DEF). Channel 1 (x 107.9 to 129.9 um)
does not: only 106 of 556 and 107 of 548 loads of tag macros 2 and 3 are in it. The rest, the
compare gates (AND5, OR5, XOR2) and the ``row_l3`` registers, stand south of the tags at x 70 to
90 um and y 20 to 60 um, beside those of macros 0 and 1, so the readout of the second pair crosses
about 40 um westward. Timing meets with it (func setup at SS +35.4 ps), so it was left as placed.

A clean checkout (commit c226f43 with the test description added, ``make eco`` into an empty build
folder) rebuilt the flow in 5 minutes and wrote the same final DEF, netlist and placement, byte for
byte (SHA-256 of ``7_eco.def`` d03a4618... in both), so the sign-off below judges what a clean
checkout builds. Global routing left 42 tracks above the adjusted capacity on 41 gcell edges, none
short of tracks, and the router's checker found no violation.

The whole sign-off
------------------

``make signoff`` ran the whole sign-off from 22:58 to 02:20 (3 hours 22 minutes) with the bench of
commit c226f43, while other work shared the machine in its first hour. Its verdict was SIGNOFF FAIL::

  FAIL  electrical   21 of 25 items passed
        fail slew/func/SS: 8 pins over; worst _079166_/B1 0.3283 ns (at most 0.32), _078102_/B1 0.3283 ns (at most 0.32)
  FAIL  slack        96 of 98 items passed
        fail pending/setup/func/SS: nothing fails under the pending row ainslie_l2:slack:setup/func/SS: remove the row
  OPEN  sdc          0 of 1 items passed, 12009 s
        error run: openroad had not finished after 180 minutes (patience = 3 triples every time-out);
        see .../timing/shift/SS/audit.log
  PASS  goals        3 of 3 items passed
  SIGNOFF FAIL ainslie_l2 (not signed off): 21 passed; failed: slack, electrical; open: mutants, clocks, sdc,
  constrained, exceptions, record

Every other check passed: lock, design, bench, coverage, gatesim, size, equiv, rtl, structure,
crossings, placement, macros, grid, routing, drc, lvs, corners, parasitics, power and ir. Slack met
in every mode and corner, so the two pending setup rows were removed:

============  ======================  ======================
Mode          setup SS / TT / FF      hold SS / TT / FF
============  ======================  ======================
func, mbist   +35.4 / +185.2 / +251.8  +38.2 / +29.3 / +11.2
shift         +402.3 / +563.4 / +596.7 +16.6 / +20.7 / +7.8
capture       +405.0 / +563.4 / +596.7 +16.6 / +20.7 / +7.8
============  ======================  ======================

Power on the all-miss workload was 73.2 mW (55.9 mW of it in the macros, counting the added macro
figures), with a static drop of 1.91% on VDD (13.4 mV) and 1.85% on VSS against 2.4%. The die is
28,932.6 um2 against the goal of 28,933 um2. Mutants read 25 of 30, since the run used the bench
from before the new tests.

The audit's time in this run, from the creation of each ``audit.tsv`` to its last row:

=======  ===========  ==========  =========================================================
Mode     start        end         time
=======  ===========  ==========  =========================================================
capture  23:18        00:47       89 minutes
func     23:18        01:14       115 minutes
mbist    23:16        01:12       116 minutes
shift    23:18        (02:20)     stopped at 180 minutes, 226 of 403 port rows written again
=======  ===========  ==========  =========================================================

In shift the audit spent 57 minutes on the 25 pairs of its five clocks (``test_clk`` and the four
group clocks) before the ports, and 29 minutes on them again after the exceptions. Each pair's
search starts from every register of a clock, and in shift every functional D pin of a scan flop is
still timed between the groups (19,359 cross-clock ends), although ``test_se`` selects SI there. Run
alone, on a quiet machine, the shift audit would need about 2.5 hours by these rates, close to its
limit. The four items stay open. The candidate fix for the next run is in the shift constraints:
cut the paths into the scan flops' functional D pins in shift, which ``test_se`` makes false, with
the proof from the scan flop's function and a bench assertion. It changes the ECO's shift pass, so
it needs a new layout and a whole run, which did not fit in this run.

The slew miss
-------------

The electrical check failed slew at SS in every mode on one net: ``_075404_`` (AO32x1, RVT) drives
eight loads at 325 to 328 ps against the Liberty limit of 320 ps. The ECO stage had reported no slew
violation in any pass. A single-corner SS session of our own on the final layout, with the func
constraints and propagated clocks, read the same eight pins at 351 to 354 ps with the flow's own
extraction (``7_eco.spef``) and at 325 to 328 ps with the sign-off's (``parasitics/SS.spef``, whose
cuts carry the kit's via resistances). So the flow's parasitics show the miss, and the ECO's
two-corner, two-mode session does not count it.

Three trial ECO builds, none kept: a slew margin of 5% and then 10% in ``repair_design``, the kit's via
resistances on the cut layers before extraction, and the sign-off's process-corner definition before
extraction. None changed the ECO's figures (worst setup 25.6 ps, 0 slew violations, 280 cells added in
the capture pass), which points at the ECO's limit check rather than at the extraction. The ECO was
restored and the final layout rebuilt to the same DEF as run 12 (d03a4618...).

A probe session set up as the ECO's (the router's session, both corners' Liberty, ``read_sdc -mode``,
one scene for each corner) reported 0 slew violations and a slew of 0 ps on ``_075404_/Y`` under
the layout constraints, and warned that the fast Liberty, read last, gives the delays of every cell
that both corners define. A fourth trial ECO pass with the slow Liberty alone and the layout
constraints still counted no violation, and a fifth, an ECO pass under ``constraints/func.sdc``
beside the layout constraints, counted none either, although a plain session of our own with the
same func constraints, one corner and no scenes reads 354 ps there. A sixth trial added a last ECO
pass in a plain session of the router's, with the slow Liberty alone, ``constraints/func.sdc`` and
no scenes, and it counted no violation either. So the router's own timer leaves that pin without a
slew in every set-up tried, while the open timer that sign-off runs reads 325 to 354 ps, depending on
the extraction. The router was seen to fail here, so the next step is a slew pass of the ECO on the
open timer, which then stands in for this one repair.
