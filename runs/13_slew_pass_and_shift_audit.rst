13: slew pass on the open timer, scan D pins held in shift, and a whole run with --record
=========================================================================================

Run 12 failed slew at SS on one net and never judged sdc, clocks, constrained and exceptions, because
the shift audit ran out of its 180 minutes. Both causes were found in sessions of our own on the run
12 layout (its sign-off database, SS Liberty and ``parasitics/SS.spef``), fixed, and the whole
sign-off was run again from a clean checkout.

The slew miss
-------------

The router's timer never counted the miss (``tools/log_excerpts/run12_slew.txt``). The ECO therefore
gained a last pass on the open timer, ``flow/eco_slew.tcl``. It extracts the routed design itself with
the platform's cut resistances (``setRC.tcl``, given there in kilohms) on the technology's cut layers
and the rules' first corner, times it at SS under the func constraints, and gives the driver of every
cell pin within 3 ps of the 320 ps limit the same cell in the next faster flavor (R, L, SL). The
flavors share one footprint and pin shapes, so no wire moves. ``flow/eco_swap.tcl`` then applies the
swaps in the router's database and writes the final DEF, netlist and parasitics. On run 12's layout the
pass read the miss exactly as the sign-off did::

  eco slew: round 1: 8 pins over 317 ps
  eco slew:   _079166_/B1 328.3 ps, driven by _075404_/Y
  eco slew:   _075404_ AO32x1_ASAP7_75t_R -> AO32x1_ASAP7_75t_L
  eco slew: round 2: 0 pins over 317 ps
  eco swap: _075404_ AO32x1_ASAP7_75t_R -> AO32x1_ASAP7_75t_L

A first version read the router's own parasitics and saw the same net at 351 ps, and two output ports
(``test_so[0]``, ``mem_req_valid``) over the limit. The ports have no Liberty limit and the sign-off does
not hold them to 320 ps, so the pass leaves ports to the port checks. With a margin of 10 ps it also
swapped a hold buffer at 312.8 ps; the margin was cut to 3 ps, since this extraction matches the
sign-off's to 0.1 ps on the miss. ``signoff run --only electrical,slack`` on the rebuilt layout then
passed slew in every mode and corner, and slack was unchanged (setup +35.4 ps, hold +7.8 ps), so the
pending slew row was removed.

The shift audit
---------------

