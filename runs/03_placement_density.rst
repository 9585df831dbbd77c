03: placement density and a later RTL
=====================================

Global placement raised the target density of 0.66 by itself (GPL-0302), since the cells needed at
least 0.68 of the free area. ``PLACE_DENSITY`` is now 0.70. The run also took a later RTL, which
synthesized to 53,021 cells, 10,853 of them registers, and 14,367.7 um2 with the macros.

Results
-------

The outline came to 203.63 x 127.44 um (1.60:1) at 55.9%, and detailed placement reported 61.2%.
Placed timing missed at the QoS arbiter, the grant and token update that the plan names as a risk::

  worst slack max -36.73
  tns max -175.70
  worst slack min 7.85
  u_core.u_qos_arbiter.grant_class[0]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1098.00 1134.74  -36.73 (VIOLATED)

Cell density measured on the placed DEF shows the partial blockages at work during global
placement: 34% and 35% in the two compare channels and 30% over the pending-line CAM, against 58%
in the south-west.

=============================  ================  ================
Figure                         Run 01            Run 03
=============================  ================  ================
Synthesized cells              53,520            53,021
Core (um)                      203.96 x 127.98   203.63 x 127.44
Placed utilization             61.0%             61.2%
WNS at SS, func (ps)           +15.1             -36.7
TNS at SS, func (ps)           0                 -175.7
SLVT share of instances        not counted       6.9%
=============================  ================  ================

Not checked
-----------

Clock tree, global routing, hold at the fast corner with a real tree, IR drop and DRC are not run
yet. The scan groups still fail their 5% balance, and the chains are not stitched.
