01: first synthesis and placement
=================================

The first complete RTL was synthesized at the slow corner with RVT, LVT and SLVT cells and taken
through floorplan, scan swap, macro and pin placement, power grid, global and detailed placement.

Results
-------

Synthesis gave 53,520 cells, 10,853 of them registers, 14,414 um2 of Liberty area with the macros,
and estimated the core clock 10 ps short. The outline script sized the core at 203.96 x 127.98 um
(1.59:1) for 55.8% utilization of 7,442.8 um2 of cells and 7,116.0 um2 of macros. After the scan
swap, taps and port buffers, detailed placement reported 61.0%.

::

  scan swap: 10216 flops swapped; groups 2410 676 2867 4271; 633 outside the groups; 8 with asynchronous reset; 0 without a twin
  worst slack max 15.14
  tns max 0.00
  worst slack min 1.41

Findings
--------

The floorplan check passed every macro, keep-out, pin side and layer item, and failed the scan
groups::

  scan cells by group: [2410, 676, 2867, 4263]; outside the groups: 0
  FAIL scan groups within 5% of their mean: largest departure 73.5%

Group 1 (victim select, merged targets and QoS arbiter) holds a quarter of the mean, and group 3
(register file and AHB slave) 1.7 times the mean. The groups are fixed in the RTL by the
``GROUP_*`` parameters, so the fix is a new assignment of units and of pending-line table entries
from these counts. The same check also flagged 41 supply pins on M9 as signal pins above M7, a fault
of the check itself, which now leaves supply pins out.

The eight reset synchronizer flops keep their asynchronous clear and stay off the chains, because no
kit scan flop has one.
