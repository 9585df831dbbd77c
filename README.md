# Ainslie-L2

Ainslie-L2 is the tag and miss-control pipeline of one L2 slice of a
data-center GPU: it looks up crossbar requests in a 256-set, 16-way tag
array, sends hit commands to the data partition, tracks misses in a
pending-line table and grants them to memory under per-tenant quality of
service. It is one flat ASAP7 block, `ainslie_l2`, at 850 MHz, with about
50,000 instances, ten SRAM macros and an IEEE 1500 wrapper with staggered
scan in four groups.

<img src="runs/ainslie_l2_units.png" alt="final layout of ainslie_l2, cells coloured by unit" width="420">

The picture shows the final layout of run 14 (DEF SHA-256 bb6d4eaf...) with
the cells coloured by unit (`make picture-units`): tag array red, lookup and
replay orange, pending-line table blue, QoS arbiter purple, victim and
targets green, ingress and egress yellow, wrapper, MBIST and test clocks
cyan, registers and AHB pink. The ten macros are outlined: four tag macros
along the north edge, two victim macros and a column of four target macros
to the east.

**Release 1.0, commit 373adf3 (the release run's checkout).** Run 14, one whole
`make signoff SIGNOFF_FLAGS=--release` in a clean clone of that commit with
an empty build folder, ended **SIGNOFF PASS** for `ainslie_l2` with the
release bars, and the project's own checks passed. Nothing is open in
[signoff/pending](signoff/pending).

## Targets and results

Unless a row says otherwise, every figure comes from run 14 (commit 373adf3,
3 hours 7 minutes in all: flow to GDS 11 minutes, then the sign-off with the shift-power variant and the own
checks beside it). Run 15 repeated that release run on a new machine, on
commit 11927b5, whose changes since 373adf3 are only to the README, the run
records and the docs: it wrote the same final DEF and netlist (SHA-256
bb6d4eaf... and 5e8d10bb...), ended SIGNOFF PASS with the same 29 checks and
the same 30 record figures, in 2 hours 26 minutes from flow to verdict, and `make handoff` then
built the 68 hand-off files, with the drop reports of the shift, mbist and
capture workloads, from that run's database in 26 minutes. CI (`make ci`
through `.ci/run`) passed on commit f67f14f in a clean clone with an empty
HOME: 9 passed, 0 failed, in 29 minutes (and on 11927b5 in 37 minutes beside
run 15); the commits after it change only the README and the run records. Each run is recorded in
[runs/](runs/table.rst), runs 14 and 15 in
[runs/14_clock_buffers_and_release.rst](runs/14_clock_buffers_and_release.rst)
and [runs/15_release_repeat_and_handoff.rst](runs/15_release_repeat_and_handoff.rst),
and the record of figures in [runs/signoff.csv](runs/signoff.csv). Every
timing and power figure that passes through an SRAM macro rests on the
macros' typical-only views and is an estimate.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock, core | 850 MHz (1.176 ns) at SS 0.63 V 100 C, 5% OCV | setup +56.7 ps at SS, hold +18.5 ps at FF, in func and mbist | sign-off slack, run 14 |
| Timing in all four modes | setup and hold met at SS, TT, FF | shift and capture: setup +509.3 ps at SS, hold +7.6 ps at FF (capture) and +9.2 ps (shift); func and mbist as above | sign-off slack, run 14 |
| Clock-pin slew | at most 60 ps at TT | 27.0 ps worst, 0 of 10,350 register clock pins over (run 13: 233.3 ps, 87 over) | sign-off clocks, run 14 |
| Port skew | port registers within 5% of the period of the mean arrival of their clock | 13.8 ps for core_clk (bound 58.8 ps); worst 28.1 ps, test_clk in capture (bound 200 ps) | sign-off clocks, run 14 |
| Slew, capacitance, fanout | Liberty limits | all met | sign-off electrical, run 14 |
| Request to hit command | at most 5 core cycles | 4 | bench, run basic |
| Read hits | 1 lookup per cycle | 256 lookups in 256 cycles | bench, run workload |
| Size | about 50,000 instances, ceiling 100,000 | 50,335 synthesized cells at `MSHR_ENTRIES` = 34; 58,375 placed standard cells | sign-off size and placement, run 14 |
| Die area | at most 28,933 um2 | 28,932.6 um2: die 213.462 x 135.540 um, core 209.142 x 131.220 um | sign-off goals, run 14 |
| Utilization | 56% placed, within a point | 55.97% placed | own check, run 14 |
| Static IR drop | 2.4% per rail at each workload's own power | all-miss (func): VDD 1.94%, VSS 1.83% at 73.2 mW; shift: 0.28% at 9.09 mW; mbist: 1.93% at 72.2 mW; capture: 0.29% at 9.93 mW | sign-off ir, run 14 (func); `make handoff` drop reports, run 15 (the others, equal to those of the run 14 layout) |
| SLVT share | at most 35% of instances | 3.0% of 58,375 standard cells | own check, run 14 |
| Scan groups | within 5%, chains of a group within one cell | 2,410 / 2,415 / 2,464 / 2,424 cells (the largest 1.5% over the mean); chains 602 to 616 | test description of the final netlist, run 14 |
| Group clock skew | group tree means within 30 ps | 10.9 ps (core_clk), 11.7 ps (test_clk in capture) | own check, run 14 |
| Wrapper, scan, MBIST on the final netlist | all pass | 24 of 24 gate-level runs; 13 test-feature cases from the ports pass, 9,713 captured bits equal to the RTL's; scan shift through all 16 chains | sign-off gatesim and own checks, run 14 |
| DRC, LVS | no class beyond a stock block's | both pass | sign-off, run 14 |
| Constraints audit | sdc, constrained, exceptions clean in every mode | all pass; the audit ended in 90 (capture) to 142 minutes (shift) | sign-off, run 14 |
| Mutants | 26 of 30 overall, 14 of 20 in control | 27 of 30 overall, 15 of 20 in control, by the main bench (a release counts no other bench) | sign-off mutants, run 14 |
| Coverage | 90% of lines and branches | 98.9% of lines, 97.9% of branches by the main bench | sign-off coverage, run 14 |

