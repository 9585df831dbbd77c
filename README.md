# Ainslie-L2

Ainslie-L2 is the tag and miss-control pipeline of one L2 slice of a
data-center GPU: it looks up crossbar requests in a 256-set, 16-way tag
array, sends hit commands to the data partition, tracks misses in a
pending-line table and grants them to memory under per-tenant quality of
service, with a grant hold for each tenant (`TENANT_HOLD` at 0x014). It is
one flat ASAP7 block, `ainslie_l2`, at 850 MHz, with about 50,000 instances,
ten SRAM macros and an IEEE 1500 wrapper with staggered scan in four groups.
Release 1.2 is the base-layer revision of release 1.1: the same function and
integration view, the core implemented again with 61 spare-cell clusters for
later metal-only fixes.

<img src="runs/ainslie_l2_units.png" alt="final layout of ainslie_l2, cells coloured by unit" width="420">

The picture shows the final layout of release 1.2 (DEF SHA-256
5123647c..., written alike by runs 19 and 20) with the cells coloured by unit
(`make picture-units`): tag array red, lookup and replay orange,
pending-line table blue, QoS arbiter purple, victim and targets green,
ingress and egress yellow, wrapper, MBIST and test clocks cyan, registers and
AHB pink. The ten macros are outlined where 1.1 had them: four tag macros
along the north edge, two victim macros and a column of four target macros
to the east. [runs/ainslie_l2_spares.png](runs/ainslie_l2_spares.png) marks
the spare clusters.

**Release 1.2, commit 860ce1c (the release run's checkout, tag
`release-1.2`).** Run 19, one whole `make signoff SIGNOFF_FLAGS=--release`
in a clean clone of that commit with an empty build folder, ended **SIGNOFF
PASS** for `ainslie_l2` with the release bars: `frozen` passed against
release 1.1's final database, `faults` passed 6 of 6, every goal was met,
and the project's own checks, the spare-cell check among them, passed beside
it. Run 20 repeated the same command on the same commit on a replacement
machine, with the same final DEF and the same verdict, and made the hand-off
from it. Nothing is open in [signoff/pending](signoff/pending). Releases 1.0
(commit 373adf3) and 1.1 (commit 3baf423) still rebuild from their own
commits, bit for bit (`make release-1.0`, `make release-1.1`). Tags live in
the repository where they were made; where they are missing,
`git tag release-1.2 860ce1c`, `git tag release-1.1 3baf423` and
`git tag release-1.0 373adf3` make them again.

## What release 1.2 changes against 1.1

* **Function: none.** The tenant hold of 1.1 is folded into the RTL, bench
  and reference model (1.1 built it as a patch on a copy); the function at
  the ports is 1.1's. The reason of every RTL change against the frozen RTL
  is in [runs/18_release_1_2_implementation.rst](runs/18_release_1_2_implementation.rst).
* **Integration view: none.** Ports, pins, pin order and outline are 1.1's:
  every signal pin is placed from 1.1's final DEF and fixed before
  placement, and the sign-off's `frozen` check compares them with 1.1's
  final database, which `make release-1.1` rebuilds from its commit. The
  macros stand at their 1.1 places and the power grid is 1.1's.
* **Core: implemented again.** Synthesis, placement, scan, clock tree and
  routing from the folded RTL; 7,082 cells added, 7,140 removed and 51,326
  moved against 1.1 (run 18). Setup at SS in func is +63.2 ps against
  1.1's +56.8; the worst hold is +3.5 ps (capture, FF) against +7.5.
* **Spare cells.** 61 clusters of 17 cells (1,037 cells, 1.77% of the
  instances), named `spare_<k>_<role>`, on a grid of about 20 um; no
  standard cell lies more than 14.36 um from a whole cluster. Each cluster
  has two scan flip-flops, stitched into their region's scan group, and
  gates, tie cells and a buffer with tied inputs
  ([doc/integration.rst](doc/integration.rst), section Spare cells).
