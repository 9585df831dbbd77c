06: barred cells and the placed outline
=======================================

Two faults of the flow through placement were mended on the RTL with rebalanced scan groups and
bounded pending-line reads.

Barred cells
------------

The floorplan step repairs timing on the synthesized netlist before the flow sets its list of barred
cells, so 6,714 ``INVxp33`` cells of run 05 entered the layout although ``*xp*`` is barred. The list
is now set by ``flow/dont_use.tcl``, which the floorplan step sources ahead of that repair, and
``flow/barred_cells.tcl`` counts barred cells after the floorplan, after placement, after the clock
tree repair, after global routing and before the final report. Every stage of this run reported::

  barred cells: 0 instances of *x1p*_ASAP7*, *xp*_ASAP7*, DFFHQx4*

Outline
-------

The 56% utilization is the layout's, but the outline was sized for 56% of the synthesized area, and
the scan twins, taps, port buffers and placement repair then raised it to 60.6% (run 05: 7,029.1 um2
of synthesized cells became 8,212.2 um2 placed). ``flow/outline.tcl`` now sizes the core for the
synthesized cell area times that growth of 1.168, plus the macros, at 1.6:1.

=============================  ================  ================
Figure                         Run 05            Run 06
=============================  ================  ================
Synthesized cells              50,217            49,955
Synthesized cell area (um2)    7,029.1           7,007.1
Core (um)                      201.04 x 125.82   209.09 x 130.68
Barred cells after placement   6,714             0
Placed utilization             60.6%             56.05%
=============================  ================  ================

::

  outline: cells 7007.1 um2 (8184.3 placed), macros 7116.0 um2, core 209.09 x 130.68 um (1.600:1), utilization 51.7% synthesized, 56.0% placed
  PASS utilization: 56.05% of the core against 56% +- 1.0 points
  PASS utilization: aspect ratio 1.600 against 1.6 +- 0.05

The floorplan check now holds the outline to 56% of the grown area within half a point and the
placed design to 56% within a point. The growth factor belongs to this RTL and flow: it is to be
measured again whenever the placed utilization leaves that point.
