08: clock tree, routing and ECO to GDS
======================================

The flow now runs from the placed design to a GDS and a timing ECO, each stage saved as a database
and rerun only when the content of its inputs changes. The figures are those of the build that the
second sign-off read (run 09); synthesis gave 50,210 cells, 10,350 of them registers, and the core is
209.14 x 131.22 um.

Clock tree
----------

Each clock port now drives one buffer, behind which the tree starts, because sign-off asks for a
buffer at every switching port. The SRAM clock pins are taken off their nets before the tree is
built, so that the tree builder does not give the ten macros a tree of their own, and each is hung
afterwards on the nearest leaf net of its own clock with the same polarity (7.2 to 36.5 um from that
leaf's driver). Clock wires are estimated on M5, and skew is bounded at 30 ps. The core clock tree
has 9,654 sinks below the four group clock muxes and the test clock tree 639. The trees' own skew
came to 18.1 ps on the core clock and 16.2 ps on the test clock, with about 24 ps more allowed for
routing.

Repair then runs on the built tree, after the constraints are read again so that port delays count
from the mean clock arrival: setup with a 10 ps margin at the slow corner, then hold with a 20 ps
margin at both corners, and legalization. Setup went from -116.2 ps on the new tree to +16.7 ps, and
1,932 hold buffers brought hold from -87.4 ps to +19.8 ps. Most of the hold buffers sit on the scan
paths from QN to SI, which the layout constraints time (run 07).

Routing
-------

Global routing used 20% to 39% of each layer (M6 the fullest) and left 29 gcell edges above their
adjusted capacity, all with free tracks, so the layer adjustments were left as they are. The repair
on global routes ended at +25.8 ps setup and +20.2 ps hold. Detailed routing finished with no
violation in under a minute, and the final report wrote the DEF, netlist and parasitics.

ECO
---

``flow/eco.tcl`` extracts the routed design, times it at both corners and repairs the slew,
capacitance, setup and hold misses that remain, routing only the nets that it touched. It runs three
times: in capture and in shift, whose port and reset paths the layout constraints leave untimed, and
last with the layout constraints::

  eco capture: before: worst setup 406.7 ps, worst hold -69.3 ps, 0 slew, 0 capacitance and 0 fanout violations
  eco capture: after: worst setup 406.7 ps, worst hold 5.8 ps, 0 slew, 0 capacitance and 0 fanout violations
  eco shift: before: worst setup 420.2 ps, worst hold -4.0 ps, 0 slew, 0 capacitance and 0 fanout violations
  eco shift: after: worst setup 420.2 ps, worst hold 5.1 ps, 0 slew, 0 capacitance and 0 fanout violations
  eco flow: nothing to repair; the routed design is written out unchanged

The capture and shift passes added 149 and 46 hold buffers. A first ECO without
``-hold_missed_only`` inserted 1,274 hold buffers at ends that already met, because the router pads
hold for coupling on its own at any margin of zero or more.

==================  ========  ========  =========  ========  ===  ==========  ========
Stage               WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC  Area (um2)  Cells
==================  ========  ========  =========  ========  ===  ==========  ========
Placement           -34.6     -130.3    -2.8       0.10      n/a  15,389      60,111
Clock tree          +16.7     0         +19.8      n/a       n/a  15,668      not kept
Global route        +25.8     0         +20.2      0         n/a  15,809      not kept
ECO, extracted      +21.3     0         +19.7      0         0    15,776      64,014
==================  ========  ========  =========  ========  ===  ==========  ========

Setup is at the slow corner with the layout constraints; hold is the worse of both corners. Placement
times ideal clocks, and up to global route the wires are estimated. Area and cells count cells, taps
and the ten macros (7,116 um2), without fill; the final layout fills 57.5% of the core. Every figure
through an SRAM rests on its typical-only view and is an estimate.
