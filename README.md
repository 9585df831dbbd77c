# Ainslie-L2

Ainslie-L2 is the tag and miss-control pipeline of one L2 slice of a
data-center GPU: it looks up crossbar requests in a 256-set, 16-way tag
array, sends hit commands to the data partition, tracks misses in a
pending-line table and grants them to memory under per-tenant quality of
service. It is one flat ASAP7 block, `ainslie_l2`, at 850 MHz, with about
50,000 instances, ten SRAM macros and an IEEE 1500 wrapper with staggered
scan in four groups.

<img src="runs/ainslie_l2_units.png" alt="final layout of ainslie_l2, cells coloured by unit" width="420">

The picture shows the final layout of run 12 with the cells coloured by unit
(`make picture-units`): tag array red, lookup and replay orange, pending-line
table blue, QoS arbiter purple, victim and targets green, ingress and egress
yellow, wrapper, MBIST and test clocks cyan, registers and AHB pink. The ten
macros are outlined: four tag macros along the north edge, two victim macros
and a column of four target macros to the east.

## Targets and results

Layout and sign-off figures come from run 12 (whole sign-off `make signoff`
on the build of commit c226f43, whose flow a clean checkout reproduces bit
for bit); bench, coverage, gate-level and mutant figures come from the
sign-off of commit 567773f. CI (`make ci` through `.ci/run`) passed on
commit da0f27e in a clean clone with an empty HOME: 7 passed, 0 failed, in 32
minutes on a shared machine. Each run is recorded in
[runs/](runs/table.rst). Every timing and power figure that passes through an
SRAM macro rests on the macros' typical-only views and is an estimate.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock, core | 850 MHz (1.176 ns) at SS 0.63 V 100 C, 5% OCV | setup +35.4 ps at SS in func and mbist; hold +11.2 ps at FF | sign-off, run 12 |
| Timing in all four modes | setup and hold met at SS, TT, FF | shift and capture: setup +402.3 ps, hold +7.8 ps at FF; func and mbist as above | sign-off, run 12 |
| Request to hit command | at most 5 core cycles | 4 | bench, run basic |
| Read hits | 1 lookup per cycle | 256 lookups in 256 cycles | bench, run workload |
| Size | about 50,000 instances, ceiling 100,000 | 50,345 synthesized cells at `MSHR_ENTRIES` = 34 | run 12 |
| Die area | at most 28,933 um2 | 28,932.6 um2: die 213.462 x 135.540 um, core 209.142 x 131.220 um | floorplan check, run 12 |
| Utilization | 56% placed, within a point | 56.0% placed | floorplan check, run 12 |
| Static IR drop | 2.4% per rail at each workload's own power | all-miss workload: VDD 1.91%, VSS 1.85% at 73.2 mW; shift workload: 0.51% at 26.7 mW (a bound, idle macros at their accessed figures) | sign-off, run 12 |
| SLVT share | at most 35% of instances | 1.9% of 60,315 cells | own check, run 12 |
| Scan groups | within 5%, chains of a group within one cell | 2,410 / 2,415 / 2,464 / 2,424 cells (1.5%); chains 602 to 616 | floorplan check, run 12 |
| Wrapper, scan, MBIST on the final netlist | all pass | 24 of 24 gate-level runs; 13 test-feature cases from the ports, 9,713 captured bits equal to the RTL's | sign-off gatesim and own check, run 12 |
| DRC, LVS | no class beyond a stock block's | both pass | sign-off, run 12 |
| Mutants | 26 of 30 overall, 14 of 20 in control | 29 of 30 overall (27 by the main bench alone), 15 of 20 in control | sign-off, commit 567773f |
| Coverage | 90% of lines and branches | 98.9% of lines, 97.9% of branches by the main bench | sign-off, commit 567773f |

## Status

The block is **not signed off**. The last whole sign-off (run 12, 3 hours 22
minutes) ended SIGNOFF FAIL. It passed lock, design, bench, coverage,
gatesim, size, equivalence, rtl, structure, crossings, placement, macros,
grid, routing, DRC, LVS, corners, parasitics, slack in every mode and corner,
power, IR drop and the goals, the die area among them. What is open stands
in [signoff/pending](signoff/pending):

* the timing audit behind sdc, clocks, constrained and exceptions ran out of
  its 180 minutes in shift mode; func, mbist and capture ended in 89 to 116
  minutes, but the items are judged over all modes and have no verdict. The
  cause and the planned constraint change are in
  [run 12](runs/12_fixed_outline_and_audit_time.rst);
* `runs/signoff.csv` has no row, because no whole run has yet ended within
  the audit's time;
* run 12 failed the slew limit at SS on one net (328 ps against 320 ps, an
  AO32x1 driving eight loads), to which the router's timer, where the ECO
  runs, gives no slew; six trial ECOs left it unchanged, and a slew pass on the
  open timer that sign-off uses is next.

Closed since run 11: the 2.3 ps setup miss into the boundary cells (now
+35.4 ps at SS, with those port paths bounded by one test period because the
boundary register holds under WS_BYPASS and WS_MBIST), the outline as a fixed
figure of the flow (die 28,932.6 um2 against 28,933), and the mutants (29 of 30
over all modules and 15 of 20 in control, from an extra bench that binds stuck
cells into the macro models; 27 of 30 by the main bench alone, which is what a
release counts).

Also closed: the full-size RTL (RTL freeze at commit ced4556; a later RTL
change needs a reason from a report, a review or a failing test, named in its
commit message), the twelve bench runs on RTL and netlists, the Murphi
models, and the project's own checks of SLVT share, scan groups and chains,
group skew, reset X and the test features on the final netlist. The hand-off
target (`make handoff`) builds every view of [doc/integration.rst](doc/integration.rst)
from the final database and the sign-off's reports; the drop reports of the
shift, mbist and capture workloads that the hand-off also calls for are not
written yet, because the sign-off configuration cannot yet give the idle
macros their 0.05 mW in the shift workload, and the bench has no capture
workload.

## Using the repository

The test command, which CI runs, is

    make ci

It runs the sign-off bench, the flow through global and detailed placement
with its checks, equivalence of the placed netlist with the RTL, the early
sign-off on the placed layout and the floorplan and scan check, and ends with
a line `N passed, N failed`. Other targets:

| Target | What it does |
|---|---|
| `make flow` | synthesis, floorplan, placement, clock tree, routing, the ECO stage and the GDS |
| `make signoff` | the whole flow to GDS with the ECO stage, the sign-off command and the project's own checks |
| `make handoff` | the hand-off views: GDS, abstract, timing views, netlist, parasitics, stand-alone constraints, pin order, scan chains, boundary register and timing reports of every mode and corner ([doc/integration.rst](doc/integration.rst)) |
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