* **Clock selects.** The five clock selects (`u_core_clock_mux_0` to `_3`,
  `u_fabric_clock_mux`) are each an instantiated `AO22x2_ASAP7_75t_R` with an
  `INVx2_ASAP7_75t_R`, regular flavor, kept by synthesis and by repair,
  each clock on one input pin.
* **Test.** 9,843 scan cells in 16 chains (the 9,721 of 1.1 and 122 spare
  flip-flops), chains of 611 to 623 cells; no chain ends on a register that
  feeds a synchronizer. The test description is new
  ([doc/test.rst](doc/test.rst), section Changes in release 1.2).
* **Hand-off.** One SPEF, the sign-off's own extraction of the final
  layout, serves the whole hand-off, and the hand-off's worst slack of every
  mode and corner equals the sign-off's within 1 ps. In capture every
  register of the four scan groups is now timed by the delivered
  constraints and reports (20,497 endpoints were unchecked in 1.1).

## Targets and results

Unless a row says otherwise, every figure comes from run 19 (commit 860ce1c,
1 hour 29 minutes: the flow to GDS, the ECO stage with its goal passes, the
rebuild of 1.1's final DEF, then the sign-off with the shift-power variant
and the own checks beside it). Run 20 repeated it and made the hand-off
(14:10 to 15:25, 1 hour 15 minutes, SIGNOFF PASS for `ainslie_l2` with the same 31 checks passed and the same final DEF, SHA-256 5123647c...). CI (`make ci` through `.ci/run`) passed in a clean clone
with an empty HOME on commit 1ab31e6 (the release commit 860ce1c and a change to two docs): 11 passed, 0 failed, in 21 minutes; and on commit 0f642f7 (with the hand-off changes): 11 passed, 0 failed, in 24 minutes. Each run is recorded in
[runs/](runs/table.rst), these in
[runs/19_release_1_2.rst](runs/19_release_1_2.rst) and
[runs/20_release_repeat_and_handoff.rst](runs/20_release_repeat_and_handoff.rst),
and the record of figures in [runs/signoff.csv](runs/signoff.csv). Every
timing and power figure that passes through an SRAM macro rests on the
macros' typical-only views and is an estimate.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock, core | 850 MHz (1.176 ns) at SS 0.63 V 100 C, 5% OCV | setup +63.2 ps at SS, hold +17.5 ps at FF, in func and mbist | sign-off slack, run 19 |
| Timing in all four modes | setup and hold met at SS, TT, FF | shift and capture: setup +515.5 ps at SS; hold +3.5 ps at FF (capture) and +4.8 ps (shift); func and mbist as above | sign-off slack, run 19 |
| Margin against 1.1 | worst setup and hold of every mode and corner at least 1.1's (run 17) less 10 ps | all 24 met, the least by 4.7 ps | sign-off goals, run 19 |
| Integration view | ports, pins, pin order and outline of 1.1 | 0 changes in each against 1.1's final database | sign-off frozen, run 19 |
| Planted faults in the hold logic | each fails its named bench run | 6 of 6 | sign-off faults, run 19 |
| Spare cells | clusters of about 16 cells, every standard cell within about 15 um of a whole cluster, 1% to 2% of the instances, no spare pin in functional logic | 61 clusters of 17, all whole; 14.36 um; 1.77%; 0 of 3,050 pins and tie nets | own check, run 19 |
| Clock-pin slew | at most 60 ps at TT | 28.7 ps worst | sign-off clocks, run 19 |
| Port skew | port registers within 5% of the period of the mean arrival of their clock | 10.1 ps for core_clk at SS (bound 58.8 ps) | sign-off clocks, run 19 |
| Slew, capacitance, fanout | Liberty limits | all met | sign-off electrical, run 19 |
| Request to hit command | at most 5 core cycles | 4 | sign-off bench, run basic, run 20 |
| Read hits | 1 lookup per cycle | 256 lookups in 256 cycles | sign-off bench, run workload, run 20 |
| Size | about 50,000 instances, ceiling 100,000 | 50,230 synthesized cells at `MSHR_ENTRIES` = 34 (50,220 by the sign-off's count); 58,678 placed standard cells | synthesis and sign-off placement, run 19 |
| Die area | at most 28,933 um2 | 28,932.6 um2: die 213.462 x 135.540 um, core 209.142 x 131.220 um (1.1's outline) | sign-off goals and frozen, run 19 |
| Utilization | 56% placed, within a point, with the spares | 56.44% | own check, run 19 |
| Static IR drop | 2.4% per rail at each workload's own power | all-miss (func): VDD 1.96%, VSS 1.82% at 73.4 mW; shift: VDD 0.27% at 9.11 mW; mbist: VDD 1.95%, VSS 1.81% at 72.3 mW; capture: VDD 0.29% at 9.93 mW | sign-off ir, run 19 (func); `make handoff` drop reports, run 20 (the others) |
| SLVT share | at most 35% of instances | 2.0% of 58,678 standard cells | own check, run 19 |
| Scan groups | within 5%, chains of a group within one cell | 2,444 / 2,449 / 2,492 / 2,458 cells (the largest 1.3% over the mean); chains 611 to 623, those of a group within one cell | test description of the final netlist, run 20 |
| Group clock skew | group tree means within 30 ps | 5.7 ps (core_clk), 4.7 ps (test_clk in capture) | own check, run 19 |
| Wrapper, scan, MBIST on the final netlist | all pass | 24 of 24 gate-level runs; 13 test-feature cases from the ports pass, 9,721 captured bits equal to the RTL's and 122 spare flip-flops capture the 0 of their tied D; scan shift through all 16 chains | sign-off gatesim and own checks, run 19 |
| Scan enable timing | `test_se` to every SE pin at SS within the tester's window | 9,843 pins: setup +1,103.3 ps (rise, first shift edge), +1,455.5 ps (fall, capture edge), hold +61.1 ps | own check, run 19 |
| Hand-off against sign-off | worst setup and hold of every mode and corner within 1 ps; every register timed in capture | all 12 modes and corners equal, the largest difference 0.000 ps; 0 endpoints without a check and 0 unclocked register pins in every capture report | `make handoff`, run 20 |
| Compare points on random cycles | each proved or its proof's stop listed | the 7 points that run 20's `rtl` check left (`u_registers.reserve_total[2]` to `[8]`) proved, 7 of 7, and 1.1's list of 12 proved, 12 of 12, on the final netlist | `make rtl-points`, run 20 |
| DRC, LVS | no class beyond a stock block's | both pass | sign-off, run 19 |
| Constraints audit | sdc, constrained, exceptions clean in every mode | all pass | sign-off, run 19 |
| Mutants | 26 of 30 overall, 14 of 20 in control | 26 of 30 overall, 18 of 20 in control, by the main bench (a release counts no other bench) | sign-off mutants, runs 19 and 20 |
| Coverage | 90% of lines and branches | 98.9% of lines, 97.9% of branches by the main bench | sign-off coverage, run 19 |

## Status

Release 1.2 is **signed off**: run 19 ended SIGNOFF PASS for `ainslie_l2`
with 31 checks passed (lock, design, bench, coverage, mutants, faults,
gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros,
grid, routing, power, ir, drc, lvs, corners, parasitics, slack, clocks,
electrical, sdc, constrained, exceptions, goals, record) and three not
applicable in the sign-off's words (antenna: "the kit has no antenna rules";
rebuilt: "no [[rebuilt]] view is listed"; levels: "no macro is a hardened
block with a gds and no netlist"). The project's own checks passed beside
it: utilization, scan select, SLVT share, group clock skew, reset X, scan
shift through all 16 chains, the 13 test-feature cases, the scan enable
timing and the spare cells, and the shift workload's power and drop.

Closed in release 1.2 (the review rows B1 to B6 in
[doc/design_review.rst](doc/design_review.rst)):

* The 1.1 function folded into the RTL, with the reason of every change;
  releases 1.0 and 1.1 rebuilt from their commits to their released final
  DEF hashes (bb6d4eaf... and cfa8f131...).
* The five clock selects as instantiated kit cells between the trees (B6).
* 61 spare clusters, their scan flip-flops stitched and balanced in their
  groups, and an own check of them that refuses its bad input (B1).
* Pins placed from 1.1's final DEF and fixed; `frozen` passes (B5).
* Six planted faults in the hold logic, each caught by its bench run (B4).
* One SPEF for the hand-off, and hand-off slacks equal to the sign-off's
  within 1 ps, with every scan-group register timed in capture (B3).
* The compare points that the `rtl` check leaves on random cycles proved
  on the final netlist by the equivalence checker (B2).

Open, none of it a failing check; each is written down here and in the run
records:

* Mutants 11, 13, 16 and 18 survive the main bench (26 of 30, bar 26), and
  96 and 109 in control (18 of 20, bar 14); the extra bench, which a release
  does not count, caught 11 and 13 in 1.1. Mutant 18 is new in 1.2: it
  inverts the gated test clock at pin B1 of the clock select
  `u_core_clock_mux_2.u_select`, and no bench run sees it, since the RTL
  simulation of a scan capture on the other test clock edge gives the same
  values. It needs a better test (a gate-level capture check of the edge
  that each group uses), which has not been written. No mutant draw other
  than the sign-off's own was run; the planted faults, not the mutants, test
  the hold logic.
* The proof of mutant 16 (`make -C formal mutant16`) holds only while
  `test_se` is low, the BIST inputs come from the MBIST controller and no
  target is read under BIST; it is not a proof for every input.
* The compare-point proofs hold with `test_se` at 0, the macros compared at
  their pins, and glitches not judged.
* Every timing and power figure through an SRAM macro rests on the macros'
  typical-only views (a 10% timing derate), and the macro power of the
  specification is added on top of their Liberty power, so the macro share
  of the all-miss power is about three times the plan's.
* The capture drop is a static average over its 68 ns window, not the
  capture edge's peak.
* The flow's timing repair gave one spare flip-flop, `spare_56_flop_1`, the
  x2 drive. The spare-cell check counted only the x1 flop when the second
  release start met it, and its definition was widened then to drives x1 to
  x4 of the regular flavor, each listed by name (run 19).
* The delivered capture constraints hold the register inputs that `test_se`
  holds (9,843 scan enable pins and the two data pins of the shift phase
  counter) rather than the port, so that OpenSTA times the registers behind
  the group clock gates; the sign-off read the committed capture
  constraints, which hold `test_se`. Both give the same slack within 1 ps
  (run 20). The first hand-off of run 20 held only the scan enable pins and
  read capture hold 17 to 29 ps below the sign-off's, on the path from
  `test_se` into the phase counter, which the sign-off holds constant; the
  data pins were added (commit 821e7f6) and the hand-off made again.
* In run 20 `make handoff` stopped at its drop-report step, whose script
  took the earlier release's DEF, which the sign-off's `frozen` check reads,
  for a second layout; the script now picks the final layout's DEF by name.
  The whole `make handoff` then ran again at commit d6af97b and passed
  (17:15 to 17:31 in run 20): drop reports, slack comparison and index.
* Insertion delays in [doc/integration.rst](doc/integration.rst) are still
  1.1's; take 1.2's from `timing/func_CORNER.rpt` and the timing views of the
  hand-off.
* The closure of the last slack goals rests on the ECO stage's goal passes,
  each one mode and one corner with its own margin; the least goal margin is
  4.7 ps.
* The record (`runs/signoff.csv`) was written on run 18's layout; the
  release's `record` check compared run 19's figures with it and passed
  within its bands. The release run cannot write it.
* The plan expected about 40 spare clusters; 61 are needed for the 15 um
  reach, since the macros take 26% of the core, and they stay within 1% to 2%
  of the instances.

## Using the repository

The test command, which CI runs, is

    make ci

It runs the sign-off bench, the flow through global and detailed placement
with its checks, equivalence of the placed netlist with the RTL, the early
sign-off on the placed layout, the floorplan and scan check, the
scan-select proof, and the spare-cell and compare-point checks on their bad
inputs, and ends with a line `N passed, N failed`. Other targets:

| Target | What it does |
|---|---|
| `make flow` | synthesis, floorplan with 1.1's pins, placement, spare cells, scan, clock tree, routing, the ECO stage with its goal passes, and the GDS |
| `make signoff` | the flow, 1.1's rebuilt final DEF, the sign-off of release 1.2 (`signoff/ainslie_l2.toml`) and, beside it, the shift-power variant and the project's own checks, then `make handoff-spef`; `SIGNOFF_FLAGS=--release` applies the release bars |
| `make record` | renews the record (`runs/signoff.csv`) on the current layout with the checks whose figures a layout change moves; a release is `make record`, a commit of the record, then `make signoff SIGNOFF_FLAGS=--release` |
| `make handoff-spef` | after a whole sign-off: checks the final DEF's hash against the sign-off's report and copies its extraction beside the DEF |
| `make handoff` | the hand-off views: GDS, abstract, timing views, netlist, parasitics, stand-alone constraints, pin order, scan chains, boundary register, timing reports of every mode and corner with their comparison to the sign-off, and the drop reports of `make handoff-ir` ([doc/integration.rst](doc/integration.rst)) |
| `make handoff-ir` | power, worst drop per rail and drop maps of the func, shift, mbist and capture workloads, alone into `build/handoff/ir` |
| `make handoff-checks-bad` | the hand-off checks, each failing on its bad input |
| `make release-1.0`, `make release-1.1` | rebuild an earlier release from its commit in a build folder of its own and check its final DEF hash |
| `make pins-release-1.1` | writes `flow/pins_release_1_1.tcl` again from 1.1's rebuilt final DEF |
| `make rtl-points-list`, `make rtl-points` | list the compare points that a sign-off run's `rtl` check left on random cycles, and prove them on the final netlist (`rtl-points-bad`, `rtl-points-list-bad`: their bad inputs) |
| `make checks`, `make checks-bad` | the project's own checks, and each check failing on its bad input |
| `make model` | the Murphi models of the miss protocol (outside CI) |
| `make -C formal mutant16` | the sequential equivalence of mutant 16 with the original `l2_targets` (with `mutant16-bad`, `mutant16-counterexamples` and `mutant16-reach`) |
| `make picture`, `make picture-units`, `make picture-spares` | the placed picture, the final layout coloured by unit, and the spare clusters marked, in `runs/` |

The installed `signoff` command (version 1.6d) is a required tool: it is the
project's sign-off, and only its SIGNOFF PASS is signed off. The synthesis,
place-and-route, simulation and equivalence tools are named, with their
versions and the steps that they run, in [tools/README.rst](tools/README.rst).
The flow is OpenROAD-flow-scripts from the installed `$FLOW_HOME`, with the
project's own hooks under `flow/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file; `rtl/sim/` the macro simulation models |
| `tb/`, `model/` | the top-level testbench and its reference model |
| `formal/` | the Murphi models of the miss protocol, and the equivalence run of mutant 16 |
| `constraints/` | one SDC per mode, arranged by clock and interface |
| `flow/` | flow settings and hooks: outline, macros, pins, grid, spare cells, scan, clock tree, ECO, hand-off sessions |
| `scripts/` | the project's own checks and hand-off scripts |
| `signoff/` | sign-off configuration, locked limits, planted faults and the pending list |
| `doc/` | specification, interface, pipeline, verification, review, integration and test notes |
| `runs/` | the run table, run records, layout pictures and report excerpts |
| `tools/` | everything that names the EDA tools |
| `tests/cases/` | inputs that the project's checks and bench cases use; `tests/faults/` the planted faults |
