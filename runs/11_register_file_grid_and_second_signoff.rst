11: register-file grid, scan-aware ECO and second whole sign-off
=================================================================

The design was rebuilt from synthesis on the RTL without the test-mode bypass of the reset
synchronizers. Synthesis gave 50,681 cells, 10,350 of them registers, and 14,016.6 um2; the core
stays 209.41 x 131.22 um. Three builds were needed before the whole sign-off ran.

Setup after the ECO
-------------------

The first build ended with setup at -33.7 ps in the layout constraints. Every failing end was a
boundary input cell (``u_wrapper.u_boundary_in.shift_stage``), reached from a functional input port
under the functional 1,176 ps budget from ``core_clk`` to ``test_clk``. The capture pass of the ECO
had padded these same port paths with hold buffers, because capture times them from the mean test
clock arrival with no input delay. The final pass could only resize, and went from -81.2 ps to -33.7 ps.

The scan passes of ``flow/eco.tcl`` now time the layout constraints as a second mode beside their
own, at both corners, so their hold repair spends no functional setup. On the first build that left
capture hold at -38.6 ps on the same cells, so the two windows did not meet there. On the final
placement they did::

  eco capture: before: worst setup 26.2 ps, worst hold -88.8 ps, 0 slew, 0 capacitance and 0 fanout violations
  eco capture: after: worst setup 0.7 ps, worst hold 5.8 ps, 0 slew, 0 capacitance and 0 fanout violations
  eco shift: after: worst setup 0.2 ps, worst hold 2.9 ps, 0 slew, 0 capacitance and 0 fanout violations
  eco flow: after: worst setup 0.2 ps, worst hold 9.4 ps, 0 slew, 0 capacitance and 0 fanout violations

The figures of a scan pass are the worst over its own mode and the layout constraints.

Static drop
-----------

The grid of run 10 was measured first, on the first build of this run (power and drop alone). It
meets on VSS and misses on VDD by 0.06 points:

=====  ====================  ===============================================
Net    Drop                  Worst place
=====  ====================  ===============================================
VDD    2.46% (17.2 mV)       ``u_core.u_targets.g_bank[3]`` (191.192, 116.208)
VSS    2.39% (16.7 mV)       ``u_core.u_targets.g_bank[2]`` (191.192, 83.856)
=====  ====================  ===============================================

In the drop map, each register file of the target column draws 8.15 mA of VDD. The current enters
the macro at its 54 M4 pin taps (three M5 straps over 18 pins), but above them it climbs through only
15 M5 to M6 vias and 5 M6 to M7 vias, under the one core M7 strap of each net that crosses the macro.
The macro reads 17.2 mV against 13.4 mV for the worst cells beside it, so about 4 mV builds inside its
own stack, and the rest along M8 and M9 from the VDD bump at (175, 75), 41 um south of bank 3.

The register files now have a grid of their own (``flow/pdn.tcl``): M5 at half the tag pitch
(1.35 um), which doubles the pin taps, and M6 (2.7 um) and M7 (3.6 um) straps of their own up to M8.
In a trial of this grid on the first build, bank 3 had 108 M4 to M5, 66 M5 to M6 and 22 M6 to M7 via
stacks of VDD, against 54, 15 and 5.
With the half halo of the tag grid, the core's M6 and M7 straps were cut to short stubs in the 4.3 um
gaps of the target column, and the router's checker found four V6 cut spacing faults at (187.6, 35.0).
The register-file grid therefore takes the rows' whole keep-out (2.16 um) as its halo. The final build
routed with no violation, and global routing left 6 gcell edges above adjusted capacity, all with free
tracks.

In the whole run on the final build the drop meets on both nets, and the register files no longer
hold the worst point:

=====  ===============  ===============  ==================================================
Net    Run 10 grid      Final grid       Worst place on the final grid
=====  ===============  ===============  ==================================================
VDD    2.46% (17.2 mV)  2.12% (14.8 mV)  cells east of bank 0 (198.4, 24.6)
VSS    2.39% (16.7 mV)  1.84% (12.9 mV)  cells west of bank 2 (184.5, 87.5)
=====  ===============  ===============  ==================================================

Bank 3 now reads 13.4 mV on VDD (17.2 before), and bank 2 reads 12.1 mV on VSS (16.7 before). The
rest of the drop builds along M8 and M9 between the bumps.

Of the 73.31 mW of the all-miss workload on the first build (73.2 mW on the final one), 55.94 mW is
macro power. The sign-off adds the required figures (3.0 mW a tag macro, 1.0 mW a register file,
18 mW in all) on top of the 37.9 mW that the macros' typical Liberty views already give, so the drop
rests on about three times the macro power that the specification plans.

