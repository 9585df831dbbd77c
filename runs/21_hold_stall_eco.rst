21: the hold-stall ECO of release 1.3 on release 1.2's spare cells
==================================================================

Release 1.3 adds ``STATUS`` bit 1 ``HOLD_STALL``, ``CONTROL`` bit 1 and the metal revision in
``CONFIG`` bits 31:28, in metal only on the spare cells of release 1.2. This run builds 1.2's
database on a new machine, maps the new logic onto spare cells, settles the mapping on the gates
alone, routes it with the metal-only ECO stage, and times and checks the ECO layout. The record and
the release run follow in runs 22 and 23.

Release 1.2's database at the head
-----------------------------------

On an empty build folder ``make eco`` rebuilt release 1.2 from the head's unchanged RTL and scripts
in 12 minutes (synthesis 19:41, final GDS 19:45 after the floorplan at 19:34). Its final DEF is the
released one::

  1.2 final DEF   7_eco.def   sha256 5123647c59b2a876914879fbf76015b8b60e2f330578403e7a7255152ab51d71

``make release-1.2-head`` now checks this hash, and ``make signoff`` runs it ahead of the ECO. The
sign-off's slack check on this DEF (``signoff run signoff/ainslie_l2.toml --only slack``, 366 s)
gave run 19's figures to the femtosecond; the ECO's goals are these less 3 ps.

The patch and the reference
---------------------------

``eco/hold_stall.patch`` adds ``admission_refused`` (a waiting request that the admission rule
refuses) to ``l2_lookup``, passes it through ``l2_core`` and the top to ``l2_registers``, and adds
the flag with its set, clear and read terms and the revision field there. The reference model
returns the new ``CONFIG``. ``make stall-synth`` synthesizes the patched copy for equivalence only:
50,084 cells, 10,359 registers, one more than 1.2 (``u_registers.hold_stall``).

Mapping
-------

``scripts/eco_stall_plan.py`` simulates 1.2's final netlist and the patched synthesis side by side,
bit-parallel on 1,024 random patterns in each of 13 scenarios: fully random, and with the hold
bits, the flag, the replay queue's occupancy (full, one and two free), the register word (CONTROL,
TENANT_HOLD, a tenant word), ``commit`` and ``capture_valid`` held where the new terms need them.
Before any change only ``global_read[1]`` and ``global_read[28]`` differ in next state, as the
RTL says. For each term it takes the 1.2 net that equals the term in every scenario, nearest the
spare cell that reads it, and refuses a net whose wires reach above M5 (such a net would be routed
again in full):

=========================  ===================================================  =========================
Term of the RTL            1.2 net and driver                                   Why it equals the term
=========================  ===================================================  =========================
``tenant_hold[t]``,        the QN nets of the eight hold registers, but bit 5   the registers themselves
inverted                   (its QN net runs on M6): ``_019076_``, its true
                           output from the inverter ``_058998_``, inverted
                           again by ``spare_30_inv_0``
``!request_valid``         ``_022890_`` (AND3, the ingress buffer empty)        equal to the refusal with
                                                                                no replay entry free
``!admit``, where a        ``_031375_`` (AO21 of the replay queue's free        equal where a request
request waits              count against the fresh requests in L2 and L3)       waits, in every scenario
``commit &&                ``_036752_`` (NOR2, the register unit's commit        equal in every scenario
global_select``            decode)
``capture_valid``          ``net6081`` and ``net1665`` (repair buffers)         equal in every scenario
offset 1, offset not 2     ``_028711_`` (AND2), ``_028431_`` (INV) of the        equal in every scenario
                           read decode
core reset released        ``net4893`` (reset buffer tree)                      equal to the synchronizer
``word[2]``, ``word[0]``,  their QN nets                                        the registers themselves
``wdata[1]``, inverted
=========================  ===================================================  =========================

With ``global_select``, offset 4 is ``word[2] && !word[0]``, so the clear term is
``commit_global & !word[0] & word[2] & wdata[1]``. The new logic takes 25 spare cells in seven
clusters: the flag ``spare_30_flop_0`` (group 1, its clock pin on a leaf of
``u_core_clock_mux_1``), 6 NAND2, 4 NOR2, 4 AND2, 2 OR2, 1 OAI21, 5 AO22, 1 INV and 1 TIEHI.

===========  ==========  ========================================================================
Cluster      Scan group  Cells used
===========  ==========  ========================================================================
20           1           any hold of bits 0 to 3 (2 NAND2, NOR2), the clear term (NOR2, AND2, AO22)
21           0           set term beside the admission logic: any hold (NAND2), refused and held
                         (NAND2), no set (OR2)
30           1           the flag, bit 5's inverter, any hold of bits 4 to 7 (2 NAND2, NOR2),
                         next state (OAI21: set, or flag and no clear; AND2 with the reset)
