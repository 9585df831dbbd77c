15: the release run repeated on a new machine, and the hand-off from its database
=================================================================================

Run 14 signed the block off on commit 373adf3, but its hand-off views came from another clone
(commit 57d9640) that held the same layout, and the machine that ran both was later replaced. This
run repeats the whole release run on the last commit, which changes only the README, the run records
and the docs, on the new machine, and builds the hand-off in the same clone.

What was run
------------

In a clean clone of commit 11927b5 whose build link pointed at an empty folder, one command line::

  make signoff SIGNOFF_FLAGS=--release; make handoff

from 13:59 to 16:51 (2 hours 52 minutes). A CI run (``.ci/run`` in another clean clone of the same
commit, with an empty HOME) shared the machine in the first 37 minutes.

The flow to GDS took 9 minutes and wrote the same final DEF and netlist as run 14, bit for bit::

  7_eco.def  sha256 bb6d4eafa5e9ae49aa7bbf4528b0fddc447ed890fa1812c5c408a6393f0240af
  7_eco.v    sha256 5e8d10bb5205259eb51924d7aa112f396fe690799cac2ed507fccd343494e679

The sign-off
------------

The sign-off ran from 14:08 to 16:25. Its verdict, with the release bars::

  PASS  rtl          7 of 7 items passed, 2594 s
  PASS  constrained  33 of 33 items passed, 8188 s
  PASS  clocks       44 of 44 items passed, 8188 s
  PASS  exceptions   3 of 3 items passed, 8188 s
  PASS  sdc          40 of 40 items passed, 8190 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       32 of 32 items passed, 0 s
  SIGNOFF PASS ainslie_l2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The same 29 checks passed as in run 14, and the same five were not applicable. Each of the 30
figures of the record (``runs/signoff.csv``) was compared with the run's report: all are equal to
run 14's, the die area to the record's rounding (28,932.6 against 28,932.63948 um2). Among them:
setup slack +56.7 ps (func and mbist at SS), hold +7.6 ps (capture at FF), power 73.21 mW, drop
1.94%, cell area 8,479.31 um2, wire length 536,365 um, 27 of 30 mutants and 15 of 20 in control.
The shift-power variant (26.6 mW, 0.51%) and every own check passed beside the sign-off, among them
utilization 55.97%, SLVT 1,756 of 58,375 cells, group clock skew 10.9 ps and 11.7 ps, scan shift
through the 16 chains and the 13 test-feature cases on the final netlist; ``make signoff`` exited 0.

The constraints audit started at 14:37 in every mode and ended in capture at 15:44 (67 minutes),
func at 16:01 (84), mbist at 16:03 (86) and shift at 16:24 (107); in run 14, on a more loaded
machine, it took 90, 107, 112 and 142 minutes.

The hand-off
------------

``make handoff`` in the same clone, from the sign-off's own timing reports and its all-miss power
run, took 25 minutes 41 seconds (43 minutes in run 14, beside the release run)::

  timing_func_ss 513 s, exit 0
  timing_mbist_ss 524 s, exit 0
  view_ss 174 s, exit 0
  sdc_check_shift 290 s, exit 0
  PASS ir_report: every rail of func, shift, mbist, capture within 2.4%
  PASS handoff_index: 68 files listed in build/handoff/README.rst

The index names the final database it read (the DEF and netlist above, GDS sha256 fec77d81...).
Each Liberty view (SS, TT, FF) was written in an OpenROAD session of its own that loaded only that
corner's libraries. The drop reports are those of run 14: func 1.94% / 1.83% at 73.2 mW, shift 0.28%
/ 0.27% at 9.09 mW, mbist 1.93% / 1.81% at 72.2 mW, capture 0.29% / 0.29% at 9.93 mW (VDD / VSS).
``make handoff-checks-bad`` then refused each bad input: the SDC with a ``source`` and the one with a
``proc``, the boundary register whose RTL order the netlist contradicts, and the hand-off without
``ir/mbist.txt``.

Capture patterns
----------------

The capture comparison of the own checks uses one pattern (seed 1). Seeds 2 to 5 were run by hand on
this run's final netlist::

  python3 scripts/test_netlist.py build/flow/results/asap7/ainslie_l2/base/7_eco.v \
    --chains build/flow/results/asap7/ainslie_l2/base/scan_chains.json --seed N --work build/checks/test_netlist_seedN

Each passed its 13 cases; the capture case compared 9,713 bits with the RTL's, of which 953, 1,072,
962 and 1,011 changed at the capture edge (seeds 2 to 5; 1,068 for seed 1).

CI
--

``.ci/run`` on commit 11927b5 in a clean clone with an empty HOME: 9 passed, 0 failed, in 36 minutes
57 seconds beside this run. After this record and the documentation commits that followed it,
again on commit f67f14f, alone on the machine: 9 passed, 0 failed, in 28 minutes 35 seconds.

What this run decides
---------------------

The released design rebuilds from its checkout on a new machine to the same layout and the same
verdict, and the hand-off views now come from the database of a whole release run. Nothing in the
README's table changes; its figures stay those of run 14, which this run repeats.
