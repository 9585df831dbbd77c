09: first whole sign-off
========================

The whole sign-off ran once on the first routed build, and then, after the faults that it showed
in the layout were mended, its layout checks ran again on the rebuilt design (``--only`` with
structure, equivalence, crossings, timing, power and the decks).

First whole run
---------------

The run ended::

  SIGNOFF FAIL ainslie_l2 (not signed off): 10 passed; failed: bench, coverage, mutants, gatesim, equiv, rtl,
  structure, crossings, power, ir, drc, lvs, slack, clocks, electrical, sdc, constrained, exceptions, record

The timing audit behind sdc, exceptions, clocks and constrained had not finished after 60 minutes in
any mode, so these four were not judged. The scan stitching had left the tie cell that held the scan outputs low in place, because it also
ties other pins (the test enable of the group 1 clock gate among them), and its net kept the name
``test_so[0]``. In the written netlist that net and the port became one, so the port had two
drivers and the clock gate's test enable followed the last register of chain 0. That one fault
showed in four checks::

  FAIL  structure    5 of 6 items passed
        fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": test_so[0]
  FAIL  equiv        5 of 6 items passed
        fail registers: 1 of 10353 registers' next states differ from the synthesised netlist: u_test_clocks.u_gate_1.u_icg
  FAIL  crossings    9 of 14 items passed
        fail unlisted/func: 975145 crossings with no [[crossing]] entry
  ERROR power        0 of 1 items passed
        error run: the workload test=workload fails on the final netlist: BENCH FAIL, after: ERROR partition cycle 308

The group 1 clock gate, its test enable no longer constant, let test clock pulses through the group
clock mux, so the whole of group 1 read as a domain of two clocks, and the workload failed from the
all-zero start of the power run. The stitch script now renames such a tie net.

The GDS of the ECO was streamed from a subfolder of the results, from which the technology file's
relative LEF paths do not resolve, so the stream lost every cell but the macros and every via::

  FAIL  lvs          0 of 3 items passed
        fail gds/cells: 159398 cells differ between the GDS and the database

The ECO now writes beside the final DEF, and its stream fails on any warning but the three empty
macros.

Timing failed on the heads of the scan chains in the mission modes, where ``test_si`` meets the core
clock with the test port's 1.6 ns input delay (-1.093 ns at SS), and on the boundary cells and reset
synchronizers in shift and capture, whose port paths no layout step had timed (hold -83.6 ps at SS in
capture). The mission-mode constraints now bound the scan inputs by one test period, and the ECO
repairs hold in capture and shift before the final pass. ``fabric_clk`` met logic with no buffer; each
clock port now drives one buffer ahead of its tree.

Rebuilt design
--------------

=================  ===================================================================
Check              Result on the rebuilt layout
=================  ===================================================================
structure          6 of 6 passed
equiv, rtl         6 of 6 and 7 of 7 passed
lvs, drc           7 of 7 and 3 of 3 passed
electrical         25 of 25 passed
slack              96 of 96 passed
power              73.28 mW, 5 of 5 passed
crossings          16 of 17 passed: reset/core_rst_n
ir                 VDD 5.69% (39.8 mV), VSS 5.89% (41.3 mV), limit 2.4%
=================  ===================================================================

Worst slack by mode and corner, in ps:

=========  ==========  ==========  ==========  ========  ========  ========
Mode       Setup SS    Setup TT    Setup FF    Hold SS   Hold TT   Hold FF
=========  ==========  ==========  ==========  ========  ========  ========
func       +21.7       +166.5      +245.9      +38.3     +30.0     +19.5
shift      +472.8      +542.9      +581.9      +13.2     +3.0      +0.8
capture    +472.8      +542.9      +581.9      +9.4      +6.8      +8.8
mbist      +21.7       +166.5      +245.9      +16.0     +7.7      +6.1
=========  ==========  ==========  ==========  ========  ========  ========

Two misses remain. Synthesis maps the test bypass of ``l2_reset_sync`` (``test_mode ? rst_async_n :
reset_stage2``) to an OA222 gate with a consensus term, so the raw reset still reaches the output
when ``test_mode`` is held at 0, and the crossing check finds ``core_rst_n`` at 2,290 functional
registers without a synchronizer::

  fail reset/core_rst_n: core_rst_n to u_core.u_egress.credit_in: stage 1 of 2 (u_core.u_egress.credit_in)
  must feed one flip-flop of its own clock and nothing else

The bypass needs a kit mux cell inside the wrapper, which is an RTL change. The static drop is
two and a half times the limit, worst at the merged-target macros in the east column::

  fail drop/VDD: 5.6869 % (at most 2.4), 39.8 mV at u_core.u_targets.g_bank[3].u_sram.u_macro (190.922, 116.208)
  fail drop/VSS: 5.8949 % (at most 2.4), 41.3 mV at u_core.u_targets.g_bank[2].u_sram.u_macro (190.922, 83.856)

Of the 73.28 mW, 55.93 mW is macro power: the 18 mW that the specification gives for the ten macros
accessed every cycle, added to the 37.9 mW that their typical-only Liberty views give
(2.4 mW a tag macro, 4.7 mW a register file). The drop therefore rests on about twice the macro
power that the specification plans. Run 10 takes up the grid.

The checks of the bench (run ``qos``, and with it coverage, mutants and gate simulation of that
run) fail on the RTL as well as on the netlists and belong to the RTL and the testbench. The shift
workload's power and drop are not measured, because the bench has no ``shift_power`` run yet.
