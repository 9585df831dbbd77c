# Ainslie-L2

Ainslie-L2 is the tag and miss-control pipeline of one L2 slice of a
data-center GPU: it looks up crossbar requests in a 256-set, 16-way tag
array, sends hit commands to the data partition, tracks misses in a
pending-line table and grants them to memory under per-tenant quality of
service, with a grant hold for each tenant (`TENANT_HOLD` at 0x014) and a
sticky `HOLD_STALL` flag. It is one flat ASAP7 block, `ainslie_l2`, at 850
MHz, with about 50,000 instances, ten SRAM macros and an IEEE 1500 wrapper
with staggered scan in four groups.

<img src="runs/ainslie_l2_units.png" alt="layout of ainslie_l2, cells coloured by unit" width="420">

The picture shows the cells of the head's layout (run 24, final DEF SHA-256
5aabea43...) coloured by unit (`make picture-units`): tag array red, lookup
and replay orange, pending-line table blue, QoS arbiter purple, victim and
targets green, ingress and egress yellow, wrapper, MBIST and test clocks
cyan, registers and AHB pink. The four tag macros stand along the north
edge, two victim macros and a column of four target macros to the east.

**State of the head: release 1.4, signed off by the whole sign-off run 26
(SIGNOFF PASS), not yet released.** The head lays out release 1.3's function again
with the flow of release 1.2, with three repairs
([runs/24_repairs_layout.rst](runs/24_repairs_layout.rst)):

* **Reset crossings.** Each half of the register handshake takes the other
  domain's reset through a two-flop synchronizer, in assertion as well as
  release, and the core half keeps its read data through a core reset.
  `make check-reset-crossing` (four-state) passes, and fails with release
  1.3's synchronizers put back.
* **Scan enable hold.** The timing ECO repairs hold from `test_se` into the
  shift phase counter with the published 0 ps input delay, the scan enable
  check judges every endpoint of `test_se` at SS and FF, and the hand-off's
  capture views time that path. Release 1.3's layout fails the check (-12.4
  ps at FF), and the head's passes (+14.0 ps).
* **Refused register settings.** A `FILL_BUCKET` or `WB_BUCKET` write with
  a rate or burst of 0, and an `MSHR_RESERVE` write that makes the reserves
  reach `MSHR_ENTRIES` while a tenant has none, get ERROR. The bench's
  settings cases (in the `ahb` run and as `+test=settings`) fail on release
  1.3's RTL (the write is OKAY and the slice stops admitting, `STATUS`
  0x08020001) and pass on the head's.

Run 26, one whole `make signoff` of this layout from commit 5a9e64b,
ended in SIGNOFF PASS, with the shift-power variant and every own check
beside it passing
([runs/26_whole_signoff_pass.rst](runs/26_whole_signoff_pass.rst)). The release run
(`make signoff SIGNOFF_FLAGS=--release` against the record that run 26
wrote) has not been made, so release 1.4 has no tag yet.

Release 1.3 (commit 63b27c4, tag `release-1.3`, the metal-only ECO on
release 1.2) remains the last released layout (run 23). Its patch, change
list, spare map, metal-stage hooks and scripts stay in the tree, outside the
head's build and CI, and run at that commit. `make release-1.3` rebuilds its
final layout there (rebuilt to its hash 3bcb2aac... in run 24). Releases 1.0
(373adf3), 1.1 (3baf423) and 1.2 (860ce1c) rebuild from their commits with
`make release-1.0`, `release-1.1` and `release-1.2`, and 1.1 was rebuilt to
its hash in run 25. Where the tags are missing, `git tag release-1.3
63b27c4` and so on make them again.

## Targets and results

Figures are from run 26, the whole sign-off (`make signoff
SIGNOFF_FLAGS=--record`, 02:19 to 09:18) of the head's layout (final DEF
5aabea43..., made by `make eco` from commit 208856e, whose RTL and flow
commit 5a9e64b keeps), with its shift-power variant and own checks beside
it. Every figure through an SRAM macro rests on the macros' typical-only
views and is an estimate. Release 1.3's figures are in
[runs/23_release_1_3.rst](runs/23_release_1_3.rst).

