16: the tenant-hold ECO on the routed 1.0 database, its record and its hand-off
===============================================================================

Release 1.1 adds ``TENANT_HOLD`` (0x014), a grant hold for each tenant, as a functional ECO on the
signed-off 1.0 layout. This run builds the ECO stage, checks it, renews the record of the 1.1
configuration (``ainslie_l2_hold``) and makes the hand-off views from its database. The release run
of 1.1, from a clean checkout, is run 17.

The 1.0 database
----------------

The ECO stage was first built on a copy of run 15's build folder, a clean-clone build of release
1.0; on this run's commits, whose 1.0 RTL, bench, constraints and flow scripts are unchanged, ``make
eco`` found the content of every 1.0 stage's inputs unchanged and redid nothing. The record and the
hand-off below were then made on a new machine with an empty build folder, where ``make record``
rebuilt the 1.0 flow and the ECO stage from the committed files (flow and ECO in 13 minutes). Both
builds wrote the same files::

  1.0 final DEF   7_eco.def  sha256 bb6d4eafa5e9ae49aa7bbf4528b0fddc447ed890fa1812c5c408a6393f0240af
  1.1 final DEF   hold.def   sha256 cfa8f13181699187e2c15dd83859d53c55599f7ef45fd379caea9b75f0b99fc3
  1.1 netlist     hold.v     sha256 34eb836aedf325fd237dc7f120595f446aa64af6edae9826ab292ac2c31b81f0

The first of these is release 1.0's final DEF, so ``make flow`` still writes the 1.0 database.

The patch and the reference
---------------------------

``eco/tenant_hold.patch`` changes ``l2_registers``, ``l2_qos_arbiter`` and ``l2_ahb`` (with the two
port connections in ``l2_core`` and ``ainslie_l2``), the bench and the reference model. ``make
hold-sources`` applies it to a copy in ``build/hold/src``, and ``make hold-synth`` synthesizes the
copy for equivalence and simulation only: 50,165 cells, 10,358 registers (eight more than 1.0).

The ECO stage
-------------

No tool computes a functional patch, so ``scripts/eco_hold_plan.py`` finds it. It simulates the 1.0
netlist and the synthesized patched copy side by side, bit-parallel on 2,048 random patterns in each
of ten scenarios (fully random, and with the register word, the AHB address and size and the
wrapper's instruction forced to the decodes that the change touches), and compares the next state of
every register and the value at every macro pin and output port. 334 registers differed: the
arbiter's grant loop, the register file's read data, error and commit, and the AHB slave's state and
response. For each group it searches the logic behind those registers for the single net that,
gated by the new signal, gives the patched function, and keeps the first that matches in every
scenario:

============================  =========================================================  =====
What                          Net found, gate added                                       Cells
============================  =========================================================  =====
eligibility of tenant t       a queue term of the depth flops, ORed with hold bit t       8
register file                 two access-error nets ORed with "global word 5"; hold bit  36
                              write, reset, read mux of global_read[7:0]
AHB slave                     one decode-error net ANDed with "not 0x014, size 2";       28
                              own input-cell muxes for the four address and size bits
                              that synthesis had merged into the decode
hold bits                     SDFHx1 scan flip-flops and their Q inverters                16
============================  =========================================================  =====

With the 88 cells in place the two netlists agree on every register and sink in every scenario (the
16 scan outputs aside). ``flow/eco_hold.tcl`` then makes the cells on the routed database, each at
the middle of the cells that it connects to, legalizes them with every 1.0 cell locked, drops the
wires of the 167 touched nets and routes them again (0 violations), and fills the rows. The 1.0
ECO's passes follow unchanged: capture added 6 hold buffers (worst hold 2.9 to 5.5 ps in its own
extraction), shift and func found nothing to repair, and the slew pass found no pin over its margin.
The stage takes about 11 minutes (plan 6, edit 1, passes 4)::

  eco hold: 88 cells and 88 nets added, 36 pins rewired
  eco hold: 167 nets to route again
  eco capture: 6 cells added, 12 nets to route again

The hold bits sit in the four chains of group 1, two in each, at the link nearest to their write
data and read registers, each clocked from the leaf of the chain cell before it. The chains grow
from 604, 604, 604 and 603 cells to 606, 606, 606 and 605.

The arbiter loop, at SS in the ECO stage's own extraction:

