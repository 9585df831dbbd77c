10: denser upper grid for the static drop
=========================================

The drop map of run 09 ran from 4 to 12 mV in the west half to 30 to 40 mV in the east, where the
pending-line table and the merged-target macros draw most, a gradient along the upper straps
between bumps 50 um apart rather than a local fault of one macro. The M8 and M9 straps, which carry
power alone, now stand at the deck's 2 um width limit on a 6 um pitch (1.6 um on 10 um before), which
more than doubles each rail's conductance there and puts two or three straps of each net under every
16 um bump. The M7 straps, shared with signals, stand at 10.8 um in place of 21.6 um.

Results
-------

The rebuilt design routed with no violation. Global routing read -3.9 ps of setup on its estimates,
and the layout ECO, on extracted wires, brought the routed -38.0 ps to +0.2 ps by resizing 13 nets. The
ECO's hold passes added 260 buffers in capture and 5 in shift::

  eco capture: after: worst setup 409.8 ps, worst hold 5.6 ps, 0 slew, 0 capacitance and 0 fanout violations
  eco shift: after: worst setup 419.2 ps, worst hold 5.2 ps, 0 slew, 0 capacitance and 0 fanout violations
  eco flow: after: worst setup 0.2 ps, worst hold 10.5 ps, 0 slew, 0 capacitance and 0 fanout violations

The project's own checks passed on this layout: utilization 55.90% of the placed core (1.594:1),
SLVT 8.6% of the final cells, group tree means within 2.8 ps (core clock) and 10.3 ps (test clock in
capture), the scan shift through all 16 chains, the reset X check, the floorplan check with chains,
and equivalence of the placed netlist with the RTL.

Not checked
-----------

The sign-off checks of this layout (placement, structure, grid, equivalence, LVS and crossings passed
or failed as in run 09) stopped before timing, power, drop and DRC, because a second sign-off started
alongside and both ran out of memory. The drop of the new grid is therefore not yet measured; a run
of slack, electrical, power, ir and drc alone follows in ``build/signoff-partial``.
