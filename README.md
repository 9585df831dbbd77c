# Ainslie-L2

Ainslie-L2 is the tag and miss-control pipeline of one L2 slice of a
data-center GPU: it looks up crossbar requests in a 256-set, 16-way tag
array, sends hit commands to the data partition, tracks misses in a
pending-line table and grants them to memory under per-tenant quality of
service. It is one flat ASAP7 block, `ainslie_l2`, at 850 MHz, with about
50,000 instances, ten SRAM macros and an IEEE 1500 wrapper with staggered
scan in four groups. Release 1.1 adds a grant hold for each tenant
(`TENANT_HOLD` at 0x014), made as a functional ECO on the routed 1.0 layout.

<img src="runs/ainslie_l2_units.png" alt="final layout of ainslie_l2, cells coloured by unit" width="420">

The picture shows the final layout of release 1.1 (the tenant-hold ECO, DEF
SHA-256 cfa8f131..., written by runs 16 and 17 alike) with the cells
coloured by unit (`make picture-units`): tag array red, lookup and replay
orange, pending-line table blue, QoS arbiter purple, victim and targets
green, ingress and egress yellow, wrapper, MBIST and test clocks cyan,
registers and AHB pink. The ten macros are outlined: four tag macros along
the north edge, two victim macros and a column of four target macros to the
east.

**Release 1.1, commit 3baf423 (the release run's checkout, tag
`release-1.1`).** Run 17, one whole `make signoff SIGNOFF_FLAGS=--release`
in a clean clone of that commit with an empty build folder, ended **SIGNOFF
PASS** for `ainslie_l2_hold`, the release 1.1 configuration, with the
release bars: `frozen` passed against the 1.0 database, every goal was met,
and the project's own checks passed beside it. Nothing is open in
[signoff/pending](signoff/pending). Release 1.0 (commit 373adf3, tag
`release-1.0`, run 14) stays buildable: `make flow` at that commit still
writes its final DEF (run 17). Tags live in the repository where they were
made; where they are missing, `git tag release-1.1 3baf423` and
`git tag release-1.0 373adf3` make them again.

## What release 1.1 changes

* **Register.** `TENANT_HOLD` (0x014, RW, bits 7:0, one per tenant, cleared
  by either reset). While bit t is 1 the QoS arbiter grants none of tenant
  t's queued misses; other tenants' grants go on, and after the clear the
  held misses go out in queue order. 0x014 was unmapped in 1.0; 0x018 to
  0x0FC stay unmapped. Other tenants can stall for the length of a hold
  ([doc/interface.rst](doc/interface.rst), section Registers).
* **RTL and bench.** One patch, [eco/tenant_hold.patch](eco/tenant_hold.patch),
  which `make hold-sources` applies to a copy of the frozen 1.0 RTL, bench and
  reference model; the 1.0 files are unchanged, and `make flow` still writes
  the 1.0 database (DEF SHA-256 bb6d4eaf..., rebuilt in runs 16 and 17).
* **Layout.** A scripted ECO stage on the routed 1.0 database
  (`make hold-eco`, `flow/eco_hold.tcl`): 94 cells added in free sites (8
  scan flip-flops, the decode, read-mux and AHB bits, eight eligibility
  gates and 6 hold buffers), no 1.0 cell moved, 186 nets with new wires. The
  ports, pins, pin order, outline, macros and power grid are 1.0's, and the
  sign-off checks them against the 1.0 database (`frozen`).
* **Test.** The eight hold bits sit two in each chain of scan group 1
  (chains 4 to 7: 606, 606, 606 and 605 cells); 9,721 scan cells in all
  ([doc/test.rst](doc/test.rst), section Changes in release 1.1).
* **Two 1.0 findings closed.** Mutant 16 is shown by a sequential
  equivalence run to reach no port under the stated conditions, and the
  path from `test_se` to the scan enable pins is now timed at SS by an own
  check ([doc/verification.rst](doc/verification.rst)).

## Targets and results