38           1           STATUS read term (NOR2, AND2, OR2 into ``global_read[1]``), CONFIG bit 28
                         (AO22 with the cluster's TIEHI)
39, 46, 47   1           CONFIG read select (AND2) and bits 29 to 31 (AO22, revision input left on
                         the tie-low net)
===========  ==========  ========================================================================

The buffers of clusters 30 and 38, beside the flag, stay free for a hold fix; none was needed.
With the change list applied, the patched 1.2 netlist equals the patched synthesis in every
register, macro input and output port over 15 scenarios (the 13 and two more random seeds).
``make stall-plan`` writes the committed change list ``eco/hold_stall_changes.tsv`` (81 pin
changes on 30 cells) and spare map ``eco/hold_stall_spares.txt``; ``make stall-plan-check`` shows
that the committed files are what the script gives.

On the gates alone (the change list applied to the connectivity of 1.2's final DEF, no routing),
``signoff run signoff/ainslie_l2_stall.toml --only equiv,rtl`` passed: ``equiv`` 6 of 6 in 64 s, the
flag's register included, and ``rtl`` 7 of 7 with the same 7 of 32,685 compare points on random
cycles as 1.2 (``u_registers.reserve_total[2]`` and others).

Routing
-------

The first stage run on this list routed 55 nets with no violation, but the mask report refused it:
``_007748_``, the QN net of ``tenant_hold[5]``, had wires on M6 in 1.2, and the stage routes a
changed net again in full on M2 to M5, so three M6 shapes and two V5 vias of that net disappeared::

  mask diff: FAIL layer V5 above M5 changed, needed by _007748_
  mask diff: FAIL layer M6 above M5 changed, needed by _007748_

The plan now refuses taps on nets wired above M5 and takes bit 5 through a spare inverter from its
true output, whose wires stay on M5 and below. The second run routed 56 changed nets (24 new) on M2
to M5 in about 90 s with 0 violations, 0 wiring faults and 0 DRC markers, and every other net kept
its wires bit for bit. The mask report (``make stall-mask-diff``) found 135,151 components in both
DEFs, none changed, and shapes changed on M1 to M5 and V1 to V4 only:

=====  ======  ========
Layer  Added   Removed
=====  ======  ========
M1     127     100
V1     127     100
M2     539     397
V2     194     122
M3     549     300
V3     138     48
M4     332     112
V4     75      22
M5     114     34
=====  ======  ========

The M1 changes are the new V1 vias' landing shapes inside the cell pins; the GDS comparison shows
no M1 polygon changed. Masks M6 to M9 and V5 to V8 are 1.2's.

Checks on the ECO layout
------------------------

``signoff run signoff/ainslie_l2_stall.toml --only logic,layout,timing,decks`` passed every check it
reached before it was stopped for the record run: placement, grid, size, structure, frozen (10 of
10: ports, pins, pin order, outline, base layers, clock tree and the layers V7, M8, V8, M9),
equiv (6 of 6), crossings (18 of 18), lvs, macros, electrical, parasitics, corners, slack (96 of
96), routing, drc, rtl (7 of 7), power and ir. The audit (clocks, sdc, constrained, exceptions) was
not reached in this run; the record run 22 runs it.

Worst slack of every mode and corner against 1.2 (ps, the sign-off's slack check):

=============  ===============  ===============  ===============  ===============  ===============  ===============
Mode           setup SS         setup TT         setup FF         hold SS          hold TT          hold FF
=============  ===============  ===============  ===============  ===============  ===============  ===============
func, mbist    +63.2 (0.0)      +193.1 (+0.5)    +259.4 (+0.1)    +45.0 (0.0)      +29.5 (0.0)      +17.5 (0.0)
shift          +515.5 (0.0)     +567.9 (0.0)     +596.3 (0.0)     +34.1 (-0.1)     +18.4 (0.0)      +4.8 (0.0)
capture        +515.5 (0.0)     +567.9 (0.0)     +596.3 (0.0)     +27.9 (+0.6)     +16.9 (-1.4)     +3.5 (0.0)
=============  ===============  ===============  ===============  ===============  ===============  ===============

The new paths, from ``flow/handoff_timing.tcl`` sessions (one mode and corner each) on the ECO DEF
with the sign-off's extraction, worst setup and hold through each group of new nets (ps):

================================  =======  =======  =======  =======  =======  =======
Paths through                     func SS  func TT  func FF  capt SS  capt TT  capt FF
================================  =======  =======  =======  =======  =======  =======
set term (``eco_stall_no_set``)   530.1    716.5    816.1    3268.5   3455.4   3555.2
  hold                            173.1    116.9    83.6     166.4    112.2    80.0
clear term                        590.3    772.4    871.1    3329.6   3511.7   3610.4
  hold                            188.7    118.5    79.2     188.7    118.5    79.2
flag to flag                      530.1    716.5    816.1    3268.5   3455.4   3555.2
  hold                            142.9    89.3     58.6     142.9    89.3     58.6
STATUS read                       584.3    776.5    877.7    3323.6   3515.8   3617.0
  hold                            149.9    95.0     62.8     149.9    95.0     62.8
CONFIG read                       511.3    724.8    839.6    3250.6   3464.1   3578.9
  hold                            329.1    216.5    152.1    329.1    216.5    152.1
================================  =======  =======  =======  =======  =======  =======

The set path's worst setup runs from ``u_core.u_lookup.u_replay.valid[0]`` through the admission
term and cluster 21 to the flag, across the group 0 and group 1 trees; its worst hold starts at the
ingress occupancy. The new paths are far from every limit, so tapping the admission term cost the
functional worst path nothing at SS.

The project's own checks on the ECO layout with the spare map, run by hand: the 13 test-feature
cases passed with 9,722 captured bits equal to the RTL's, the flag's flop among them, and the 121
unused spare flops captured 0; scan shift passed through all 16 chains with 1.2's lengths; the
reset X check passed; the spare-cell check passed with 54 of 61 clusters whole and 7 partly used
(20, 21, 30, 38, 39, 46, 47), every standard cell within 14.36 um of a whole or partly used cluster,
and 34.51 um from a whole one at ``u_wrapper.u_boundary_out.update_stage[134]`` (2.81, 90.85) on the
west edge, where clusters 30, 38 and 46 are now partly used. The abstract view written from the ECO
DEF equals the one from 1.2's final DEF.
