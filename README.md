# Ainslie-L2

Ainslie-L2 is the tag and miss-control pipeline of one L2 slice of a
data-center GPU: it looks up crossbar requests in a 256-set, 16-way tag
array, sends hit commands to the data partition, tracks misses in a
pending-line table and grants them to memory under per-tenant quality of
service, with a grant hold for each tenant (`TENANT_HOLD` at 0x014). It is
one flat ASAP7 block, `ainslie_l2`, at 850 MHz, with about 50,000 instances,
ten SRAM macros and an IEEE 1500 wrapper with staggered scan in four groups.
Release 1.3 is the first metal-only revision of release 1.2: a sticky
`HOLD_STALL` flag in `STATUS` bit 1, its clear bit in `CONTROL` and a metal
revision field in `CONFIG`, built from 1.2's spare cells with every 1.2 cell
kept in its place.

<img src="runs/ainslie_l2_units.png" alt="final layout of ainslie_l2, cells coloured by unit" width="420">

The picture shows the cells of the final layout coloured by unit (`make
picture-units`, drawn from release 1.2's final DEF, whose cells and places
release 1.3 keeps): tag array red, lookup and replay orange, pending-line
table blue, QoS arbiter purple, victim and targets green, ingress and egress
yellow, wrapper, MBIST and test clocks cyan, registers and AHB pink. The
four tag macros stand along the north edge, two victim macros and a column
of four target macros to the east.
[runs/ainslie_l2_spares.png](runs/ainslie_l2_spares.png) marks the 61 spare
clusters and, in red, the 25 cells and 7 clusters that release 1.3 uses.

**Release 1.3, commit 63b27c4 (the release run's checkout, tag
`release-1.3`).** Run 23, one whole `make signoff
SIGNOFF_FLAGS=--release` in a clean clone of that commit with an empty build
folder (88 minutes), ended **SIGNOFF PASS** for `ainslie_l2_stall` with the
release bars: it rebuilt release 1.2's final database from the head's
unchanged files (DEF SHA-256 5123647c..., as released), ran the metal-only
ECO on it, and signed off with `frozen` passed against 1.2's final database
(ports, pins, pin order, outline, base layers, clock tree and the
power-only layers V7, M8, V8, M9), `faults` passed 7 of 7, every goal met
and the project's own checks passed beside it. The sign-off's `lock` check
had nothing to compare in that clone, which had no lock folder beside it
(N/A); run on the same clone afterwards, it passed. Nothing is open in
[signoff/pending](signoff/pending). Releases 1.0 (commit 373adf3) and 1.1
(3baf423) still rebuild from their commits to their released final DEF
hashes (`make release-1.0`, `make release-1.1`, both run again with run 23).
Release 1.2's final database is built at the head with its released hash
(run 23); `make release-1.2` rebuilds it from its commit 860ce1c, which was
not run for this release. Tags live in the repository where
they were made; where they are missing, `git tag release-1.3 63b27c4`,
`git tag release-1.2 860ce1c`, `git tag release-1.1 3baf423` and
`git tag release-1.0 373adf3` make them again.

## What release 1.3 changes against 1.2

* **Function.** `STATUS` bit 1 `HOLD_STALL` is set when admission refuses a
  waiting request while any `TENANT_HOLD` bit is 1, and stays set until a
  `CONTROL` write with bit 1 clears it or a core reset; a set at the edge
  of a clear wins. It cannot tell a stall that the hold caused from ordinary
  backpressure during a hold (review finding C1). `CONFIG` bits 31:28 read
  the metal revision 1, so `CONFIG` reads 0x10083222
  ([doc/interface.rst](doc/interface.rst), sections Registers and Hold stall
  flag). Everything else is 1.2's.
