20: release 1.2 repeated on the replacement machine, hand-off and compare points
==============================================================================

The build of run 19 was lost with its machine. This run repeats the release run on the replacement
15-core machine: one whole ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of commit 860ce1c
with its build folder pointed at an empty folder, from 14:10:28 to 15:25:03 (1 hour 15 minutes), beside
a CI run in its first 21 minutes. It then makes the hand-off and proves the compare points.

Sign-off
--------

The flow wrote the same databases as run 19, and 1.1's final DEF rebuilt to its released hash::

  final DEF    7_eco.def   sha256 5123647c59b2a876914879fbf76015b8b60e2f330578403e7a7255152ab51d71
  netlist      7_eco.v     sha256 567a05791264f91ed98c3b4ae81af8ba3260976099132399f3a44c6adc25bf61
  release 1.1: rebuilt from 3baf423, final DEF sha256 cfa8f131...0b99fc3 as released

Excerpt of the run's output (times in seconds from the sign-off's start)::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 29 s
  PASS  grid         7 of 7 items passed, 42 s
  PASS  size         2 of 2 items passed, 65 s
  PASS  structure    6 of 6 items passed, 76 s
  PASS  design       14 of 14 items passed, 141 s
  PASS  frozen       4 of 4 items passed, 166 s
  PASS  lvs          7 of 7 items passed, 246 s
  PASS  equiv        6 of 6 items passed, 253 s
  PASS  electrical   25 of 25 items passed, 319 s
  PASS  parasitics   3 of 3 items passed, 319 s
  PASS  corners      17 of 17 items passed, 322 s
  PASS  slack        96 of 96 items passed, 322 s
  PASS  crossings    18 of 18 items passed, 461 s
  PASS  bench        17 of 17 items passed, 1094 s
  PASS  macros       15 of 15 items passed, 1129 s
  PASS  coverage     3 of 3 items passed, 1130 s
  PASS  power        5 of 5 items passed, 1147 s
  PASS  drc          3 of 3 items passed, 1199 s
  PASS  gatesim      24 of 24 items passed, 1204 s
  PASS  ir           2 of 2 items passed, 1235 s
  PASS  routing      6 of 6 items passed, 1240 s
  PASS  rtl          7 of 7 items passed, 1319 s
  PASS  mutants      2 of 2 items passed, 1652 s
  PASS  constrained  33 of 33 items passed, 2815 s
  PASS  clocks       44 of 44 items passed, 2816 s
  PASS  exceptions   3 of 3 items passed, 2816 s
  PASS  sdc          40 of 40 items passed, 2816 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        27 of 27 items passed, 0 s
  PASS  faults       6 of 6 items passed, 913 s
  SIGNOFF PASS ainslie_l2: 31 passed; not applicable: antenna, rebuilt, levels

The slack, goal and figure results equal run 19's (run 19 record): setup +63.2 ps in func at SS, worst
hold +3.5 ps in capture at FF, power 73.36 mW, drop VDD 1.963%. The mutant check passed with 26 of 30
overall and 18 of 20 in control; its survivors, in the sign-off's notes::

  survivor 11 (all): rtl/l2_sram_target.sv:75: ...rst_n stuck at 0 in '!rst_n'
  survivor 13 (all): rtl/l2_mbist_march.sv:70: ...drain_count[0] stuck at 1
  survivor 16 (all): rtl/l2_targets.sv:42: 'read_bank == k[1:0]' stuck at 1
  survivor 18 (all): rtl/l2_clock_mux.sv:20: u_test_clocks.u_gate_2.gated_clk inverted at pin B1
                     of u_core_clock_mux_2.u_select
  survivor 96 (control): rtl/l2_qos_arbiter.sv:281: 'depth[t] == 2'd2' stuck at 1
  survivor 109 (control): rtl/l2_victim.sv:210: u_core.u_victim.read_l2 stuck at 1

Survivor 18 is new in release 1.2, in the instantiated clock select; run 19's summary named only
11, 13 and 16, which was a misreading of the same count (26 of 30). No better test for it has been
written yet.

The own checks and the shift-power variant passed beside it with run 19's figures (utilization 56.44%,
SLVT 2.0%, group skew 5.7 and 4.7 ps, scan enable +1,103.3 / +1,455.5 / +61.1 ps on 9,843 pins, spare
cells 61 of 61 whole at 14.36 um, shift power 26.6 mW and 0.51% drop), and ``make handoff-spef``
copied the sign-off's extraction beside the final DEF.

Compare points
--------------

``make rtl-points-list RTL_POINTS_RUN=build/signoff/ainslie_l2/rtl`` wrote
``tests/cases/rtl_points_release_1_2.txt``: the ``rtl`` check left 7 of 32,682 compare points on
20,000 random cycles, ``u_registers.reserve_total[2]`` to ``[8]``. ``make rtl-points`` with that list
(15 s) and with 1.1's list of 12 (16 s) on the final netlist::

  rtl_points: equivalence checker: exit 0, EQUIVALENT
  PASS rtl_points: 7 of 7 points proved
  PASS rtl_points: 12 of 12 points proved

