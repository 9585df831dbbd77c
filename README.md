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
the cells coloured by unit (`make picture-units`): tag array red, lookup and replay orange, pending-line
table blue, QoS arbiter purple, victim and targets green, ingress and egress
yellow, wrapper, MBIST and test clocks cyan, registers and AHB pink. The ten
macros are outlined: four tag macros along the north edge, two victim macros
and a column of four target macros to the east.

## Targets and results

Layout, sign-off, bench, coverage and mutant figures come from run 13: one
whole `make signoff SIGNOFF_FLAGS=--record` in a clean clone of commit
0b2c0f0 with an empty build folder (3 hours 11 minutes in all: flow 7 minutes, sign-off 157 minutes, then the shift-power variant and the own checks).
The drop figures of the shift, mbist and capture workloads come from
`make handoff-ir` on the same layout (final DEF SHA-256 b34b1822...) with the
bench of commit 1fee6bc. CI (`make ci` through `.ci/run`) passed on commit
364f69e in a clean clone with an empty HOME: 9 passed, 0 failed, in 23
minutes; the commits after it change only this README. Each run is recorded in [runs/](runs/table.rst), and the whole run's
figures in [runs/signoff.csv](runs/signoff.csv). Every timing and power
figure that passes through an SRAM macro rests on the macros' typical-only
views and is an estimate.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock, core | 850 MHz (1.176 ns) at SS 0.63 V 100 C, 5% OCV | setup +35.4 ps at SS in func and mbist; hold +11.2 ps at FF | sign-off, run 13 |
| Timing in all four modes | setup and hold met at SS, TT, FF | shift and capture: setup +402.3 ps, hold +7.8 ps at FF; func and mbist as above | sign-off, run 13 |
| Clock-pin slew | at most 60 ps at TT | **233.3 ps, 87 of 10,350 register clock pins over** (leaves that also drive SRAM clock pins) | sign-off clocks, run 13 |
| Port skew | registers on port paths within 30 ps of the mean | 26.1 ps | sign-off clocks, run 13 |
| Slew, capacitance, fanout | Liberty limits | all met (slew 328 ps in run 12, repaired by the ECO's slew pass) | sign-off electrical, run 13 |
| Request to hit command | at most 5 core cycles | 4 | bench, run basic |
| Read hits | 1 lookup per cycle | 256 lookups in 256 cycles | bench, run workload |
| Size | about 50,000 instances, ceiling 100,000 | 50,345 synthesized cells at `MSHR_ENTRIES` = 34 | run 13 |
| Die area | at most 28,933 um2 | 28,932.6 um2: die 213.462 x 135.540 um, core 209.142 x 131.220 um | sign-off goals, run 13 |
| Utilization | 56% placed, within a point | 55.97% placed | own check, run 13 |
| Static IR drop | 2.4% per rail at each workload's own power | all-miss (func): VDD 1.91%, VSS 1.85% at 73.2 mW; shift: 0.28% at 9.17 mW; mbist: 1.90% at 72.2 mW; capture: 0.30% at 9.99 mW | sign-off run 13; `make handoff-ir` |
| SLVT share | at most 35% of instances | 1.9% of 60,315 cells | own check, run 13 |
| Scan groups | within 5%, chains of a group within one cell | 2,410 / 2,415 / 2,464 / 2,424 cells (1.5%); chains 602 to 616 | floorplan check, run 12 |
| Wrapper, scan, MBIST on the final netlist | all pass | 24 of 24 gate-level runs; 13 test-feature cases from the ports pass, 9,713 captured bits equal to the RTL's; scan shift through all 16 chains | sign-off gatesim and own checks, run 13 |
| DRC, LVS | no class beyond a stock block's | both pass | sign-off, run 13 |
| Constraints audit | sdc, constrained, exceptions clean in every mode | all pass; the audit ended in 86 to 119 minutes | sign-off, run 13 |
| Mutants | 26 of 30 overall, 14 of 20 in control | 29 of 30 overall (27 by the main bench alone), 15 of 20 in control | sign-off, run 13 |
| Coverage | 90% of lines and branches | 98.9% of lines, 97.9% of branches by the main bench | sign-off, run 13 |

## Status

The block is **not signed off**. The last whole sign-off, run 13, ended
SIGNOFF FAIL with 27 checks passed and two failed:

* **clocks**: clock-pin slew at TT is up to 233.3 ps on 87 register clock
  pins against 60 ps. The post-tree hook hangs each SRAM clock pin on the
  nearest register leaf, and seven leaves took one to four macro clock pins.
  The fix, a clock buffer of its own for each macro at leaf depth, landed
  after the run (commit 7b9796a). On a scratch build with it, the worst
  register clock-pin slew at TT was 27.0 ps with none over 60 ps (a session
  of our own), and sign-off electrical and slack passed (setup +56.7 ps, hold
  +7.6 ps); the clocks check and the rest of a whole run have not judged that
  layout, so the item stays in [signoff/pending](signoff/pending). The other
  40 items of the check pass. From that commit on, the checkout builds this
  new layout, not run 13's.
* **record**: the run wrote its figures to `runs/signoff.csv`, but its own
  pending row was still listed. The row is now committed and the pending
  row removed, so the next whole run compares its figures with these.

Closed in run 13: the slew miss of run 12 (an ECO pass on the open timer
gives the driver a faster flavor of the same footprint), and the timing
audit's run time. The shift constraints now hold the functional D pins of
the scan flops at 0, since with SE at 1 those flops store SI, which a new own
check proves from the Liberty functions. Each timing search in shift became
about three times faster, the shift audit ended in 119 minutes instead of
running out of 180, and sdc, constrained and exceptions pass in all four
modes. Run 13 also passed lock, design, bench, coverage, mutants, gatesim,
size, equivalence, rtl, structure, crossings, placement, macros, grid,
routing, DRC, LVS, corners, parasitics, electrical, slack in every mode and
corner, power, IR drop and the goals, the die area among them.

Also closed: the full-size RTL (RTL freeze at commit ced4556; a later RTL
change needs a reason from a report, a review or a failing test, named in its
commit message), the twelve bench runs on RTL and netlists, the Murphi
models, and the project's own checks of SLVT share, scan groups and chains,
group skew, reset X, scan select and the test features on the final
netlist. The hand-off targets build every view of
[doc/integration.rst](doc/integration.rst) from the final database and the
sign-off's reports (`make handoff`), and the power and drop of every mode
with drop maps (`make handoff-ir`). Release 1.0 waits for a whole run that
ends SIGNOFF PASS.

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
| `make signoff` | the whole flow to GDS with the ECO stage, the sign-off command and the project's own checks |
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