Run 12's record put 57 minutes of the shift audit into its 25 searches between the five clocks of the
mode, and the rest into one search from each input bit. In shift every scan flop's SE is held at 1, so
the functional D pins store nothing, but the timer still carried the arrivals of all five clocks into
them. A profile of port searches (``perf record``, 40 s) spent the time in the visit of every
endpoint and its paths: ``VisitPathEnds::visitCheckEnd``, ``checkEdgeEnabled``, ``Sim::isDisabledCond``
(the ``when`` conditions of the scan cell's D checks) and ``GatedClk::isGatedClkEnable``, with the
network lookups under them.

Three ways to take the D pins out were timed, each in its own session on the same layout, with the
searches the audit makes. Other runs shared the machine, so the times are good to about 20%:

===============================================  =================  =================  =============
Shift constraints                                pair search        search from a      check_timing
                                                 (``shift_clk1``    data input
                                                 to ``shift_clk3``)
===============================================  =================  =================  =============
as in run 12                                     10.8 s, 2,424 ends  10 to 12 s         clean
``set_disable_timing -from CLK -to D`` on the    20.4 s, 0 ends      14 to 26 s         clean
9,713 registers
``set_disable_timing`` on the 9,713 D pins       not timed           23 to 26 s         not timed
``set_case_analysis 0`` on the 9,713 D pins      3.4 s, 0 ends       2.2 to 3.7 s       clean
===============================================  =================  =================  =============

Disabled arcs make each edge that the timer visits look itself up, and both kinds doubled the time of
every search. Case analysis stops the arrivals at the D pins, so only the chains and the boundary
paths remain. ``constraints/shift.sdc`` now finds the registers whose SE pin the mode's constants hold
at 1 (9,713 of them) and holds their D pins at 0. A new own check, ``make check-scan-select``, reads
the next-state function of every scan cell in the slow and fast Liberty and proves by evaluation that
with SE at 1 the next state depends on SI and not on D (48 cells), and with SE at 0 on D and not on SI.
It fails on a cell whose D leaks through (``tests/cases/scan_cell_leaky.lib``, ``make
check-scan-select-bad``). The placed constraints check passed in every mode with the new constraints.
The ECO's shift pass had nothing to repair before and after, and the final DEF of the clean checkout
is the same as the main build's (SHA-256 b34b1822...).

The whole run
-------------

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of commit 0b2c0f0 whose build link
pointed at an empty folder, from 04:59 to 08:10 (3 hours 11 minutes). The flow from synthesis to GDS took 7 minutes and wrote the same
final DEF as above; the sign-off took 157 minutes, while a CI run and the hand-off drop runs shared the
machine in its first hour. Its verdict was SIGNOFF FAIL, with 27 checks passed::

  PASS  constrained  33 of 33 items passed, 9425 s
  FAIL  clocks       40 of 44 items passed, 9425 s
        fail slew/func/TT: 233.32 ps (at most 60), u_core.u_egress.second_data[31]$_DFFE_PP_/CLK; 87 of 10350 pins over
  PASS  exceptions   3 of 3 items passed, 9425 s
  PASS  sdc          40 of 40 items passed, 9425 s
  PASS  goals        3 of 3 items passed, 0 s
  FAIL  record       0 of 1 items passed, 0 s
        fail pending/*: nothing fails under the pending row ainslie_l2:record: remove the row
        note: 26 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL ainslie_l2 (not signed off): 27 passed; failed: clocks, record

Passed: lock, design, bench, coverage, mutants (90% overall and 75% in control by the main bench
alone), gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid, routing, drc, lvs,
corners, parasitics, electrical, slack, power, ir, sdc, constrained, exceptions and goals. The audit
ended in every mode for the first time:

=======  ===========  ==========  ===========================================================
Mode     start        end         time
=======  ===========  ==========  ===========================================================
capture  05:44        07:11       86 minutes
func     05:44        07:34       110 minutes
mbist    05:44        07:34       110 minutes
shift    05:44        07:43       119 minutes (run 12: stopped at 180 minutes, two thirds done)
=======  ===========  ==========  ===========================================================

In shift the audit now found 1,698 cross-clock ends instead of 19,359, and traced 160 inputs instead
of 234, because inputs that reach only held D pins (the boundary cells' capture inputs) time nothing in
shift. Capture and func time those inputs.

The steps after it passed too: the shift workload's power and drop with the macros at their accessed
figures (26.7 mW, 0.51%, a bound), and the project's own checks (utilization 55.97%, scan select, SLVT
share 1.9%, group clock skew within 6.8 ps, reset X, scan shift through all 16 chains, and the 13
test-feature cases on the final netlist). ``make handoff`` then built every hand-off view from the
same build in 19 minutes.

``record`` failed only because its pending row was still listed: the run wrote its 26 figures to
``runs/signoff.csv``, which is now committed, and the row is removed. A later run compares its figures
with these.

Slack met in every mode and corner, unchanged from run 12 (the slew swap moved no path into the
worst ones):

============  ========================  ========================
Mode          setup SS / TT / FF (ps)   hold SS / TT / FF (ps)
============  ========================  ========================
func, mbist   +35.4 / +185.2 / +251.8    +38.2 / +29.3 / +11.2
shift         +402.3 / +563.4 / +596.7   +16.6 / +20.7 / +7.8
capture       +405.0 / +563.4 / +596.7   +16.6 / +20.7 / +7.8
============  ========================  ========================

Power on the all-miss workload was 73.2 mW, with a static drop of 1.91% on VDD and 1.85% on VSS.
Clock arrival at SS is 379 ps for ``core_clk``, 148 ps for ``fabric_clk`` and 401 to 410 ps for the
test and group clocks; port skew is 26 ps against 30 ps.

The new miss: clock-pin slew
----------------------------

The clocks check was judged for the first time, and failed one item in every mode: the slew at the
clock pins of 87 registers at TT is up to 233.3 ps against the kit's 60 ps. The registers sit on seven
leaf nets of the clock trees, and each of those leaves also drives SRAM clock pins:

===========================  ===========  =====  =========================================
Leaf net                     driver       flops  macro clock pins hung on it
===========================  ===========  =====  =========================================
``clknet_leaf_76__029596_``  BUFx8        6      wclk and rclk of two fakeregfile_128x64
``clknet_leaf_66__029587_``  BUFx10       25     clk of three fakeram_256x128
``clknet_leaf_56__029587_``  BUFx12f      9      clk of one fakeram_256x128
four leaves of ``_021574_``  BUFx6f, x10  9-19   wclk and rclk of one fakeregfile_64x64 each
===========================  ===========  =====  =========================================

``flow/pre_cts.tcl`` takes the SRAM clock pins off their nets before the tree is built, so that the
tree builder does not give the macros a tree of their own, and ``flow/post_cts.tcl`` hangs each pin on
the nearest leaf of its clock. The macro pins' capacitance and the wires to them slow those leaves.
The fix is to give each macro a clock buffer of its own at the depth of a leaf, driven from the net
that feeds the nearest leaf's driver, so that the register leaves keep only their flops. It changes the
layout from the clock tree on, so it needs a new build and a whole run; it stays in
``signoff/pending`` with this figure and cause until then. The project's own clock skew check, which
looks at arrival times only, did not see it.

The fix, after the run
----------------------

``flow/post_cts.tcl`` now gives each macro one buffer of its own: the master of the nearest
non-inverted leaf driver, fed from that driver's input net, placed on the row site nearest the
macro's clock pins, and driving only those pins (``clkbuf_sram_0`` to ``clkbuf_sram_9``; BUFx10 for
the tag and target macros, BUFx8 for the victim macros). A scratch build from synthesis with it,
timed in a session of our own at TT with the same extraction as the slew pass:

==========================  ============================  ============  ==============================
Layout                      worst register clock pin      over 60 ps    worst macro clock pin
==========================  ============================  ============  ==============================
run 13                      233.3 ps                      87            (on the same leaves)
with the macro buffers      27.0 ps                       0             53.8 ps (victim macro 1, rclk)
==========================  ============================  ============  ==============================

On that build the ECO ended at +47.5 ps setup (run 13: +25.6 ps), and ``signoff run --only
electrical,slack`` passed both (setup +56.7 ps, hold +7.6 ps). The clocks check itself needs the
audit and did not run in the time left, and no whole run has judged this layout, so the pending row
stays with these figures. The four tag macros' buffers hang on one upstream net, 23 to 83 um from the
nearest leaf driver; its own slew was not reported.