| Target | Limit | Measured (run 26) | Source |
|---|---|---|---|
| Clock, core | 850 MHz at SS 0.63 V 100 C, 5% OCV | setup +69.5 ps at SS, hold +16.8 ps at FF, func | sign-off slack |
| Timing in all four modes | setup and hold met at SS, TT, FF | all 96 items met; shift and capture setup +529.6 ps at SS, hold +7.0 ps at FF (capture) | sign-off slack |
| Goals | every mode's and corner's slack at least release 1.1's less 10 ps | 27 of 27 | sign-off goals |
| Integration view | release 1.1's ports, pins, pin order, outline | 4 of 4 unchanged | sign-off frozen |
| Scan enable hold | met at FF with 0 ps input delay | phase counter +14.0 ps at FF; SE pins +43.9 ps | own check |
| Reset crossings | assertion synchronized in the other domain | 84 of 84 cases; 1.3's structure 83 of 84 fail | own check |
| Crossings | every crossing a listed scheme | 18 of 18 | sign-off crossings |
| Equivalence | netlist equals the RTL | equiv 6 of 6, rtl 7 of 7 | sign-off |
| Slew, capacitance, clocks | Liberty limits, clock-pin slew 60 ps | electrical 25 of 25, clocks 44 of 44 | sign-off |
| Request to hit command | at most 5 core cycles | 4 | sign-off bench, run basic |
| Read hits | 1 lookup per cycle | 256 lookups in 256 cycles | sign-off bench, run workload |
| Static IR drop, all-miss workload | 2.4% per rail | VDD 1.93%, VSS 2.02% at 73.4 mW | sign-off ir |
| Static IR drop, shift workload | 2.4% per rail | VDD 0.51%, VSS 0.46% at 26.6 mW (macros at their accessed power) | sign-off ir, shift-power variant |
| Scan shift on the final netlist | every chain shifts in simulation | 16 of 16 chains shifted 64 pattern bits with their described lengths | own check (`check-scan-shift`) |
| Size | about 50,000 instances | 50,599 synthesized cells (the sign-off counts 50,589) | synthesis |
| Utilization | 56% placed, within a point | 56.54% | own check |
| SLVT share | at most 35% | 3.2% | own check |
| Spare cells | every cell within 15 um of a whole cluster | 63 of 63 whole, 14.26 um | own check |
| DRC, LVS | no class beyond a stock block's | both pass (the DRC deck on 62 of the die's 308 windows, as the sign-off draws them) | sign-off |
| Constraints audit | sdc, constrained, exceptions | all pass | sign-off |
| Mutants | 26 of 30, 14 of 20 in control, by the main bench | 27 of 30 and 19 of 20 (survivors 16 and 29, and 98 in control; 11 caught by the extra bench) | sign-off mutants |
| Bench, gatesim | every run passes | bench 17 of 17, gatesim 24 of 24 | sign-off |
| Coverage | 90% of lines and branches | 98.9% of lines, 98.1% of branches by the main bench | sign-off coverage |
| Planted faults | each fails the bench | 13 of 13 fail it; the clean bench passes | sign-off faults |

## Status

Signed off by run 26. Open:

* Release 1.4 is not released: the release run (`make signoff
  SIGNOFF_FLAGS=--release`) against the record that run 26 wrote, then
  the tag, are still to be made.
* Mutant 29 of the 1.4 draw (pending-line table entry 41 never holds its
  dirty victim line, so an access to that line is not held while the
  writeback waits for its grant) survives the bench, in run 26 as in run
  25. The victim walk at the end of `merges` checks the opposite change
  (the victim held after the writeback left), and no run yet accesses a
  victim line in that window. Mutant 98 is proved invisible at the QoS
  arbiter's ports (`make -C formal mutant98`), and 16 and 11 as before.
* The sign-off's `rtl` check left 8 of 32,713 compare points on 20,000
  random cycles, and `make rtl-points` was not run on them in run 26.
* The qos run's reset-burst step accepts 16 to 18 grants in 400 cycles at
  rate 1, where it counted exactly 16 at rate 0. The mutant of the 1.3
  draw that it caught (fill tokens of tenant 0 held through a core reset)
  is not in the 1.4 draw and was not run against the step.
* The reset crossing check simulates synthesis's elaboration of the RTL (an
  unknown condition handed on as gates do), not the source, and covers
  single transfers to two registers at the rated clocks.
* Carried from release 1.3: the set-and-clear case of the hold-stall steps
  depends on the clock phases, macros have typical-only views, and the
  capture drop is static.
