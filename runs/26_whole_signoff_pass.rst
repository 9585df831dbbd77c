26: SIGNOFF PASS in one whole sign-off of release 1.4's layout, and the hand-off's drop reports
================================================================================================

The build folder still held run 25's results. ``make eco`` and ``make release-1.1`` found every
stage up to date: the final DEF is run 24's (SHA-256 ``5aabea43b4d0a370...``), and release 1.1's
rebuilt final DEF has its released hash (``cfa8f131...``). The sign-off ran from commit 5a9e64b,
whose RTL, constraints and flow are those of 208856e, from which the layout was made. Its bench
is the first in a whole run with the victim walk at the end of ``merges``.

Whole sign-off
--------------

``make signoff SIGNOFF_FLAGS=--record`` ran from 02:19 to 09:18 on 8 jobs (``SIGNOFF_JOBS``),
with the shift-power variant and the project's own checks beside it, and ended with exit 0::

  PASS  gatesim      24 of 24 items passed, 14888 s
  PASS  goals        27 of 27 items passed, 0 s
  PASS  faults       13 of 13 items passed, 10275 s
  N/A   record       30 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS ainslie_l2: 30 passed; not applicable: antenna, rebuilt, levels, record
  PASS handoff_spef: build/flow/results/asap7/ainslie_l2/base/7_eco.signoff.spef is the sign-off's extraction of build/flow/results/asap7/ainslie_l2/base/7_eco.def (3 corners, one file)

=================  ========================================================================
Check              Result
=================  ========================================================================
lock, design       2 of 2, 14 of 14
placement, grid,   pass
size, structure
frozen             4 of 4 against release 1.1's final DEF
lvs, drc           pass; the deck ran on 62 of the die's 308 windows, and 43,324 markers in
                   16 rules that stock blocks break too were not judged
parasitics,        pass; electrical 25 of 25, slack 96 of 96, corners 17 of 17
electrical, slack
equiv, rtl         6 of 6; 7 of 7, with 8 of 32,713 compare points on 20,000 random cycles
macros, routing    15 of 15; 6 of 6
crossings          18 of 18
bench, gatesim     17 of 17 (``merges`` 8,130 cycles with the walk); 24 of 24
coverage           98.9% of lines, 98.1% of branches by the main bench
mutants            all 28 of 30 (27 by the main bench, 90.0%), control 19 of 20 (95.0%);
                   survivors 16 and 29 (all) and 98 (control)
power, ir          73.4 mW on the all-miss workload; drop VDD 1.93%, VSS 2.02% (limit 2.4%)
sdc, constrained,  40 of 40, 33 of 33, 3 of 3, 44 of 44
exceptions,
clocks
goals              27 of 27
faults             13 of 13 planted faults fail the bench, and the clean bench passes (17 of 17)
record             30 figures written to ``runs/signoff.csv``; of those that changed, only
                   the audit's (exceptions 36 to 40, excepted endpoints 2,368 to 2,352,
                   timed endpoints 75,834 to 76,468), which run 25's record did not renew
=================  ========================================================================

The slack of every mode and corner equals runs 24 and 25 (setup +69.5 ps in func at SS, hold
+7.0 ps in capture at FF). Beside the run, the shift-power variant gave 26.6 mW and a drop of
0.511% (VDD) and 0.465% (VSS), and every own check passed with run 25's figures: utilization
56.54%, SLVT 3.2%, group tree means within 9.9 ps and 15.0 ps, 16 chains shifted through the
final netlist, 13 test-feature cases, the scan enable check at SS and FF (phase counter hold
+50.2 ps and +14.0 ps), 63 of 63 spare clusters whole at 14.26 um, and 84 of 84 reset crossing
cases.

The run took longer than run 25's checks although it had fewer jobs to fight over. The sign-off
counts a bench build's ``make -j 4`` as four of its eight jobs, but most of that build is one
compiler process on the bench module's C++ file (45 to 60 minutes), so the machine stood at a
load of 2 to 6 for most of the run, and the faults check started only at 06:28, after gatesim.

