05: the CI steps on one RTL
===========================

The whole CI sequence ran on one RTL from synthesis to the floorplan check, first with a sign-off
configuration kept outside the repository and then, once ``signoff/ainslie_l2.toml`` and the
design description were in the tree, as ``make ci`` with them, in 12 minutes. Between the two
passes the macro grid's halo went from 2.16 to 1.08 um, because the power grid step had warned of a
rail beside a victim macro with no via up (PDN-0257); the floorplan and placement were redone and
the warning is gone. The second pass found the netlist unchanged by content, so it kept that
placement. Its closing line was::

  failed steps: signoff-design floorplan-check
  5 passed, 2 failed

The design check passed 14 of 14 items. The bench failed one run, which belongs to the testbench
and the RTL rather than the flow::

  fail run/test=qos: BENCH FAIL, after: ERROR bench qos cycle 11176: tenant 3 within its reserve: STATUS shows 24 MSHRs, 2 queued and 7 replay entries, expected 29, 2 and 7

Results
-------

Synthesis gave 50,217 cells, 10,349 of them registers, and 14,000.5 um2 of Liberty area with the
macros. The outline is 201.04 x 125.82 um (1.60:1) for 55.9% of 7,029.1 um2 of cells and 7,116.0
um2 of macros. The scan swap replaced 9,712 flops. Detailed placement reported 60.8%.

=============================  ===============================================================
Step                           Result
=============================  ===============================================================
Placement checks               ``check_placement``, ``check_power_grid`` on VDD and VSS, and
                               ``check_setup`` passed
Constraints, four modes        read without a warning, ``check_setup`` clean in each
Equivalence                    proved, with x in the RTL taken as any value (run 04)
Early sign-off                 lock, placement (taps), sdc, constrained and exceptions passed
Floorplan check                every macro, keep-out, pin and layer item passed; scan groups
                               failed
Bad floorplan case             refused for each planted fault
=============================  ===============================================================

Placed timing at SS, from the constraints check of each mode and from the flow::

  func   worst slack max -53.37  tns max -601.60  worst slack min 29.80
  shift  worst slack max 499.96  tns max 0.00     worst slack min -11.87
  u_core.u_victim.at_quota_q[2]$_DFFE_PP_/D (SDFHx2_ASAP7_75t_R) 1110.23 1163.41  -53.17 (VIOLATED)

The early sign-off run, which holds every SDC to the locked limits, reported::

  PASS  exceptions   3 of 3 items passed
  PASS  constrained  33 of 33 items passed
  PASS  sdc          40 of 40 items passed
  SIGNOFF PARTIAL ainslie_l2 (not signed off): 5 passed

Open
----

The scan groups hold 2,410, 676, 2,867 and 3,759 cells, 72% off their mean at worst, and the chains
are not stitched. Setup misses by 53 ps at the quota compare of victim select; the clock tree,
timing repair after it, routing, hold at the fast corner with a real tree and IR drop have not run.
