# Ainslie-L2

Ainslie-L2 is the tag and miss-control pipeline of one L2 slice of a
data-center GPU: it looks up crossbar requests in a 256-set, 16-way tag
array, sends hit commands to the data partition, tracks misses in a
pending-line table and grants them to memory under per-tenant quality of
service. It is one flat ASAP7 block, `ainslie_l2`, at 850 MHz, with about
50,000 instances, ten SRAM macros and an IEEE 1500 wrapper with staggered
scan in four groups.

<img src="runs/ainslie_l2_routed.png" alt="routed layout of ainslie_l2" width="420">

## Targets and results

Layout figures come from run 11, built from the RTL of commit ced4556 and
the flow of commit e11067e before its 3 ps ECO setup margin; bench, coverage
and mutant figures come from CI on commit bd7d985. Each run is recorded in
[runs/](runs/table.rst). Every timing and power figure that
passes through an SRAM macro rests on the macros' typical-only views and is
an estimate.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock, core | 850 MHz (1.176 ns) at SS 0.63 V 100 C, 5% OCV | setup -2.3 ps at SS in func and mbist (3 port paths); hold +19.1 ps at FF | sign-off, run 11 |
| Timing in all four modes | setup and hold met at SS, TT, FF | shift and capture: setup +489 ps, hold +3.9 ps; func and mbist as above | sign-off, run 11 |
| Request to hit command | at most 5 core cycles | 4 | bench, run basic |
| Read hits | 1 lookup per cycle | 256 lookups in 256 cycles | bench, run workload |
| Size | about 50,000 instances, ceiling 100,000 | 50,681 synthesized cells at `MSHR_ENTRIES` = 34 | run 11 |
| Outline | about 1.6:1 at 56% | 209.14 x 131.22 um core, 1.594:1, 55.8% placed, 57.3% final | run 11 |
| SLVT share | at most 35% of instances | 7.8% of 58,564 cells | own check, run 11 |
| Static IR drop | 2.4% per rail at each workload's own power | all-miss workload: VDD 2.12%, VSS 1.84% at 73.2 mW; shift workload: 0.52% at 26.7 mW | sign-off, run 11 |
| Scan groups | within 5%, chains of a group within one cell | 2,410 / 2,415 / 2,464 / 2,424 cells (1.5%); chains 602 to 616 | run 07, floorplan check |
| Wrapper, scan, MBIST on the final netlist | all pass | all twelve bench runs pass on the final netlist from four starts; scan shift passes through all 16 chains | sign-off gatesim and own check, run 11 |
| DRC, LVS | no class beyond a stock block's | both pass | sign-off, run 11 |
| Mutants | 26 of 30 overall, 14 of 20 in control | 25 of 30 overall, control passes | sign-off, CI |
| Coverage | 90% of lines and branches | passes | sign-off, CI |


## Status

The block is **not signed off**. The last whole sign-off (run 11) passed
every check of function, logic, layout and the decks that it reached but
slack and crossings; crossings passes since the wrapper's direct clears by
`test_rst_n` got their own entry (18 of 18, a partial run on the same
layout). What is open
stands in [signoff/pending](signoff/pending):

* setup misses by 2.3 ps at SS in func and mbist, on three port paths into
  the boundary cells of `xbar_req_data`; an ECO margin of 3 ps, now in
  `flow/eco.tcl`, gave +3.9 ps in a scratch build that was not signed off;
* the mutants catch 25 of 30 over all modules against 26 (control logic
  passes);
* the timing audit's sdc, clocks, constrained and exceptions items and
  `runs/signoff.csv` are not yet judged on the final layout (the early
  sign-off in CI passes sdc, constrained and exceptions on the placed
  layout).

Closed: the full-size RTL (RTL freeze at commit ced4556; a later RTL change
needs a reason from a report, a review or a failing test, named in its
commit message), the twelve bench runs on RTL and netlists, coverage, the
Murphi models, equivalence, structure, placement, grid, routing, electrical
limits, power and the drop of both workloads, DRC and LVS, and the project's own
checks of SLVT share, scan groups and chains, group skew and reset X. The
placed utilization is 55.8%; the final layout reads 57.3% after clock tree
and repair.

## Using the repository

The test command, which CI runs, is

    make ci

It runs the sign-off bench, the flow through global and detailed placement
with its checks, equivalence of the placed netlist with the RTL, the early
sign-off on the placed layout and the floorplan and scan check, and ends with
a line `N passed, N failed`. Other targets:

| Target | What it does |
|---|---|
| `make flow` | synthesis, outline, floorplan and placement |
| `make signoff` | the whole flow to GDS with the ECO stage, the sign-off command and the project's own checks |
| `make handoff` | the hand-off views: GDS, abstract, timing views, netlist, parasitics, stand-alone constraints, pin order, scan chains, boundary register and timing reports of every mode and corner ([doc/integration.rst](doc/integration.rst)) |
| `make handoff-checks-bad` | the hand-off checks of constraints and boundary register, each failing on its bad input |
| `make checks`, `make checks-bad` | the project's own checks, and each check failing on its bad input |
| `make model` | the Murphi models of the miss protocol (outside CI) |
| `make picture` | the layout picture in `runs/` |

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