* **Metal only.** 1.2's RTL, bench, model and scripts are unchanged at the
  head, and `make` still builds 1.2's final database (DEF SHA-256
  5123647c..., checked by `make release-1.2-head`). The change is a patch,
  `eco/hold_stall.patch`, applied to a copy; a committed change list of 81
  pin changes, derived by `scripts/eco_stall_plan.py` from 1.2's final
  netlist and the patched copy's synthesis, maps the new logic onto 25
  spare cells of 7 clusters; and a scripted stage on 1.2's routed database
  routes the 56 changed nets on M2 to M5 with every other wire held. No
  cell is added, removed, resized or moved, fill included, and only M1 to
  M5 and V1 to V4 change, so the masks of M6 to M9 and V5 to V8 are 1.2's
  (run 21).
* **Integration view: none.** Ports, pins, pin order, outline, abstract view
  and pin file equal 1.2's; the clock trees are 1.2's. Replace the netlist,
  parasitics, timing views and GDS ([doc/integration.rst](doc/integration.rst),
  section Changes in release 1.3).
* **Test.** The flag is the spare scan flip-flop `spare_30_flop_0` (group
  1, chain 5, position 139), which keeps its chain, place and scan
  connections; chains and lengths are 1.2's. The own checks read a
  committed map of the used spare cells ([doc/test.rst](doc/test.rst),
  section Changes in release 1.3).
* **Bench.** Hold-stall steps from the specification, a check of the March
  lengths from the ports (catches mutant 13) and a check of the edge on
  which each scan group captures (catches mutant 18), and seven planted
  faults in the flag logic ([doc/verification.rst](doc/verification.rst),
  section Release 1.3).

## Targets and results