* The `ahb` run fails in the four-state simulator ("HREADYOUT low or
  ERROR with no transfer to the slave", four times in the R10 step) and
  passes in the sign-off's Verilator bench. The cause is a race in the
  bench: the AHB master drives `ahb_hready` from variables that it
  updates with blocking assignments at the `fabric_clk` edge, and the
  slave, clocked through its clock mux cell, samples the new value at
  that edge, so it takes an address phase during another slave's wait
  state. With 1 ps of delay on `ahb_hready` the run passes in that
  simulator. The bench is not mended. The other thirteen runs pass there.
* CI (`make ci`) took 118 minutes on the last submission, against an aim
  of 20. CI runs the sign-off's bench, coverage and mutants checks, each
  of which builds the bench in the simulator, and in run 26 each such
  build spent 45 to 60 minutes compiling the bench module's one C++ file.

Closed on this layout, in run 26: timing in every mode and corner, goals,
the frozen integration view, crossings, equivalence, DRC, LVS, power and
drop, the constraints audit, bench, gatesim, coverage, mutants, the planted
faults, and the project's own checks. The hand-off of this layout is
whole: its timing sessions, views and SDC checks (run 25) and its drop
reports, slack comparison (12 modes and corners equal to the sign-off,
`test_se` hold in the capture views +15.0 ps at FF) and index (run 26).

## Using the repository

The test command, which CI runs, is

    make ci

It runs the sign-off bench (lock, design, bench, coverage, mutants), the flow
through global and detailed placement with its checks, equivalence of the
placed netlist with the RTL, the early sign-off on the placed layout, the
floorplan and scan check, the scan-select proof, the reset crossing check,
and the spare-cell and compare-point checks on their bad inputs, and ends
with a line `N passed, N failed`. Other targets:

| Target | What it does |
|---|---|
| `make flow` | synthesis, floorplan with 1.1's pins, placement, spare cells, scan, clock tree, routing, the timing ECO (its capture pass with `test_se` timed into the phase counter) with its goal passes, and the GDS |
| `make signoff` | the flow to GDS with its ECO, release 1.1's final DEF for the frozen view, every check of `signoff/ainslie_l2.toml` and, beside it, the shift-power variant and the project's own checks, then `make handoff-spef`; `SIGNOFF_FLAGS=--release` applies the release bars, `--record` writes the record, `SIGNOFF_JOBS` (8) sets its jobs |
| `make record` | renews the record (`runs/signoff.csv`) on the layout |
| `make handoff` | the hand-off views: GDS, abstract, timing views, netlist, parasitics, stand-alone constraints, pin order, scan chains, boundary register, timing reports of every mode and corner with the paths of `test_se` in capture and the comparison to the sign-off, and drop reports ([doc/integration.rst](doc/integration.rst)) |
| `make release-1.0`, `make release-1.1`, `make release-1.2`, `make release-1.3` | rebuild an earlier release from its commit in a build folder of its own, against the released hash |
| `make rtl-points-list`, `make rtl-points` | list the compare points that a sign-off run's `rtl` check left on random cycles, and prove them on a final netlist |
| `make checks`, `make checks-bad` | the project's own checks (the reset crossing and scan enable checks among them), and each check failing on its bad input |
| `make -C formal mutant11`, `mutant16`, `mutant98` | the sequential equivalence proofs of mutants 11, 16 and 98, with their counterexample and bad-input targets |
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
| `rtl/` | the RTL, one module per file; `rtl/sim/` the macro simulation models |
| `tb/`, `model/` | the top-level testbench, the reset crossing bench and the reference model |
| `eco/` | release 1.3's patch (now in the RTL), change list and spare map, which run at commit 63b27c4 |
| `formal/` | the Murphi models of the miss protocol, and the equivalence runs of mutants 11, 16 and 98 |
| `constraints/` | one SDC per mode, arranged by clock and interface |
| `flow/` | flow settings and hooks: outline, macros, pins, grid, spare cells, scan, clock tree, ECO, the metal-only ECO stage, hand-off sessions |
| `scripts/` | the project's own checks, the ECO plan and the hand-off scripts |
| `signoff/` | the sign-off configuration (and 1.3's, run at 63b27c4), locked limits, planted faults and the pending list |
| `doc/` | specification, interface, pipeline, verification, review, integration and test notes |
| `runs/` | the run table, run records, layout pictures and report excerpts |
| `tools/` | everything that names the EDA tools |
| `tests/cases/` | inputs that the project's checks and bench cases use; `tests/faults/` the planted faults |
