25: the whole sign-off of release 1.4's layout, its record and the hand-off
============================================================================

The build folder was empty at the start (a new machine). ``make eco`` rebuilt the head's layout
in 15 minutes to the final DEF of run 24 (SHA-256 ``5aabea43b4d0a370...``), and ``make
release-1.1`` rebuilt 1.1 from 3baf423 to its released hash (``cfa8f131...``) beside it.

Whole sign-off
--------------

``make signoff SIGNOFF_FLAGS=--record`` ran from 18:30. Every check but two passed. At 21:30 the
kernel's out-of-memory killer ended the sign-off process while its faults check compiled
thirteen patched benches at once (one job a core, about 2.8 GB each), so faults and record never
reported and no verdict or ``report.json`` was written::

  PASS  equiv        6 of 6 items passed, 2774 s
  PASS  coverage     3 of 3 items passed, 6478 s
  PASS  bench        17 of 17 items passed, 7128 s
  PASS  gatesim      24 of 24 items passed, 7139 s
  PASS  mutants      2 of 2 items passed, 7289 s
  PASS  rtl          7 of 7 items passed, 7500 s
  PASS  sdc          40 of 40 items passed, 8945 s
  PASS  goals        27 of 27 items passed, 0 s
  Out of memory: Killed process 10825 (python3) total-vm:12330620kB, anon-rss:6283492kB

The Makefile now gives each sign-off run ``-j $(SIGNOFF_JOBS)`` (8) jobs. The two missing checks
then ran on the same layout and commit, each in a folder of its own: ``make record
SIGNOFF_JOBS=5`` and ``signoff run signoff/ainslie_l2.toml -j 5 --only faults``.

=================  ========================================================================
Check              Result
=================  ========================================================================
lock, design       pass (2 of 2, 14 of 14)
placement, grid,   pass
size, structure
frozen             4 of 4 against release 1.1's final DEF
lvs, drc           pass
parasitics,        pass; electrical 25 of 25, slack 96 of 96, corners 17 of 17
electrical, slack
equiv, rtl         6 of 6; 7 of 7, with 8 of 32,713 compare points on random cycles
macros, routing    15 of 15; 6 of 6
crossings          18 of 18
bench, gatesim     17 of 17; 24 of 24
coverage           98.9% of lines, 98.1% of branches by the main bench
mutants            all 28 of 30 (27 by the main bench, survivors 16 and 29, 11 caught by
                   the extra bench), control 19 of 20 (survivor 98)
power, ir          73.4 mW on the all-miss workload; drop VDD 1.93%, VSS 2.02% (limit 2.4%)
sdc, constrained,  40 of 40, 33 of 33, 3 of 3, 44 of 44
exceptions,
clocks
goals              27 of 27
record             26 figures written by ``make record`` into ``runs/signoff.csv``
faults             5 of 13 ended by the stop, each with BENCH FAIL; the seven
                   ``flag_*`` faults and ``hold_fabric_reset_lost`` had not ended
=================  ========================================================================

The slack of every mode and corner equals run 24's (setup +69.5 ps in func at SS, hold +7.0 ps
in capture at FF). The shift-power variant beside the run gave 26.6 mW and passed its drop. Every
own check passed on the layout, with the figures of run 24: utilization 56.54%, SLVT 3.2%, group
tree means within 9.9 ps and 15.0 ps, 84 of 84 reset crossing cases, the scan enable check at SS
and FF (phase counter hold +50.2 ps and +14.0 ps), 63 of 63 spare clusters whole at 14.26 um.
The hand-off SPEF copy passed its hash check against the record run's extraction.

The mutant draw follows the RTL, so release 1.4's draw differs from 1.3's. Mutant 98 (a tenant
queue's tail dirty bit written at every push) is now proved invisible at the QoS arbiter's ports
(``make -C formal mutant98``). Mutant 29 (entry 41 holds its dirty victim line until it frees)
changes only when an access to that line proceeds. The victim walk now at the end of
``merges`` catches it on a copy of the RTL (simulator, four-state)::

  ERROR bench merges cycle 7402: victim walk: access to the victim line 0000000000000fb4 of entry 41, whose writeback was sent, made no miss request within 16 cycles

and passes on the RTL (``victim walk: 50 of 50 entries passed, miss requests at most 8 cycles after
the access``). The thirteen runs of the changed bench pass in a Verilator build. The sign-off's
bench and mutants checks have not run with it.

The first failures of the five faults that ended:

======================  =========================================================================
Fault                   First failing run
======================  =========================================================================
hold_bit_stuck_0        qos: fill request of tenant 5 while its TENANT_HOLD bit is set
hold_bit_stuck_1        basic: ID 27 not answered after 4000 cycles
hold_decode_moved       merges: fill request of tenant 3 while its TENANT_HOLD bit is set
hold_read_bit_dropped   qos: read of 0x014 gave 0x00000000, expected 0x00000040
hold_term_inverted      basic: ID 25 not answered after 4000 cycles
======================  =========================================================================

The four-state simulator, run on the bench by hand while the walk was written, fails ``ahb`` on
both the head's bench and the changed one ("HREADYOUT low or ERROR with no transfer to the
slave"), where the sign-off's Verilator bench passes it. The cause was not looked into.

Not done: a whole sign-off that ends in one verdict, and a release run (``SIGNOFF_FLAGS=--release``)
against the new record.

Hand-off
--------

``make handoff SIGNOFF_RUN=build/signoff/record HANDOFF_JOBS=8`` started at 23:14 from the record
run's extraction and reports, since the whole run wrote no ``report.json``. The SPEF copy, the
boundary register and the test description passed, and every one of the twelve timing sessions,
three views and four SDC checks ended with exit 0 (the capture sessions at SS and TT took 776 and
806 s, within the 20-minute bound). The slack comparison, run by hand with the recipe's command on
those sessions while the drop reports were still running, passed::

  handoff_slack: capture  FF         +597.812     +597.812    0.000       +7.035       +7.035    0.000      0      +1785.335        +15.044
  PASS handoff_slack: 12 modes and corners within 1 ps of the sign-off (largest difference 0.000 ps), every endpoint checked, no path from test_se missed

The capture views time ``test_se`` into the phase counter, the group clock gate enables and the
macro enables: hold +52.2 ps at SS, +28.6 ps at TT and +15.0 ps at FF. The drop reports of the
four modes (each a bench build and a power and drop run) and the index had not ended at the stop,
so the hand-off folder is not complete. The insertion delays in the integration notes come from
this hand-off's functional reports.