Unless a row says otherwise, every figure comes from run 17 (commit 3baf423,
1 hour 2 minutes in all: the 1.0 flow to GDS 4 minutes, the tenant-hold ECO
stage 5, then the sign-off with the shift-power variant and the own checks
beside it). Run 16, on the same layout (the final DEFs of runs 16 and 17 are
bit for bit the same), renewed the record and made the hand-off views, whose
pins and pin order equal 1.0's. CI (`make ci` through `.ci/run`) passed on
commit 3baf423 in a clean clone with an empty HOME: 10 passed, 0 failed, in
22 minutes beside run 17, and again on commit d26d8a9, alone: 10 passed, 0
failed, in 24 minutes; the commits after 3baf423 change only the README, the
run records and the docs. Rows marked 1.0 are release 1.0's figures (run 14) where the ECO
does not move them. Each run is recorded in [runs/](runs/table.rst), these
two in [runs/16_tenant_hold_eco.rst](runs/16_tenant_hold_eco.rst) and
[runs/17_release_1_1.rst](runs/17_release_1_1.rst), and the record of figures
in [runs/signoff.csv](runs/signoff.csv). Every timing and power figure that
passes through an SRAM macro rests on the macros' typical-only views and is
an estimate.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock, core | 850 MHz (1.176 ns) at SS 0.63 V 100 C, 5% OCV | setup +56.8 ps at SS, hold +18.7 ps at FF, in func and mbist | sign-off slack, run 17 |
| Timing in all four modes | setup and hold met at SS, TT, FF | shift and capture: setup +509.3 ps at SS, hold +7.5 ps at FF (capture) and +9.2 ps (shift); func and mbist as above | sign-off slack, run 17 |
| ECO: timing against 1.0 | worst setup and hold of every mode and corner at most 10 ps below 1.0's | all 24 within; the largest loss 1.6 ps (capture hold at SS, 28.0 to 26.4 ps) | sign-off goals, run 17 |
| ECO: cells | at most 150 added, no 1.0 cell moved | 94 added, 0 moved, removed or resized | sign-off frozen and goals, run 17 |
| ECO: what integration placed | ports, pins, pin order, outline and placement of 1.0 unchanged | 0 changes in each | sign-off frozen, run 17; pin order file equal, run 16 |
| ECO: arbiter loop | slack reported at SS before and after | worst into the 489 arbiter registers 47.5 ps before, 46.9 ps after; through the tenant terms 118.5 to 80.7 ps | ECO stage report (its own extraction), run 16 |
| Clock-pin slew | at most 60 ps at TT | 27.0 ps worst, 0 of 10,358 register clock pins over | sign-off clocks, run 17 |
| Port skew | port registers within 5% of the period of the mean arrival of their clock | 14.1 ps for core_clk (bound 58.8 ps); worst 28.2 ps, test_clk in capture (bound 200 ps) | sign-off clocks, run 17 |
| Slew, capacitance, fanout | Liberty limits | all met | sign-off electrical, run 17 |
| Request to hit command | at most 5 core cycles | 4 | bench, run basic (run 17) |
| Read hits | 1 lookup per cycle | 256 lookups in 256 cycles | bench, run workload (run 17) |
| Size | about 50,000 instances, ceiling 100,000 | 1.0 synthesis 50,335 cells at `MSHR_ENTRIES` = 34, plus the ECO's 94; 58,469 placed standard cells | 1.0 synthesis (run 14); sign-off placement, run 17 |
| Die area | at most 28,933 um2 | 28,932.6 um2: die 213.462 x 135.540 um, core 209.142 x 131.220 um (1.0's outline) | sign-off goals, run 17 |
| Utilization | 56% placed, within a point; the ECO at most 0.1 point | 55.97% placed (1.0); the ECO +0.036 points, 57.38% to 57.41% | own checks, run 17 |
| Static IR drop | 2.4% per rail at each workload's own power | all-miss (func): VDD 1.94%, VSS 1.83% at 73.2 mW; shift: 0.28% at 9.10 mW; mbist: 1.93% at 72.2 mW; capture: 0.29% at 9.93 mW | sign-off ir, run 17 (func); `make handoff` drop reports, run 16 (the others) |
| SLVT share | at most 35% of instances | 3.0% of 58,469 standard cells | own check, run 17 |
| Scan groups | within 5%, chains of a group within one cell | 2,410 / 2,423 / 2,464 / 2,424 cells (the largest 1.4% over the mean); chains 602 to 616, group 1 606, 606, 606, 605 | test description of the final netlist, run 16 |
| Group clock skew | group tree means within 30 ps | 10.9 ps (core_clk), 11.5 ps (test_clk in capture) | own check, run 17 |
| Wrapper, scan, MBIST on the final netlist | all pass | 24 of 24 gate-level runs; 13 test-feature cases from the ports pass, 9,721 captured bits equal to the patched RTL's; scan shift through all 16 chains | sign-off gatesim and own checks, run 17 |
| Scan enable timing | `test_se` to every SE pin at SS within the tester's window | 9,721 pins: setup +1,238.3 ps (rise, first shift edge), +1,383.8 ps (fall, capture edge), hold +59.2 ps | own check, run 17 |
| DRC, LVS | no class beyond a stock block's | both pass | sign-off, run 17 |
| Constraints audit | sdc, constrained, exceptions clean in every mode | all pass | sign-off, run 17 |
| Mutants | 26 of 30 overall, 14 of 20 in control | 27 of 30 overall, 18 of 20 in control, by the main bench (a release counts no other bench) | sign-off mutants on the patched RTL, run 17 |
| Coverage | 90% of lines and branches | 98.9% of lines, 97.9% of branches by the main bench | sign-off coverage, run 17 |

## Status

Release 1.1 is **signed off**: run 17 ended SIGNOFF PASS for
`ainslie_l2_hold` with 30 checks passed (lock, design, bench, coverage,
mutants, gatesim, size, equiv, rtl, structure, crossings, frozen,
placement, macros, grid, routing, power, ir, drc, lvs, corners, parasitics,
slack, clocks, electrical, sdc, constrained, exceptions, goals, record) and
four not applicable in the sign-off's words (antenna: "the kit has no
antenna rules"; rebuilt: "no [[rebuilt]] view is listed"; levels: "no macro
is a hardened block with a gds and no netlist"; faults: "no [[fault]] is
listed for this run"). The project's own checks passed beside it:
utilization of the placed design and of the ECO, scan select, SLVT share,
group clock skew, reset X, scan shift through all 16 chains, the 13
test-feature cases on the final netlist and the scan enable timing, and the
shift workload's power and drop with the macros at their accessed figures
(26.6 mW, 0.51%, a bound).

Closed in release 1.1:

* The tenant grant hold, from the specification
  ([doc/interface.rst](doc/interface.rst)) and its review rows E1 to E5
  ([doc/design_review.rst](doc/design_review.rst)) through the patch, the
  bench runs written from the specification, the ECO stage and its
  sign-off.
* Mutant 16 of the 1.0 review: `make -C formal mutant16` proves, by
  k-induction with SymbiYosys, that the mutated `l2_targets` with its macro
  models equals the original at every port while `test_se` is low, the BIST
  inputs come from the MBIST controller and no target is read under BIST
  (run 16; 21 s). Outside those conditions it prints port differences
  (`mutant16-counterexamples`), so the mutant still survives the bench and
  stays listed.
* The scan enable, held by case analysis in shift and capture, is now timed
  by an own check (`make check-scan-enable`, and `check-scan-enable-bad`,
  which it refuses) against the tester's window; margins in the table.

Open, none of it a failing check; each is written down here and in the run
records:

* Mutants 11, 13 and 16 survive the main bench on the patched RTL (27 of 30,
  bar 26), and 96 and 109 in control (18 of 20, bar 14); the extra bench,
  which a release does not count, catches 11 and 13. None of the 30 + 20
  drawn mutants lies in the new hold logic, and no other draw was run, so
  the mutant figures say nothing of how well the bench checks that logic.
* The proof of mutant 16 holds only under the three conditions above; it is
  not a proof for every input.
* The equivalence of the final netlist with the RTL rests on 20,000 random
  cycles at 12 of 32,625 compare points (`u_core.u_victim.at_quota_q` and 9
  more), as the sign-off notes, as in 1.0.
* Every timing and power figure through an SRAM macro rests on the macros'
  typical-only views (a 10% timing derate), and the macro power of the
  specification is added on top of their Liberty power, so the macro share
  of the all-miss power is about three times the plan's.
* The capture drop is a static average over its 68 ns window, not the
  capture edge's peak.
* The ECO's patch was found by the project's own simulation of the 1.0 and
  patched netlists on random patterns in ten scenarios; the sign-off's
  `equiv` and `rtl` checks of the ECO netlist against the patched RTL, not
  that search, are what establish the function.
* The hand-off's own timing sessions read the ECO stage's SPEF and give
  +49.1 ps of setup in func at SS against the sign-off's +56.8 ps; the
  difference was not traced (run 16).
* The release run's figures were not made by the run itself with
  `--record`, which the sign-off refuses at a release; the record came from
  `make record` on the same layout in run 16.

## Using the repository

The test command, which CI runs, is

    make ci

It runs the sign-off bench, the flow through global and detailed placement
with its checks, equivalence of the placed netlist with the RTL, the early
sign-off on the placed layout, the floorplan and scan check and the scan-select proof, and ends with
a line `N passed, N failed`. Other targets:

| Target | What it does |
|---|---|
| `make flow` | the 1.0 database: synthesis, floorplan, placement, clock tree, routing, the ECO stage and the GDS |
| `make hold-sources`, `make hold-synth`, `make hold-eco` | release 1.1: the patched copy of RTL, bench and model in `build/hold/src`, its synthesis (for equivalence and simulation), and the tenant-hold ECO on the routed 1.0 database into `build/hold/layout` |
| `make signoff` | the 1.0 flow, the tenant-hold ECO stage, the sign-off of release 1.1 (`signoff/ainslie_l2_hold.toml`) and, beside it, the shift-power variant and the project's own checks; `SIGNOFF_FLAGS=--release` applies the release bars, `SIGNOFF_FLAGS=--record` writes the record |
| `make record` | renews the record (`runs/signoff.csv`) on the current layout with the checks whose figures a layout change moves; a release is `make record`, a commit of the record, then `make signoff SIGNOFF_FLAGS=--release` |
| `make handoff` | the hand-off views: GDS, abstract, timing views, netlist, parasitics, stand-alone constraints, pin order, scan chains, boundary register, timing reports of every mode and corner, and the drop reports of `make handoff-ir` ([doc/integration.rst](doc/integration.rst)) |
| `make handoff-ir` | power, worst drop per rail and drop maps of the func, shift, mbist and capture workloads, alone into `build/handoff/ir` |
| `make handoff-checks-bad` | the hand-off checks of constraints and boundary register, each failing on its bad input |
| `make checks`, `make checks-bad` | the project's own checks, and each check failing on its bad input |
| `make model` | the Murphi models of the miss protocol (outside CI) |
| `make -C formal mutant16` | the sequential equivalence of mutant 16 with the original `l2_targets` (with `mutant16-bad`, `mutant16-counterexamples` and `mutant16-reach`) |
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
| `formal/` | the Murphi models of the miss protocol, and the equivalence run of mutant 16 |
| `eco/` | the tenant-hold patch of release 1.1 (RTL, bench and reference model) |
| `constraints/` | one SDC per mode, arranged by clock and interface |
| `flow/` | flow settings and hooks: outline, macros, pins, grid, scan, clock tree, ECO |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, pipeline, verification, review, integration notes |
| `runs/` | the run table, run records, layout pictures and report excerpts |
| `tools/` | everything that names the EDA tools |
| `tests/cases/` | inputs that the project's checks and bench cases use |
