17: release 1.1, the release run of the tenant-hold ECO from a clean checkout
=============================================================================

Run 16 built the tenant-hold ECO, renewed the record of ``ainslie_l2_hold`` on its layout and made
the hand-off. This run is the release run of 1.1: one whole ``make signoff SIGNOFF_FLAGS=--release``
in a clean clone of commit 3baf423 (the commit of run 16's record), with its build folder pointed at
an empty folder, alone on a 15-core machine but for a CI run and a rebuild of release 1.0 in its
first half hour. It ran from 01:08:50 to 02:10:58 (1 hour 2 minutes).

Build
-----

The 1.0 flow took 3 minutes 31 seconds, the tenant-hold ECO stage (plan, edit, the 1.0 passes, GDS)
4 minutes 38 seconds, and the patched copy's synthesis and the bump file followed. Both databases
are bit for bit those of run 16::

  1.0 final DEF   7_eco.def  sha256 bb6d4eafa5e9ae49aa7bbf4528b0fddc447ed890fa1812c5c408a6393f0240af
  1.0 netlist     7_eco.v    sha256 5e8d10bb5205259eb51924d7aa112f396fe690799cac2ed507fccd343494e679
  1.1 final DEF   hold.def   sha256 cfa8f13181699187e2c15dd83859d53c55599f7ef45fd379caea9b75f0b99fc3

Sign-off
--------

Excerpt of the run's output (``signoff run signoff/ainslie_l2_hold.toml --release``, times in
seconds from the sign-off's start)::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  frozen       5 of 5 items passed, 183 s
  PASS  lvs          7 of 7 items passed, 247 s
  PASS  equiv        6 of 6 items passed, 372 s
  PASS  slack        96 of 96 items passed, 377 s
  PASS  crossings    18 of 18 items passed, 400 s
  PASS  bench        17 of 17 items passed, 1248 s
  PASS  coverage     3 of 3 items passed, 1257 s
  PASS  rtl          7 of 7 items passed, 1277 s
  PASS  drc          3 of 3 items passed, 1285 s
  PASS  power        5 of 5 items passed, 1399 s
  PASS  ir           2 of 2 items passed, 1474 s
  PASS  mutants      2 of 2 items passed, 1497 s
  PASS  gatesim      24 of 24 items passed, 1553 s
  PASS  clocks       44 of 44 items passed, 3224 s
  PASS  constrained  33 of 33 items passed, 3225 s
  PASS  exceptions   3 of 3 items passed, 3225 s
  PASS  sdc          40 of 40 items passed, 3225 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        29 of 29 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       32 of 32 items passed, 0 s
  SIGNOFF PASS ainslie_l2_hold: 30 passed; not applicable: antenna, rebuilt, levels, faults

The 30 checks that passed: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl,
structure, crossings, frozen, placement, macros, grid, routing, power, ir, drc, lvs, corners,
parasitics, slack, clocks, electrical, sdc, constrained, exceptions, goals and record. Not
applicable, in the sign-off's words: antenna ("the kit has no antenna rules"), rebuilt ("no
[[rebuilt]] view is listed"), levels and faults as above. ``signoff/pending`` is empty.

``frozen`` compared the ECO layout with the 1.0 final database::

  ports : 0 changes
  pins : 0 changes
  pin_order : 0 changes
  outline : 0 changes
  placement : 0 changes

The goals (the ECO's own targets and the locked ones), all 29 passed: 94 cells added (at most 150),
0 moved, 0 removed, 0 resized, 186 nets with new wires, and the worst slack of every mode and
corner:

=======  =================================  =================================
Mode     Setup SS / TT / FF (ps)            Hold SS / TT / FF (ps)
=======  =================================  =================================
func     +56.8 / +196.6 / +258.3            +50.3 / +32.4 / +18.7
shift    +509.3 / +565.8 / +596.5           +34.0 / +18.9 / +9.2
capture  +509.3 / +565.8 / +596.5           +26.4 / +14.8 / +7.5
mbist    +56.8 / +196.6 / +258.3            +50.3 / +32.4 / +18.7
=======  =================================  =================================

Against release 1.0 (run 15) the largest change is 1.6 ps less hold in capture at SS (28.0 to
26.4 ps); the goal allows 10 ps.

Other figures of the run:

* equiv: 10,362 of 10,362 registers' next states and 153 of 153 outputs proved equal to the patched
  synthesis, with ``test_se`` and ``test_mode`` at 0.
* rtl: 10,340 of 10,352 registers proved, 0 differences in 64 random runs of 20,000 cycles; as in
  1.0, 12 of 32,625 compare points (``u_core.u_victim.at_quota_q`` and 9 more) rest on the random
  cycles, not on a proof.
* lvs: 0 of 59,776 nets open, 0 shorts, 336 port labels; drc: the deck's 258 rules on 62 of 308
  windows, with the 16 rules that stock blocks break too not judged (as in 1.0).
* clocks: worst register clock-pin slew at TT 27.0 ps, 0 of 10,358 pins over 60 ps; port skew
  14.1 ps for ``core_clk`` (bound 58.8 ps), worst 28.2 ps for ``test_clk`` in capture (bound
  200 ps).
* power and ir, all-miss workload: 73.219 mW, VDD 1.94% (13.6 mV), VSS 1.83% (12.8 mV).
* coverage by the main bench: 98.9% of lines (1,401 of 1,417), 97.9% of branches (514 of 525).
* mutants at the release bars (main bench alone): 27 of 30 overall, 18 of 20 in control.
  Survivors: 11, 13 and 16; 96 and 109 in control.
* The audit (clocks, sdc, constrained, exceptions) of each mode ended, counted from the sign-off's
  start at about 01:17, in capture at 01:52, func 02:00, mbist 02:01 and shift 02:10 (by its log
  files' times).

Beside the sign-off
-------------------

The shift-power variant (``ainslie_l2_hold-shift``, macros at their accessed figures): 26.6 mW,
VDD 0.51% (3.57 mV), VSS 0.46%, PARTIAL as it should be (power and ir passed, nothing else run).
The project's own checks on the ECO layout::

  PASS utilization: 55.97% of the core against 56% +- 1.0 points
  PASS utilization: +0.036 points from the ECO's start (57.38% to 57.41%) against at most 0.1 points
  PASS scan_select: 48 scan cells store SI and not D with SE = 1, and D and not SI with SE = 0
  PASS slvt_share: 1756 of 58469 standard cells are SLVT, 3.0% against at most 35%
  PASS clock_skew: core_clk in func: group tree means within 10.9 ps, limit 30 ps
  PASS clock_skew: test_clk in capture: group tree means within 11.5 ps, limit 30 ps
  PASS xcheck: hold.v
  PASS scan_shift: 16 chains shifted 64 pattern bits with the described lengths
  PASS wp_intest_capture: 9721 captured bits equal the RTL's capture from the same register state, 1035 of them changed at the capture edge
  PASS test_netlist: 13 cases on hold.v
  PASS scan_enable: first shift edge of each group after test_se rises: worst slack 1238.3 ps ... 9721 pins
  PASS scan_enable: capture edge after test_se falls: worst slack 1383.8 ps ... 9721 pins
  PASS scan_enable: hold at the edge before each change: worst slack 59.2 ps ... 9721 pins

Scan groups of the final netlist, from the hand-off's test description (run 16, same netlist):
2,410 / 2,423 / 2,464 / 2,424 cells, the largest 1.4% over the mean of 2,430; chains 602 to 616,
those of group 1 606, 606, 606 and 605.

Release 1.0 rebuilt
-------------------

In the first half hour, ``make flow`` in another clean clone checked out at release 1.0 (commit
373adf3), with an empty build folder, wrote the 1.0 final DEF and netlist with the hashes above in
4 minutes 34 seconds: release 1.0 stays buildable from its commit.

CI
--

``.ci/run`` on commit 3baf423 in a clean clone with an empty HOME, beside this run: 10 passed,
0 failed, in 22 minutes 28 seconds (the lock, design and bench of both configurations among them).
After the README and the run records of this run, on commit d26d8a9, alone on the machine: 10
passed, 0 failed, in 23 minutes 41 seconds.

What this run decides
---------------------

Release 1.1 is signed off: SIGNOFF PASS for ``ainslie_l2_hold`` with the release bars, ``frozen``
passed on the 1.0 database, every goal met, the own checks passed, and nothing pending. The
README's table takes its figures from this run.
