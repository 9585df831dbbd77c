23: the release run of 1.3 from a clean checkout
=================================================

One whole ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of commit 63b27c4 (the record
commit, tag ``release-1.3``) with an empty build folder, 22:45 to 00:13 (88 minutes), beside a CI
run in a second clone for its first 25 minutes. The command built release 1.2's database from the
head's unchanged files and checked its hash, made the patched copy and its synthesis, ran the
metal-only ECO stage and its mask report, and signed off ``ainslie_l2_stall``::

  release 1.2 at the head: final DEF sha256 5123647c59b2a876914879fbf76015b8b60e2f330578403e7a7255152ab51d71 as released
  mask diff: PASS, only layers up to M5 changed and every cell kept its master, place and orientation
  PASS  frozen       10 of 10 items passed, 175 s
  PASS  faults       7 of 7 items passed, 1752 s
  PASS  goals        27 of 27 items passed, 0 s
  PASS  record       32 of 32 items passed, 0 s
  SIGNOFF PASS ainslie_l2_stall: 30 passed; not applicable: lock, antenna, rebuilt, levels

The 1.3 final DEF is the one of runs 21 and 22::

  1.3 final DEF   ainslie_l2.def   sha256 3bcb2aaca99f05810fd059c7dc10748e5e8f6485aca356b31008237b7c4114eb

The clone had no folder of locked limits beside it, so the sign-off's ``lock`` check had nothing to
compare and reported N/A ("there is no ../shared/lock, so nothing was compared"). The clone's locked
limits file equals the lock: it was compared at the start of this release's work and copied again
after the run, with no change.
``signoff run signoff/ainslie_l2_stall.toml --only lock`` on the same clone, with the lock folder
beside it, passed 1 of 1 after the run, and CI runs the lock check on every submission.

Checks
------

=================  ========================================================================
Check              Result
=================  ========================================================================
frozen             10 of 10: ports, pins, pin order, outline, base layers, clock tree and
                   the layers V7, M8, V8 and M9 unchanged against 1.2's final DEF; figures
                   ``cells_removed``, ``cells_resized`` and ``cells_moved`` 0, ``nets_rerouted``
                   56, ``cells_added`` 1 (not judged; the two DEFs hold the same 135,151
                   components, and what the figure counts was not traced)
equiv              6 of 6 against the patched copy's synthesis, 10,420 registers
rtl                7 of 7; 7 of 32,685 compare points on random cycles, as in 1.2
faults             7 of 7, each planted fault failing the ``ahb`` run
goals              27 of 27, every mode's and corner's slack at least 1.2's less 3 ps
mutants            28 of 30 overall (survivors 11, 16), 18 of 20 in control (96, 109); 13
                   caught by ``mbist``, 18 by ``wrapper``
coverage           98.9% of lines, 97.9% of branches
gatesim            24 of 24
crossings          18 of 18
clocks             44 of 44: clock-pin slew 28.7 ps at TT, ``core_clk`` port skew 10.1 ps
sdc, constrained,  pass, at 2,974 s
exceptions
drc, lvs           pass
record             32 of 32 figures within the record's bands
=================  ========================================================================

Worst slack of every mode and corner (ps) and its difference from 1.2 (run 19):

=============  ===============  ===============  ===============  ===============  ===============  ===============
Mode           setup SS         setup TT         setup FF         hold SS          hold TT          hold FF
=============  ===============  ===============  ===============  ===============  ===============  ===============
func, mbist    +63.2 (0.0)      +193.1 (+0.5)    +259.4 (+0.1)    +45.0 (0.0)      +29.5 (0.0)      +17.5 (0.0)
shift          +515.5 (0.0)     +567.9 (0.0)     +596.3 (0.0)     +34.1 (-0.1)     +18.4 (0.0)      +4.8 (0.0)
capture        +515.5 (0.0)     +567.9 (0.0)     +596.3 (0.0)     +27.9 (+0.6)     +16.9 (-1.4)     +3.5 (0.0)
=============  ===============  ===============  ===============  ===============  ===============  ===============

Power 73.36 mW on the all-miss workload, as 1.2's within 0.01 mW; static drop VDD 1.963% and VSS
1.824% (limit 2.4%). The shift-power variant beside it: 26.6 mW, drop 0.51%, with the macros'
accessed figures. Sign-off utilization 57.63%, 58,678 placed cells, 544,940 um of wire.

Own checks, beside the sign-off (``build/flow/signoff_side.log``, with the spare map): all passed.
Placed utilization 56.44%, SLVT 2.0%, group tree means within 5.7 ps (core_clk) and 4.8 ps
(test_clk in capture), reset X, scan shift through all 16 chains, the 13 test-feature cases (9,722
captured bits equal to the RTL's, the flag's flop among them, 121 spare flops capturing 0), scan
enable timing (+1,103.4 ps, +1,455.5 ps, hold +61.1 ps), and the spare cells (54 of 61 clusters
whole, 7 partly used, 14.36 um to a whole or partly used cluster, 1.77%, 0 of 3,050 unused spare
pins in functional logic). The hand-off SPEF copy passed its hash check.

Earlier releases
----------------

On the same machine during this run, ``make release-1.1`` rebuilt 1.1 from 3baf423 in 9 minutes
and ``make release-1.0`` rebuilt 1.0 from 373adf3, each to its released final DEF hash
(cfa8f131... and bb6d4eaf...); 1.2's final DEF was rebuilt at the head by the release run itself.

Not done in this run: ``make rtl-points`` on the 1.3 netlist with 1.2's list of 7 points ended
without a proof (``budget-exhausted: 1 compare points are not decided``, 0 of 7 proved, INCONCLUSIVE)
while the release run loaded the machine, and was not repeated.

Hand-off
--------

``make handoff HANDOFF_JOBS=8`` in the same clone, after the run. The first attempt stopped in the
shift sessions, which the new-path report of ``flow/handoff_timing.tcl`` asked for paths through the
ECO's nets that ``test_se`` disables in shift ("no timed path through eco_stall_no_set (set), max");
the script now says so in the shift reports (commit ce84117). The second attempt ran every session,
view and SDC check, the slack comparison and the drop reports, and stopped on a ``failed`` marker
that a drop run of the stopped first attempt left at 00:35:49, after the second attempt had emptied
the folder; its own three drop runs and the report passed. The steps after the drop reports (the
comparison with 1.2 and the index) then ran by hand with the recipe's commands on the same hand-off
folder, after the index learned the ``eco/`` files (commit fbe0048)::

  PASS handoff_slack: 12 modes and corners within 1 ps of the sign-off (largest difference 0.000 ps), every endpoint checked
  PASS ir_report: every rail of func, shift, mbist, capture within 2.4%
  handoff_eco: abstract view: equal to release 1.2's (2801 lines, comments aside)
  handoff_eco: pin file: equal to release 1.2's (335 lines, comments aside)
  handoff_eco: spare clusters: 54 whole and 7 partly used, 25 cells used
  PASS handoff_index: 74 files listed in build/handoff/README.rst

Every report counts 0 endpoints without a check and 0 unclocked register pins. The new paths in
the hand-off's func, capture and mbist reports equal run 21's table. Drop reports: shift 0.27% (VDD,
9.12 mW, idle macro figures), mbist 1.95% / 1.81% at 72.31 mW, capture 0.29% at 9.93 mW. The
insertion delays of the func reports are in the integration notes (section Clocks and resets).
