14: a clock buffer for each SRAM macro, the record renewed, and the release run
===============================================================================

Run 13 failed clocks (clock-pin slew at TT up to 233.3 ps on 87 of 10,350 register clock pins,
against 60 ps) and record (a stale pending row). This run takes the clock fix through a whole
sign-off with the release bars, from a clean checkout.

What changed since run 13
-------------------------

* Commit 7b9796a: the post-tree hook (``flow/post_cts.tcl``) no longer hangs each SRAM clock pin on the
  nearest register leaf. Each macro gets a clock buffer of its own (``clkbuf_sram_0`` to ``_9``, the
  master of the nearest leaf driver of its clock that keeps the edge's polarity, fed from that
  driver's input net), placed beside the macro's clock pins. The macro pins then sit at the
  registers' depth of the tree, and their load and wire stay off the register leaves. The flow log
  of this run::

    clock tree: u_core.u_tag_array.g_macro\[0\].u_sram.u_macro/clk on clknet_sram_0, a BUFx10_ASAP7_75t_R
      beside the pins at (50.33, 132.84) um, fed from clknet_4_8__f__029587_ like clkbuf_leaf_68__029587_, 36.5 um away
    clock tree: u_core.u_targets.g_bank\[0\].u_sram.u_macro/wclk/rclk on clknet_sram_4, a BUFx10_ASAP7_75t_R
      beside the pins at (183.82, 31.05) um, fed from clknet_4_3__f__021574_ like clkbuf_leaf_40__021574_, 8.7 um away

  The four tag macros' buffers hang on one net of the upper tree, 23 to 83 um from its driver.
* Commit 13ab392: ``make signoff`` runs the whole sign-off in the background while the shift-power
  variant (its own output folder) and the own checks, which read only the flow's results, run
  beside it; their output is printed when the sign-off ends.
* Commit 57d9640: ``make handoff`` runs the drop runs of ``make handoff-ir`` beside its timing
  sessions, and the index lists and repeats the drop reports.
* Commit 373adf3: the record was renewed on this layout (below), and ``make record`` added.

Record and release
------------------

A whole run with ``SIGNOFF_FLAGS=--record`` was started at 09:36 on commit 13ab392 and stopped by
hand 14 minutes in, to combine it with the release bars. The sign-off refused the combination at
once::

  SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

so the record was renewed first, with the checks whose figures a layout change moves, on the final
layout of a clean clone of commit 57d9640 (flow from 09:50 to 10:03, final DEF SHA-256
bb6d4eaf...), and then the release run was made on a fresh clone of the commit that holds the
renewed record. The audit's figures (timed and excepted endpoints, exceptions, max delays) stayed
from run 13, since the clock buffers add no endpoint::

  signoff run signoff/ainslie_l2.toml --record --only bench,design,size,placement,routing,power,ir,slack,goals
  PASS  bench        17 of 17 items passed, 670 s
  PASS  slack        96 of 96 items passed, 805 s
  PASS  power        5 of 5 items passed, 1492 s
  PASS  goals        3 of 3 items passed, 0 s
  N/A   record       26 figures were written to runs/signoff.csv, not compared
  SIGNOFF PARTIAL ainslie_l2 (not signed off): 9 passed; not applicable: record; ...

It took 29 minutes. Against run 13's row: setup slack +35.4 to +56.7 ps (21.3 ps, inside the record's
2% of the period, 23.5 ps), hold +7.8 to +7.6 ps, cell area 8,627.5 to 8,479.3 um2, wire length
544,278 to 536,365 um, power 73.20 to 73.21 mW; the bench's MBIST count 2,693 to 2,649 cycles, and the
MBIST and capture windows, new figures of the bench, were added.

The release run
---------------

``make signoff SIGNOFF_FLAGS=--release`` ran in a clean clone of commit 373adf3 whose build link
pointed at an empty folder, from 10:37 to 13:44 (3 hours 7 minutes). The flow to GDS took 11 minutes
and wrote the same final DEF and netlist as the clone of 57d9640 (SHA-256 bb6d4eaf... and
5e8d10bb...). The sign-off ran from 10:48 to 13:44, while ``make handoff`` on the other clone and a CI
run shared the machine in its first hour. Its verdict, with the release bars::

  PASS  constrained  33 of 33 items passed, 10502 s
  PASS  clocks       44 of 44 items passed, 10502 s
  PASS  exceptions   3 of 3 items passed, 10502 s
  PASS  sdc          40 of 40 items passed, 10503 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       32 of 32 items passed, 0 s
  SIGNOFF PASS ainslie_l2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Passed: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings,