Whole sign-off
--------------

The whole sign-off of the final build ran with ``patience = 3`` and 8 cores, and these checks had
ended when it was stopped:

=============  ============================  ==========================================================
Check          Result                        Note
=============  ============================  ==========================================================
lock, design   pass
placement      4 of 4
size           2 of 2                        49,977 of the 100,000 planned cells
structure      6 of 6
grid           7 of 7
lvs            7 of 7
macros         15 of 15
parasitics     3 of 3
electrical     25 of 25
equiv          6 of 6
corners        17 of 17
bench          17 of 17
rtl            7 of 7                        7 of 32,601 points rest on random cycles
routing        6 of 6
power          5 of 5                        all-miss workload, 73.2 mW
gatesim        24 of 24
drc            3 of 3                        62 of 308 windows
ir             2 of 3                        both nets meet; the pending row is stale
slack          94 of 96                      setup in func and mbist at SS, below
crossings      16 of 17                      ``test_rst_n`` into the wrapper, below
=============  ============================  ==========================================================

Worst slack by mode and corner, in ps:

=========  ==========  ==========  ==========  ========  ========  ========
Mode       Setup SS    Setup TT    Setup FF    Hold SS   Hold TT   Hold FF
=========  ==========  ==========  ==========  ========  ========  ========
func       -2.3        +147.0      +227.8      +41.4     +30.2     +19.1
shift      +489.0      +554.5      +590.4      +9.6      +7.4      +3.9
capture    +489.0      +554.5      +590.4      +9.6      +4.8      +3.9
mbist      -2.3        +147.0      +227.8      +41.4     +30.2     +19.1
=========  ==========  ==========  ==========  ========  ========  ========

::

  fail setup/func/SS: -0.002264 ns (at least 0), xbar_req_data[1] to u_wrapper.u_boundary_in.shift_stage[2]$_DFFE_PP_/D;
  3 of 21205 endpoints miss, by 0.002666 ns in all

Sign-off reads these port paths 2.5 ps slower than the ECO's extraction, which had them at +0.2 ps.
The ECO now keeps 3 ps of setup in hand, in setup and in the scan passes' hold repair alike. A scratch
ECO from the routed database of this build with that margin ended at +3.9 ps setup and +9.4 ps hold in
the layout constraints, +5.8 ps hold in capture and -0.3 ps in shift; with 5 ps it left -2.5 ps in
shift. That ECO has not been signed off.

::

  fail reset/core_rst_n: test_rst_n to u_wrapper.mbist_select_stage: stage 1 of 2 (u_wrapper.mbist_select_stage)
  must feed one flip-flop of its own clock and nothing else, and feeds nothing, ... and 2 more

With the core reset's bypass gone, the item shows the wrapper registers that ``test_rst_n`` clears
directly (``wir_update``, ``mbist_select_stage`` and ``mbist_start_stage``), which the wrapper does on
purpose so that a slice with a stopped test clock still leaves reset. The functional-mode reset entry
does not cover them. This belongs to the RTL and the crossing list, not to the layout.

Project checks
--------------

On the final DEF, netlist and parasitics: SLVT 7.8% of 58,564 standard cells, group tree means within
8.5 ps (core clock, func and mbist) and 22.9 ps (test clock, capture), every control output known 20
test cycles after reset, and the scan shift through all 16 chains. Utilization is 55.83% of the core
on the placed design (1.596:1); on the final DEF, with hold and repair buffers, it is 57.25%, which the
placed-design bar of 56% +- 1 refuses.

Not checked
-----------

The whole run was stopped after drc, when the session that ran it ended, so mutants, the timing
audit (sdc, clocks, constrained, exceptions) and the verdict were not reached; coverage had passed
(3 of 3). Mutants were measured on the same RTL and bench in CI instead (25 of 30 over all modules).
``runs/signoff.csv`` is not written, because
slack and crossings fail.

After the run, the wrapper's direct clears got a crossing entry of their own (scheme other, with the
reason), and crossings alone on the same layout passed::

  PASS  crossings    18 of 18 items passed, 127 s

Shift workload
--------------

The shift variant (run ``shift_power``, alternating data through every chain, window 10,531 to
13,731 ns) ran power and drop alone on the same layout::

  PASS  power        5 of 5 items passed
  figures: power_mw=26.676, macro_power_mw=21.982, ir_drop_pct=0.519, ir_drop_mv=3.634

The drop is 0.52% against 2.4%. The configuration gives the macros their accessed figures in this
variant too, where the requirements take 0.05 mW for an idle macro, so the figure is pessimistic.