=======================================  ========  ========
Setup slack                              before    after
=======================================  ========  ========
through the queue term of tenant 0       118.5 ps  80.7 ps
through the queue term of tenant 6       139.0 ps  104.9 ps
through the worst of the eight terms     118.5 ps  80.7 ps
into the 489 arbiter registers, worst    47.5 ps   46.9 ps
=======================================  ========  ========

The gate adds 30 to 38 ps to the paths through the queue terms, which had 70 ps more slack than the
loop's worst path; that path does not pass the new gates.

First checks of the ECO layout
------------------------------

Before the whole sign-off, these ran on the ECO layout (final DEF sha256 cfa8f131...):

* sign-off ``equiv`` against the patched synthesis: 6 of 6 items, and ``frozen``: 5 of 5 (ports,
  pins, pin order, outline and placement of the 1.0 database), ``rtl`` 7 of 7 with the same 12
  compare points on random cycles as 1.0;
* the own checks: scan shift through all 16 chains, the 13 test-feature cases (9,721 captured bits
  equal to the patched RTL's, 1,035 changed), group clock skew 10.9 ps and 11.5 ps, reset X, SLVT
  3.0%, utilization of the ECO layout +0.036 points (57.38% to 57.41%), and the scan enable, 9,721
  SE pins: setup +1,238.3 ps, hold +59.2 ps.

The first GDS of the ECO was streamed from its own folder, where the flow's technology file does not
find its LEFs, and lost the wires' vias with warnings only; LVS then found 59,760 open nets. The GDS
is now streamed from a copy of the DEF in the 1.0 results folder, and any stream warning but the DEF
units note and the empty macros fails the step.

The pin section of the ECO DEF is byte for byte that of the 1.0 DEF, and ``scripts/pin_order.py``
writes the same pin order for both but for the header line that names the DEF.

Mutant 16
---------

A sequential equivalence check of ``l2_targets`` with the macro models, the unmutated RTL against
mutant 16 (``make -C formal mutant16``, SymbiYosys with Yices, k-induction to depth 6, 21 s)::

  mutant16: PASS, proved by k-induction

It assumes ``test_se`` low, the BIST inputs driven by the MBIST controller and no target read while
BIST is selected; under these, ``read_data`` and ``bist_fail`` agree in every cycle from equal
starting states, so no port of the RTL sees the mutant. ``make -C formal mutant16-bad`` shows a port
difference for a visible mutation (read data taken from bank 1), ``mutant16-reach`` shows that the
mutant's read register does differ, and ``mutant16-counterexamples`` prints the port differences
outside the assumptions. The survivor stays listed (doc/verification.rst, section Mutants).

Whole sign-offs on the first machine
------------------------------------

Two whole sign-offs of the ECO layout (same DEF as above) were started on the first machine; neither
reached its verdict, so neither counts. The first ran beside ``make handoff``, and the kernel's
out-of-memory killer stopped its runner when the four hand-off sessions and the four drop runs came
on top of it (a whole sign-off, ``make handoff`` and its drop runs do not fit in 47 GB together). The
checks that it had printed before then had passed: lock, design, bench (17 of 17), coverage (98.9%
of lines, 97.9% of branches), gatesim (24 of 24), size, equiv (6 of 6), rtl (7 of 7), structure,
crossings (18 of 18), frozen (5 of 5), placement, macros, grid, routing, power, ir, drc, lvs (7 of
7), corners, parasitics and slack (96 of 96). The second, alone, had passed lock to crossings when
the machine was replaced. Its logs are lost with that machine.

The record
----------

The record of ``ainslie_l2_hold`` had no rows, and a release run fails ``record`` for every figure
that ``runs/signoff.csv`` lacks, so the first record also ran the audit checks that give the
endpoint and exception figures::

  make record RECORD_CHECKS=bench,design,size,placement,routing,power,ir,slack,goals,sdc,constrained,exceptions

  PASS  slack        96 of 96 items passed, 276 s
  PASS  bench        17 of 17 items passed, 452 s
  PASS  power        5 of 5 items passed, 777 s
  PASS  ir           2 of 2 items passed, 888 s
  PASS  constrained  33 of 33 items passed, 3152 s
  PASS  sdc          40 of 40 items passed, 3152 s
  PASS  exceptions   3 of 3 items passed, 3152 s
  ERROR goals        27 of 29 items passed, 0 s
          error cells_added: this run measured no figure cells_added; ...
  N/A   record       30 figures were written to runs/signoff.csv, not compared

The two goals that failed take their figures from ``frozen``, which the record's list of checks
left out; ``make record`` now runs ``frozen`` too. A run of ``--only frozen,slack,goals`` on the same
layout then passed the goals (below). The 30 figures written, against release 1.0's record:

=====================  ===============  ===============
Figure                 1.0 (run 14)     1.1 (this run)
=====================  ===============  ===============
setup slack            +56.746 ps       +56.754 ps
hold slack             +7.572 ps        +7.464 ps
power, all misses      73.208 mW        73.219 mW
synthesized cells      50,335           50,155
cell area              8,479.31 um2     8,489.25 um2
wire length            536,365 um       538,282 um
timed endpoints        75,834           75,890
die area               28,932.6 um2     28,932.6 um2
=====================  ===============  ===============

The bench figures, the period, the 36 exceptions on 2,368 endpoints and the 7.176 ns of max delays
are those of 1.0. The synthesized cells are those of the patched copy, which is synthesized for
equivalence and simulation only; the layout keeps the 1.0 synthesis plus the ECO's cells. The audit
took 52 minutes beside ``make handoff`` (67 to 142 minutes within the whole runs of 1.0).

The goals of the ECO, by ``signoff run signoff/ainslie_l2_hold.toml --only frozen,slack,goals`` on
the same layout (frozen 5 of 5, slack 96 of 96; the three goals whose figures come from the bench
and the placement were not measured by this list and passed in the record run)::

  figures: cells_added=94 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=186

=======  =================================  =================================
Mode     Setup SS / TT / FF (ps)            Hold SS / TT / FF (ps)
=======  =================================  =================================
func     +56.8 / +196.6 / +258.3            +50.3 / +32.4 / +18.7
shift    +509.3 / +565.8 / +596.5           +34.0 / +18.9 / +9.2
capture  +509.3 / +565.8 / +596.5           +26.4 / +14.8 / +7.5
mbist    +56.8 / +196.6 / +258.3            +50.3 / +32.4 / +18.7
=======  =================================  =================================

Each is within 10 ps of its 1.0 figure (run 15), as the goals ask; the largest loss is 1.6 ps of
hold in capture at SS (28.0 to 26.4 ps).

The hand-off
------------

``make handoff HANDOFF_JOBS=2 SIGNOFF_TIMING=build/signoff/record/timing`` ran from the ECO database
beside the record run, with two timing sessions at a time instead of four to leave memory for the
record's audit, and with the record's timing reports as the sign-off's own (the whole sign-off had
not run in this build folder). The all-miss drop could not reuse the record's run, whose report was
not yet written, so it ran again. It took 22 minutes and wrote 68 files::

  PASS ir_report: every rail of func, shift, mbist, capture within 2.4%
  PASS handoff_index: 68 files listed in build/handoff/README.rst