Mutant 29 is not what run 25's record said. The sign-off's text ("writeback_sent stuck at 1 in
'!writeback_sent'") makes entry 41's victim never pending, so an access to its dirty victim line
is not held while the writeback waits for its grant. The victim walk checks the opposite change
(the victim held after the writeback left), which is why the walk caught a copy of the RTL but not
the drawn mutant. No run yet accesses a victim line in that window; the verification notes say
so.

Four-state ``ahb`` failure
--------------------------

The ``ahb`` run was taken through the four-state simulator with the platform's cell models and
a wave dump of the AHB signals. Its four errors ("HREADYOUT low or ERROR with no transfer to the
slave", in step R10) come at edges at which another slave's wait state ends. The master's
``ahb_hready`` is a continuous assignment of variables that its clocked block sets with blocking
assignments, so it changes at the ``fabric_clk`` edge itself, and the slave, clocked through its
clock mux cell a delta later, took the address phase with the new value::

  #10241310  fabric_clk 1, ahb_hready 1, slave state 0 -> 3 (WAIT), bus_req 1
  ERROR ahb 10243310: HREADYOUT low or ERROR with no transfer to the slave

With ``assign #0.001`` on ``ahb_hready`` in a copy of the master the run passed (``ahb 0``
errors). The other thirteen runs pass in that simulator as they stand. The bench is not mended.

Hand-off
--------

Run 25's hand-off (``make handoff SIGNOFF_RUN=build/signoff/record``) had ended its timing
sessions, views and SDC checks on this layout and commit of its scripts, but not its drop reports
or index. Those steps ran here with the recipe's own commands: ``make handoff-ir
SIGNOFF_RUN=build/signoff/record IR_JOBS=2`` (02:37 to 03:53, reusing the record run's all-miss
drop), then ``scripts/handoff_slack.py`` and ``scripts/handoff_index.py`` as ``make handoff``
calls them::

  PASS ir_report: every rail of func, shift, mbist, capture within 2.4%
  PASS handoff_slack: 12 modes and corners within 1 ps of the sign-off (largest difference 0.000 ps), every endpoint checked, no path from test_se missed
  PASS handoff_index: 69 files listed in build/handoff/README.rst

==============  ========  ===============  ===============
Mode            Power     Drop, VDD        Drop, VSS
==============  ========  ===============  ===============
func            73.38 mW  13.48 mV, 1.93%  14.14 mV, 2.02%
shift           9.13 mW   1.80 mV, 0.26%   1.82 mV, 0.26%
mbist           72.34 mW  13.34 mV, 1.91%  13.61 mV, 1.94%
capture         9.96 mW   1.93 mV, 0.28%   1.90 mV, 0.27%
==============  ========  ===============  ===============

The integration notes now give these figures in place of release 1.1's.

Planted faults
--------------

Each fault's copy of the project built and ran the bench on one job. The first failure of each:

======================  =========================================================================
Fault                   First failing run
======================  =========================================================================
hold_bit_stuck_0        merges: fill request of tenant 5 while its TENANT_HOLD bit is set
hold_bit_stuck_1        basic: ID 27 not answered after 4000 cycles
hold_decode_moved       merges: fill request of tenant 3 while its TENANT_HOLD bit is set
hold_fabric_reset_lost  resets: read of 0x014 gave 0x00000081, expected 0x00000000
hold_read_bit_dropped   qos: read of 0x014 gave 0x00000000, expected 0x00000040
hold_term_inverted      basic: ID 25 not answered after 4000 cycles
flag_never_set          ahb: HOLD_STALL reads 0, expected 1 (stall on the held tenant's own misses)
flag_set_without_hold   ahb: HOLD_STALL reads 1, expected 0 (stall without a hold)
flag_clear_bit_moved    ahb: after CONTROL bit 1, HOLD_STALL reads 1, expected 0
flag_clear_wins         ahb: a refusal at the commit edge of a CONTROL bit-1 write was lost
flag_cleared_by_bit_0   ahb: after CONTROL bit 0, HOLD_STALL reads 0, expected 1
flag_core_reset_lost    ahb: after a core reset, HOLD_STALL reads 1, expected 0
flag_revision_wrong     basic: read of 0x004 gave 0x00083222, expected 0x10083222
======================  =========================================================================

Not done: the release run (``make signoff SIGNOFF_FLAGS=--release``) against the record that
this run wrote, and the release tag. ``make rtl-points`` was not run on the eight compare points
that the ``rtl`` check left on random cycles.