placement, macros, grid, routing, power, ir, drc, lvs, corners, parasitics, slack, clocks,
electrical, sdc, constrained, exceptions, goals and record. Not applicable, in the sign-off's words:
frozen ("the configuration freezes nothing"), antenna ("the kit has no antenna rules"), rebuilt ("no
[[rebuilt]] view is listed"), levels ("no macro is a hardened block with a gds and no netlist") and
faults ("no [[fault]] is listed for this run"). The shift-power variant (26.6 mW, 0.51%, with the macros at
their accessed figures, a bound) and every own check passed beside it, and ``make signoff`` exited 0.

The clock-pin slew miss of run 13 is closed in every mode::

  slew/func/TT   27.014 ps (at most 60), u_core.u_tag_array.tag_l2[3][27]$_DFFE_PP_/CLK; 0 of 10350 pins over
  port_skew/func/SS/core_clk  0.013808 ns (at most 0.0588), u_core.u_egress.dp_cmd_data[30]$_DFFE_PP_/CLK
                              at 0.3943, mean 0.3805; 0 of 200 port registers over
  port_skew/capture/SS/test_clk  0.028085 ns (at most 0.2), u_core.u_tag_array.tag_l2[1][18]$_DFFE_PP_/CLK
                              at 0.4333, mean 0.4052; 0 of 686 port registers over

Before and after, at TT: worst register clock-pin slew 233.3 ps with 87 pins over 60 ps (run 13), 27.0
ps with none over (run 14). Slack moved with the macros' earlier clock (SS 343.0 to 468.8 ps for
``core_clk`` at the registers and macros, against 343.5 to 544.7 in run 12):

============  ========================  ========================
Mode          setup SS / TT / FF (ps)   hold SS / TT / FF (ps)
============  ========================  ========================
func, mbist   +56.7 / +196.2 / +258.4    +50.3 / +32.4 / +18.5
shift         +509.3 / +565.8 / +596.5   +34.0 / +18.9 / +9.2
capture       +509.3 / +565.8 / +596.5   +28.0 / +14.3 / +7.6
============  ========================  ========================

The audit started at 11:21 in every mode and ended in capture at 12:51 (90 minutes), func at 13:08
(107), mbist at 13:13 (112) and shift at 13:43 (142; 119 in run 13 on a less loaded machine).

At the release bars the mutants count the main bench alone: 27 of 30 overall (90%, bar 85%) and 15
of 20 in control (75%, bar 70%). Survivors 11 and 13, which the extra bench catches, and 16 remain,
with 96, 97, 99, 107 and 109 in control (see the verification notes, section Mutants). Coverage by the
main bench: 98.9% of lines, 97.9% of branches. The equivalence of the final netlist with the RTL is
not a full proof at 12 of 32,601 compare points (``u_core.u_victim.at_quota_q`` and 9 more), which rest
on 20,000 random cycles, as the sign-off notes.

Hand-off
--------

``make handoff`` on the clone of 57d9640 (the same final database), with the record run's timing
reports in place of the whole sign-off's (``SIGNOFF_TIMING``) and its all-miss power run reused, built
all 68 files in 43 minutes beside the release run; every drop report passed (func 1.94%, shift 0.28%,
mbist 1.93%, capture 0.29% on VDD) and ``make handoff-checks-bad`` refused each bad input, the
hand-off without ``ir/mbist.txt`` among them.

The README against this run
---------------------------

Each row of the README's table of targets, and the figure of this run that it gives:

=================================  ==================================================================
README row                         Run 14 report line or file
=================================  ==================================================================
Clock, core                        ``setup_slack_func_SS_ns`` 0.056746, ``hold_slack_func_FF_ns`` 0.018509
Timing in all four modes           ``setup_slack_shift_SS_ns`` 0.509315, ``hold_slack_capture_FF_ns``
                                   0.007572, ``hold_slack_shift_FF_ns`` 0.009189
Clock-pin slew                     ``slew/func/TT`` 27.014 ps, 0 of 10350 pins over
Port skew                          ``port_skew/func/SS/core_clk`` 13.8 ps; worst
                                   ``port_skew/capture/SS/test_clk`` 28.1 ps
Slew, capacitance, fanout          ``electrical`` 25 of 25 items passed
Request to hit command, read hits  ``bench_hit_latency_cycles`` 4, ``bench_hit_stream_lookups`` 256 in
                                   ``bench_hit_stream_cycles`` 256
Size                               ``synth_cells`` 50335, ``placed_cells`` 58375
Die area                           ``die_area_um2`` 28932.6 (goal at most 28933)
Utilization                        own check: 55.97% of the core against 56% +- 1.0 points
Static IR drop                     ``ir_drop_pct`` 1.9407 at ``power_mw`` 73.21; the other workloads
                                   from ``build/handoff/ir/summary.csv``
SLVT share                         own check: 1756 of 58375 standard cells, 3.0%
Scan groups                        ``chains.csv`` of the test description: 602 to 616 cells a chain
Group clock skew                   own check: group tree means within 10.9 ps (core_clk), 11.7 ps
                                   (test_clk in capture)
Wrapper, scan, MBIST               ``gatesim`` 24 of 24; own checks: ``PASS test_netlist: 13 cases``,
                                   ``PASS scan_shift: 16 chains``
DRC, LVS                           ``drc`` 3 of 3, ``lvs`` 7 of 7
Constraints audit                  ``sdc`` 40 of 40, ``constrained`` 33 of 33, ``exceptions`` 3 of 3
Mutants                            ``all`` 27 of 30 caught, ``control`` 15 of 20 caught
Coverage                           ``lines`` 98.866 %, ``branches`` 97.889 %
=================================  ==================================================================

Time
----

Session times by ``date``: record run 29 minutes, release run 3 hours 7 minutes (flow 11, sign-off
176), ``make handoff`` 43 minutes beside it, CI 32 minutes beside it (9 passed, 0 failed, commit
7dd59c5).