The index names the ECO database (DEF ``cfa8f131...``, netlist ``34eb836a...``, SPEF
``4494679a...``, GDS ``49576795...``). The drop reports: func 1.94% / 1.83% at 73.2 mW, shift 0.28%
/ 0.27% at 9.10 mW, mbist 1.93% / 1.81% at 72.2 mW, capture 0.29% / 0.29% at 9.93 mW (VDD / VSS),
the drops equal to release 1.0's at this precision (shift power 9.09 mW in 1.0). ``make handoff-checks-bad`` then refused each bad input: the
SDC with a ``source`` and the one with a ``proc``, the boundary register whose RTL order the netlist
contradicts, and the hand-off without ``ir/mbist.txt``. The insertion delays moved by at most 1.3 ps
(``core_clk`` at SS 343.6 to 469.5 ps against 343.0 to 468.8 ps).

Pins and pin order against 1.0: the PINS sections of the two DEFs have the same SHA-256
(``17195a5a...``), and ``scripts/pin_order.py`` on the 1.0 DEF and the hand-off's
``ainslie_l2_pins.csv`` differ only in the header line that names the DEF (337 lines each).

The hand-off's own timing sessions give a worst setup slack of +49.1 ps in func at SS, against the
sign-off's +56.8 ps (hold +50.8 ps at SS, +19.0 ps at FF). The sessions read the ECO stage's own
SPEF, while the sign-off extracts the layout itself; the 7.7 ps between the two was not traced
further in this run. In capture the sessions leave 20,497 endpoints unchecked behind the group
clock gates (20,481 in 1.0; the eight hold bits add 16), which the sign-off's capture reports time.
