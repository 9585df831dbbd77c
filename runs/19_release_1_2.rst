19: release 1.2, the release run from a clean checkout
=====================================================

Run 18 implemented release 1.2 and renewed its record. This run is the release run: one whole
``make signoff SIGNOFF_FLAGS=--release`` in a clean clone with its build folder pointed at an empty
folder, on the 15-core machine. It took three starts. The first two were stopped on a finding, each
finding was fixed in the flow or in an own check, and the third, from commit 860ce1c, ended SIGNOFF
PASS. Its build folder was lost with that machine; run 20 repeats the same commit on its replacement,
keeps the report excerpts and makes the hand-off. The figures below were read from the third start's
reports and output while they existed.

First start, commit 854a045: crossings failed
---------------------------------------------

The sign-off's ``crossings`` check failed on the run-18 layout: chain 7 ended on
``u_core.u_victim.g_macro[0].u_sram.bist_fail``, an MBIST fail flag whose value reaches the
wrapper's result synchronizer ``u_wrapper.u_result_sync``, so through the chain's last cell it reached
``test_so[7]`` unsynchronized. The run was stopped. The stitcher now keeps off chain ends both the
first stage of every synchronizer and each register that reaches one through logic (commit a4587ca);
chain 7 ends on ``u_core.u_victim.set_l3[5]``.

The new chain order changed the layout, and the flow's slack in func at SS fell from +49.9 to
+29.8 ps before the goal passes. The ECO stage gained a func setup goal pass at SS to 55 ps
(``func:slow:setup:55``) and setup guards on the hold passes, so that a hold pass leaves setup of its
mode above a given figure::

  ECO_GOAL_PASSES = func:slow:setup:55 func:typical:setup:190 shift:slow:setup:503
                    shift:slow:hold:27:503 capture:slow:hold:19 mbist:slow:hold:43:55
                    mbist:typical:hold:25:190 mbist:fast:hold:11

A sign-off slack and goals run on that layout met all 24 slack goals with at least 4.7 ps in hand and
passed crossings 18 of 18.

Second start, commit a4587ca: the own spare-cell check found a resized spare flop
---------------------------------------------------------------------------------

The own checks beside the sign-off ran first. The spare-cell check found cluster 56 not whole: the
flow's timing repair had given ``spare_56_flop_1`` the x2 drive (``SDFHx2_ASAP7_75t_R``), and the
check counted only ``SDFHx1`` as a spare flop. Without cluster 56 the largest distance from a
standard cell to a whole cluster was 15.39 um, over the 15 um reach. The run was stopped. A resized
spare flop keeps its place, scan connection and tied D, and a metal-only fix can use it as a
register as before, so the check now counts a spare flop of the regular flavor with drive x1 to x4
(``SDFHx1`` to ``SDFHx4``) and lists each one that is not x1 by name (commit 860ce1c). The check's
definition was widened after the case was seen; that is written here and in the README.

Third start, commit 860ce1c: SIGNOFF PASS
-----------------------------------------

The third start ran from 07:15:51 to 08:45:04 (1 hour 29 minutes), the flow from synthesis to GDS,
the ECO stage with its goal passes, the rebuild of 1.1's final DEF for ``frozen`` and then the
sign-off with the shift-power variant and the own checks beside it::

  SIGNOFF PASS ainslie_l2: 31 passed; not applicable: antenna, rebuilt, levels

  final DEF    7_eco.def   sha256 5123647c59b2a876914879fbf76015b8b60e2f330578403e7a7255152ab51d71
  1.1 DEF      hold.def    sha256 cfa8f13181699187e2c15dd83859d53c55599f7ef45fd379caea9b75f0b99fc3 (rebuilt)

The 31 checks that passed: lock, design, bench, coverage, mutants, faults, gatesim, size, equiv, rtl,
structure, crossings, frozen, placement, macros, grid, routing, power, ir, drc, lvs, corners,
parasitics, slack, clocks, electrical, sdc, constrained, exceptions, goals and record. The sign-off's
results, as read:

==============================  =================================================================
Check                           Result
==============================  =================================================================
frozen                          4 of 4: ports, pins, pin order and outline equal to 1.1's
faults                          6 of 6 planted faults fail their named bench run (930 s)
crossings                       18 of 18
goals                           27 of 27, every slack goal met, the least by 4.7 ps
record                          32 of 32 figures within the record's bands
mutants                         26 of 30 overall (11, 13, 16 and 18 survive), 18 of 20 in control
                                (96 and 109 survive)
coverage                        98.87% of lines, 97.9% of branches
gatesim                         24 of 24
constrained, clocks, sdc,       pass, at 3,546 s
exceptions
drc, lvs                        pass
==============================  =================================================================

Worst slack of every mode and corner (ps), the sign-off's slack check:

=============  ======  ======  ======  ======  ======  ======
Mode           setup                   hold
-------------  ----------------------  ----------------------
\              SS      TT      FF      SS      TT      FF
=============  ======  ======  ======  ======  ======  ======
func, mbist    +63.2   +192.5  +259.3  +45.0   +29.5   +17.5
shift          +515.5  +567.9  +596.3  +34.2   +18.4   +4.8
capture        +515.5  +567.9  +596.3  +27.3   +18.3   +3.5
=============  ======  ======  ======  ======  ======  ======

Other figures: power 73.36 mW on the all-miss workload, static drop VDD 1.963% and VSS 1.824%
(limit 2.4%), cell area 8,548.2 um2, wire length 544,418 um, 58,678 placed cells, 50,220 synthesized
cells by the sign-off's count (50,230 by synthesis), worst clock-pin slew 28.7 ps at TT, port skew of
``core_clk`` 10.1 ps at SS.

Own checks and the shift-power variant, beside the sign-off (``build/flow/signoff_side.log``): all
passed. Placed utilization 56.44%; SLVT 1,145 of 58,678 standard cells (2.0%); group tree means within
5.7 ps (core_clk) and 4.7 ps (test_clk in capture); reset X; scan shift through all 16 chains; the
13 test-feature cases (9,721 captured bits equal to the RTL's, the 122 spare flops captured the 0 of
their tied D); scan enable timing on 9,843 pins (+1,103.3 ps at the first shift edge, +1,455.5 ps at
the capture edge, hold +61.1 ps); the spare-cell check (61 of 61 clusters whole, 14.36 um, 1.77% of
58,688 instances, 3,050 spare pins and tie nets, ``spare_56_flop_1`` listed as ``SDFHx2``); the
shift-power variant's power and drop. ``make handoff-spef`` then found the final DEF's hash equal to
the sign-off's, the SS, TT and FF extractions identical (sha256 3bc5581f...), and copied the SPEF
beside the DEF as ``7_eco.signoff.spef``.

The record of ``runs/signoff.csv`` was written by ``make record`` on run 18's layout; the release's
``record`` check compared this layout's figures with it and passed within its bands.

What was not run here
---------------------

The hand-off and the proof of the compare points that this run's ``rtl`` check left were not made
before the machine was lost; they are in run 20. No mutant draw other than the sign-off's own was run.