The proofs hold with ``test_se`` at 0, the macros compared at their pins and glitches not judged.
``make rtl-points-bad`` refused its netlist with ``reserve_total[2]`` inverted.

Hand-off
--------

The first ``make handoff`` (eight timing sessions side by side) failed its slack comparison in
capture: hold -1.3 ps at SS, -9.6 at TT and -14.0 at FF, against the sign-off's +27.3, +18.3 and +3.5.
The worst path ran from ``test_se`` into ``u_test_clocks.phase[1]``: the capture session held the scan
enable pins in place of ``test_se`` and left the port free, so the shift phase counter, which
``test_se`` clears, had a data path that the sign-off holds constant. The session now holds every
register input that ``test_se`` holds, 9,845 pins (the 9,843 scan enable pins and the phase counter's
two data pins), with the clock gates' enables still free (commit 821e7f6). The second
``make handoff HANDOFF_JOBS=8`` (16:39 to 16:53) compared every mode and corner
(``timing/signoff_slack.csv``, worst slack in ps)::

  mode,corner,setup_ps,signoff_setup_ps,setup_apart_ps,hold_ps,signoff_hold_ps,hold_apart_ps,unclocked,unconstrained,result
  mode,corner,setup_ps,signoff_setup_ps,setup_apart_ps,hold_ps,signoff_hold_ps,hold_apart_ps,unclocked,unconstrained,result
  func,SS,63.219,63.219,0.000,45.020,45.020,0.000,0,0,pass
  func,TT,192.534,192.534,0.000,29.527,29.527,0.000,0,0,pass
  func,FF,259.295,259.295,0.000,17.526,17.526,0.000,0,0,pass
  shift,SS,515.500,515.500,0.000,34.190,34.190,0.000,0,0,pass
  shift,TT,567.874,567.874,0.000,18.429,18.429,0.000,0,0,pass
  shift,FF,596.345,596.345,0.000,4.828,4.828,0.000,0,0,pass
  capture,SS,515.501,515.501,0.000,27.342,27.342,0.000,0,0,pass
  capture,TT,567.874,567.874,0.000,18.339,18.339,0.000,0,0,pass
  capture,FF,596.346,596.346,0.000,3.504,3.504,0.000,0,0,pass
  mbist,SS,63.219,63.219,0.000,45.020,45.020,0.000,0,0,pass
  mbist,TT,192.534,192.534,0.000,29.527,29.527,0.000,0,0,pass
  PASS handoff_slack: 12 modes and corners within 1 ps of the sign-off (largest difference 0.000 ps), every endpoint checked

Each capture report counts 0 register clock pins without a clock and 0 endpoints without a check
(20,497 unchecked in 1.1). The delivered SDC checks, the three timing views (one session a corner),
the boundary register and the test description passed. The make target then failed at its drop-report
step: ``scripts/ir_report.py`` read two DEF inputs in the whole sign-off's report, the final DEF and
1.1's, which ``frozen`` reads, and refused it as a second layout. The script now picks the DEF input of
the final layout's file name, and its step and the hand-off index were run again by hand on the same
four drop runs::

  ir_report: mode shift VDD: 9.11 mW, worst drop 1.883 mV (0.269%), limit 2.4%: pass
  ir_report: mode mbist VDD: 72.31 mW, worst drop 13.615 mV (1.945%), limit 2.4%: pass
  ir_report: mode mbist VSS: 72.31 mW, worst drop 12.677 mV (1.811%), limit 2.4%: pass
  ir_report: mode capture VDD: 9.93 mW, worst drop 2.005 mV (0.286%), limit 2.4%: pass
  PASS ir_report: every rail of func, shift, mbist, capture within 2.4%
  PASS handoff_index: 69 files listed in build/handoff/README.rst

The new rule of the drop-report step was seen to fail once by hand on a copy of the sign-off's report
whose final DEF input was renamed::

  FAIL ir_report: /tmp/irbad/report.json names several DEF inputs, and 0 of them are named 7_eco.def, expected one

That bad input is not among the committed cases. ``make handoff-checks-bad handoff-ir-bad`` at commit
d6af97b on this build refused each of its bad inputs (27 s). The whole ``make handoff HANDOFF_JOBS=8``
then ran again at commit d6af97b from 17:14:53 to 17:30:48 and passed::

  PASS ir_report: every rail of func, shift, mbist, capture within 2.4%
  PASS handoff_slack: 12 modes and corners within 1 ps of the sign-off (largest difference 0.000 ps), every endpoint checked
  PASS handoff_index: 69 files listed in build/handoff/README.rst

CI on commit 0f642f7 in a clean clone with an empty HOME, beside that hand-off: 11 passed, 0 failed,
24 minutes. Scan groups of the final netlist: 2,444 / 2,449 / 2,492
/ 2,458 cells, chains 611 to 623, those of a group within one cell.