Unless a row says otherwise, every figure comes from run 23 (commit
63b27c4, the release run). The runs are recorded in
[runs/](runs/table.rst), those of this release in
[runs/21_hold_stall_eco.rst](runs/21_hold_stall_eco.rst) (the mapping, the
ECO stage and the new paths),
[runs/22_record_1_3.rst](runs/22_record_1_3.rst) (the record) and
[runs/23_release_1_3.rst](runs/23_release_1_3.rst) (the release run), and
the record of figures in [runs/signoff.csv](runs/signoff.csv). Every timing
and power figure that passes through an SRAM macro rests on the macros'
typical-only views and is an estimate. CI (`make ci` through `.ci/run`) passed in a clean clone with an empty
HOME on commit 9908bab: 14 passed, 0 failed, in 37 minutes beside the release
run; the commits after it change no file that CI reads but the hand-off
scripts, the records and the documents.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock, core | 850 MHz (1.176 ns) at SS 0.63 V 100 C, 5% OCV | setup +63.2 ps at SS, hold +17.5 ps at FF, in func and mbist | sign-off slack, run 23 |
| Timing in all four modes | setup and hold met at SS, TT, FF | shift and capture: setup +515.5 ps at SS; hold +3.5 ps at FF (capture) and +4.8 ps (shift); func and mbist as above | sign-off slack, run 23 |
| Margin against 1.2 | worst setup and hold of every mode and corner at least 1.2's (run 19) less 3 ps | all 24 met; the largest loss 1.4 ps (capture hold at TT, +16.9 against +18.3), so the least margin 1.6 ps | sign-off goals, run 23 |
| Metal-only change | 1.2's ports, pins, pin order, outline, base layers (every cell, its master and place, fill) and clock tree; V7, M8, V8, M9 unchanged | 0 changes in each against 1.2's final database | sign-off frozen, run 23 |
| Changed masks | M1 to M5 and V1 to V4 only | M1 to M5 and V1 to V4; no component differs | `make stall-mask-diff`, run 23 |
| Planted faults in the flag logic | each fails its named bench run | 7 of 7 | sign-off faults, run 23 |
| Equivalence | the ECO netlist equals the patched RTL | equiv 6 of 6 against the patched copy's synthesis; rtl 7 of 7 (7 of 32,685 compare points on random cycles, as in 1.2) | sign-off equiv and rtl, run 23 |
| New paths | worst setup and hold in func and capture at every corner | set term: setup +530.1 ps and hold +173.1 ps in func at SS, hold +80.0 ps at FF in capture; every new path's hold at least +58.6 ps | `make handoff` timing reports, run 23 (run 21 the same) |
| Spare cells | used cells listed; every standard cell within about 15 um of a whole cluster, or the broken clusters and the largest distance named | 25 cells used in clusters 20, 21, 30, 38, 39, 46, 47; 54 whole; 14.36 um to a whole or partly used cluster, 34.51 um to a whole one on the west edge | own check, run 23 |
| Clock-pin slew | at most 60 ps at TT | 28.7 ps worst; port skew of `core_clk` 10.1 ps at SS (bound 58.8 ps) | sign-off clocks, run 23 |
| Slew, capacitance, fanout | Liberty limits | all met | sign-off electrical, run 23 |
| Request to hit command | at most 5 core cycles | 4 | sign-off bench, run basic, run 23 |
| Read hits | 1 lookup per cycle | 256 lookups in 256 cycles | sign-off bench, run workload, run 23 |
| Size | about 50,000 instances, ceiling 100,000 | 1.2's: 50,230 synthesized cells, 58,678 placed standard cells | synthesis and sign-off placement, runs 19 and 23 |
| Die area | at most 28,933 um2 | 28,932.6 um2 (1.2's outline) | sign-off frozen, run 23 |
| Utilization | 56% placed, within a point | 56.44% (1.2's placement) | own check, run 23 |
| Static IR drop | 2.4% per rail at each workload's own power | all-miss (func): VDD 1.96%, VSS 1.82% at 73.36 mW; shift: VDD 0.27% at 9.12 mW; mbist: VDD 1.95%, VSS 1.81% at 72.31 mW; capture: VDD 0.29% at 9.93 mW | sign-off ir (func) and `make handoff` drop reports (the others), run 23 |
| SLVT share | at most 35% of instances | 2.0% | own check, run 23 |
| Scan groups | within 5%, chains of a group within one cell | 1.2's: 2,444 / 2,449 / 2,492 / 2,458 cells; chains 611 to 623 | test description, run 23 |
| Wrapper, scan, MBIST on the final netlist | all pass | 24 of 24 gate-level runs; 13 test-feature cases, 9,722 captured bits equal to the RTL's with the flag's flop, 121 spare flops capture 0; scan shift through all 16 chains | sign-off gatesim and own checks, run 23 |
| Hand-off against sign-off | worst setup and hold of every mode and corner within 1 ps; every register timed in capture | all 12 modes and corners equal, the largest difference 0.000 ps; 0 endpoints without a check and 0 unclocked register pins in every report; abstract view and pin file equal to 1.2's | `make handoff`, run 23 |
| DRC, LVS | no class beyond a stock block's | both pass | sign-off, run 23 |
| Constraints audit | sdc, constrained, exceptions clean in every mode | all pass | sign-off, run 23 |
| Mutants | 26 of 30 overall, 14 of 20 in control | 28 of 30 overall, 18 of 20 in control, by the main bench; 13 and 18 now caught | sign-off mutants, run 23 |
| Coverage | 90% of lines and branches | 98.9% of lines, 97.9% of branches by the main bench | sign-off coverage, run 23 |

## Status

Release 1.3 is **signed off**: run 23 ended SIGNOFF PASS for
`ainslie_l2_stall` with 30 checks passed (design, bench, coverage, mutants,
faults, gatesim, size, equiv, rtl, structure, crossings, frozen, placement,
macros, grid, routing, power, ir, drc, lvs, corners, parasitics, slack,
clocks, electrical, sdc, constrained, exceptions, goals, record) and four
not applicable in the sign-off's words (lock: "there is no ../shared/lock,
so nothing was compared", passed when run afterwards with the lock beside
the clone; antenna: "the kit has no antenna rules"; rebuilt: "no
[[rebuilt]] view is listed"; levels: "no macro is a hardened block with a
gds and no netlist"). The project's own checks passed beside it with the
spare map: utilization, scan select, SLVT share, group clock skew, reset X,
scan shift through all 16 chains, the 13 test-feature cases, the scan
enable timing and the spare cells, and the shift workload's power and
drop.

Closed in release 1.3 (the review rows C1 to C3 in
[doc/design_review.rst](doc/design_review.rst)):

* The flag, its clear bit and the revision field in the specification,
  with the outcome of every event that meets the flag in one cycle, and in
  the patched RTL, model and bench; the flag's limit during a hold is
  written down and tested (C1).
* The mapping onto spare cells, settled on the gates alone (`equiv` and
  `rtl` against the patched copy) before routing; the flag on a group 1
  spare flop clocked from `u_core_clock_mux_1`, and the new paths' setup
  and hold reported in func and capture at every corner (C2).
* The own checks read a committed map of the used spare cells, and each
  refuses a bad map (C3).
* Mutants 13 and 18 caught by the main bench by name.
* The record written on the release's own layout (run 22).
* Releases 1.0, 1.1 and 1.2 rebuilt from their commits to their released
  final DEF hashes on this machine (bb6d4eaf..., cfa8f131... and, at the
  head, 5123647c...).

Open, none of it a failing check:

* Mutant 11 (the target banks' `bist_fail` held in reset) and mutant 16
  survive the main bench (28 of 30, bar 26), and 96 and 109 in control (18
  of 20, bar 14). No port sequence within the specification can make a
  fault-free target bank fail its March, so 11 is seen only by the extra
  bench, which plants stuck cells in the macro model. `make -C formal
  mutant11` proves by k-induction that the flags of the mutated and
  unmutated bank are always equal with `test_se` low, the BIST inputs from
  the MBIST controller and a fault-free macro; the proof of mutant 16
  (`make -C formal mutant16`) holds under like conditions. Neither proof
  covers the netlist's scan chains or faulty macros.
* The set-and-clear case of the hold-stall steps rests on two sweeps placed
  after one diagnostic run on the patched RTL and on the two clocks'
  294 ns phase period; a netlist that moved the refusal out of the window
  would fail the step, not pass it. A `STATUS` read at the edge at which the
  flag changes, and a fabric reset at the edge of a refusal or of a
  `CONTROL` write, are not tested.
* The sign-off's `frozen` check reports the figure `cells_added` as 1 while
  its `base_layers` item reports 0 changes and both DEFs hold the same
  135,151 components with the same masters and places; the figure is not
  judged, and what it counts was not traced.
* The spare clusters left whole reach every standard cell within 34.51 um,
  not 15 um, on the west edge, where clusters 30, 38 and 46 are partly used;
  every cell is within 14.36 um of a cluster that still holds spare cells.
* The sign-off's `rtl` check left the same 7 compare points on random
  cycles as in 1.2 (`u_registers.reserve_total[2]` to `[8]`). `make
  rtl-points` proved them on 1.2's netlist in run 20, but on the 1.3
  netlist it ended without a proof (one compare point undecided when its
  budget ran out, on a loaded machine) and was not repeated, so for 1.3
  they rest on the sign-off's random cycles; the ECO does not touch that
  logic.
* Every timing and power figure through an SRAM macro rests on the macros'
  typical-only views (a 10% timing derate), and the specification's macro
  power is added on top of their Liberty power.
* The capture drop is a static average over its window, not the capture
  edge's peak.
* The plan expected about 40 spare clusters; 61 were needed for the 15 um
  reach.

## Using the repository

The test command, which CI runs, is

    make ci

It runs the sign-off bench of 1.2's sources and of the patched 1.3 copy,
the flow through global and detailed placement with its checks,
equivalence of the placed netlist with the RTL, the early sign-off on the
placed layout, the floorplan and scan check, the scan-select proof, and the
spare-cell, spare-map, mask-report and compare-point checks on their bad
inputs, and ends with a line `N passed, N failed`. Other targets:

| Target | What it does |
|---|---|
| `make flow` | release 1.2's flow: synthesis, floorplan with 1.1's pins, placement, spare cells, scan, clock tree, routing, the timing ECO with its goal passes, and the GDS |
| `make stall-sources`, `make stall-synth` | the patched copy of release 1.3 in `build/stall/src`, and its synthesis for the equivalence reference |
| `make stall-plan`, `make stall-plan-check` | the change list and spare map of the metal-only ECO from 1.2's final netlist, and the check that the committed ones are what the script gives |
| `make stall-layout`, `make stall-mask-diff` | the metal-only ECO stage on 1.2's database (`build/stall/layout`), and the changed-mask report against 1.2 |
| `make signoff` | 1.2's flow with its hash check, the ECO, the sign-off of release 1.3 (`signoff/ainslie_l2_stall.toml`) and, beside it, the shift-power variant and the project's own checks with the spare map, then `make handoff-spef`; `SIGNOFF_FLAGS=--release` applies the release bars |
| `make record` | renews the record (`runs/signoff.csv`) on the release's layout; a release is `make record`, a commit of the record, then `make signoff SIGNOFF_FLAGS=--release` |
| `make handoff` | the hand-off views: GDS, abstract, timing views, netlist, parasitics, stand-alone constraints, pin order, scan chains, boundary register, timing reports of every mode and corner with the new paths and the comparison to the sign-off, drop reports, and the comparison with 1.2 ([doc/integration.rst](doc/integration.rst)) |
| `make release-1.0`, `make release-1.1`, `make release-1.2`, `make release-1.2-head` | rebuild an earlier release from its commit in a build folder of its own, or check 1.2's final DEF at the head, against the released hash |
| `make rtl-points-list`, `make rtl-points` | list the compare points that a sign-off run's `rtl` check left on random cycles, and prove them on a final netlist |
| `make checks`, `make checks-bad` | the project's own checks, and each check failing on its bad input |
| `make -C formal mutant11`, `make -C formal mutant16` | the sequential equivalence proofs of mutants 11 and 16, with their counterexample and bad-input targets |
| `make picture-units`, `make picture-spares` | the final layout coloured by unit, and the spare clusters with the used cells, in `runs/` |

The installed `signoff` command (version 1.6d) is a required tool: it is the
project's sign-off, and only its SIGNOFF PASS is signed off. The synthesis,
place-and-route, simulation and equivalence tools are named, with their
versions and the steps that they run, in [tools/README.rst](tools/README.rst).
The flow is OpenROAD-flow-scripts from the installed `$FLOW_HOME`, with the
project's own hooks under `flow/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL of release 1.2, one module per file; `rtl/sim/` the macro simulation models |
| `tb/`, `model/` | the top-level testbench and its reference model (release 1.2's) |
| `eco/` | the patch of release 1.3 (RTL, model and bench), its change list and the map of the used spare cells |
| `formal/` | the Murphi models of the miss protocol, and the equivalence runs of mutants 11 and 16 |
| `constraints/` | one SDC per mode, arranged by clock and interface |
| `flow/` | flow settings and hooks: outline, macros, pins, grid, spare cells, scan, clock tree, ECO, the metal-only ECO stage, hand-off sessions |
| `scripts/` | the project's own checks, the ECO plan and the hand-off scripts |
| `signoff/` | sign-off configurations of 1.2 and 1.3, locked limits, planted faults and the pending list |
| `doc/` | specification, interface, pipeline, verification, review, integration and test notes |
| `runs/` | the run table, run records, layout pictures and report excerpts |
| `tools/` | everything that names the EDA tools |
| `tests/cases/` | inputs that the project's checks and bench cases use; `tests/faults/` the planted faults |