## Status

The block is **signed off** at release 1.0: run 14 ended SIGNOFF PASS with
29 checks passed (lock, design, bench, coverage, mutants, gatesim, size,
equiv, rtl, structure, crossings, placement, macros, grid, routing, power,
ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc,
constrained, exceptions, goals, record) and five not applicable in the
sign-off's words (frozen: "the configuration freezes nothing"; antenna: "the
kit has no antenna rules"; rebuilt: "no [[rebuilt]] view is listed"; levels:
"no macro is a hardened block with a gds and no netlist"; faults: "no
[[fault]] is listed for this run"). The project's own checks passed beside
it: utilization, scan select, SLVT share, group clock skew, reset X, scan
shift through all 16 chains and the 13 test-feature cases on the final
netlist, and the shift workload's power and drop with the macros at their
accessed figures (26.6 mW, 0.51%, a bound).

Closed in run 14: the clock-pin slew miss of run 13. Each SRAM macro now has
a clock buffer of its own at the depth of the register leaves
(`flow/post_cts.tcl`), which took the worst register clock-pin slew at TT
from 233.3 ps to 27.0 ps. The record was renewed on this layout first
(`make record`), because a release run compares its figures with the record
and may not write it.

Also closed, in earlier runs: the full-size RTL (RTL freeze at commit
ced4556), the fixed outline, the slew ECO on the open timer, the timing
audit's run time (the shift constraints hold the scan flops' D pins at 0),
the twelve bench runs on RTL and netlists, the Murphi models, the hand-off
views (`make handoff`, from the final database of run 15, the same layout
as run 14's, 68 files with the drop reports of every mode) and the test
description.

Open, none of it a failing check; each is written down here and in the run
record:

* Mutants 11, 13 and 16 survive the main bench (27 of 30, bar 26), and
  96, 97, 99, 107 and 109 in control (15 of 20, bar 14). The extra bench,
  which a release does not count, catches 11 and 13 (29 of 30 in run 13).
  No equivalence run shows that mutant 16 cannot reach a port, and by
  reasoning it can, through a scan capture after functional traffic
  (`bank_l2` loaded to 1 while bank 1's read register holds another
  bank's row); the bench cannot load scan chains, and no netlist test
  with the mutation has been written (doc/verification.rst, section
  Mutants).
* The equivalence of the final netlist with the RTL rests on 20,000 random
  cycles at 12 of 32,601 compare points (`u_core.u_victim.at_quota_q` and 9
  more), as the sign-off notes.
* Every timing and power figure through an SRAM macro rests on the macros'
  typical-only views (a 10% timing derate), and the macro power of the
  specification is added on top of their Liberty power, so the macro share
  of the all-miss power is about three times the plan's.
* The capture drop is a static average over its 68 ns window, not the
  capture edge's peak.
* The release run's figures were not made by the run itself with
  `--record`, which the sign-off refuses at a release; the record came from
  `make record` on the same layout, 29 minutes before.

## Using the repository

The test command, which CI runs, is

    make ci

It runs the sign-off bench, the flow through global and detailed placement
with its checks, equivalence of the placed netlist with the RTL, the early
sign-off on the placed layout, the floorplan and scan check and the scan-select proof, and ends with
a line `N passed, N failed`. Other targets:

| Target | What it does |
|---|---|
| `make flow` | synthesis, floorplan, placement, clock tree, routing, the ECO stage and the GDS |
| `make signoff` | the whole flow to GDS with the ECO stage, the sign-off command and, beside it, the shift-power variant and the project's own checks; `SIGNOFF_FLAGS=--release` applies the release bars, `SIGNOFF_FLAGS=--record` writes the record |
| `make record` | renews the record (`runs/signoff.csv`) on the current layout with the checks whose figures a layout change moves; a release is `make record`, a commit of the record, then `make signoff SIGNOFF_FLAGS=--release` |
| `make handoff` | the hand-off views: GDS, abstract, timing views, netlist, parasitics, stand-alone constraints, pin order, scan chains, boundary register, timing reports of every mode and corner, and the drop reports of `make handoff-ir` ([doc/integration.rst](doc/integration.rst)) |
| `make handoff-ir` | power, worst drop per rail and drop maps of the func, shift, mbist and capture workloads, alone into `build/handoff/ir` |
| `make handoff-checks-bad` | the hand-off checks of constraints and boundary register, each failing on its bad input |
| `make checks`, `make checks-bad` | the project's own checks, and each check failing on its bad input |
| `make model` | the Murphi models of the miss protocol (outside CI) |
| `make picture`, `make picture-units` | the placed picture, and the final layout coloured by unit, in `runs/` |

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
| `formal/` | the Murphi models of the miss protocol |
| `constraints/` | one SDC per mode, arranged by clock and interface |
| `flow/` | flow settings and hooks: outline, macros, pins, grid, scan, clock tree, ECO |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, pipeline, verification, review, integration notes |
| `runs/` | the run table, run records, layout pictures and report excerpts |
| `tools/` | everything that names the EDA tools |
| `tests/cases/` | inputs that the project's checks and bench cases use |
