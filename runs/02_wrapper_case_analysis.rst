02: wrapper case analysis matched a tie cell
============================================

The constraints check, which reads each mode's SDC on the placed design and counts every warning as
an error, stopped in mode ``func``::

  Error: check_constraints.tcl, 23 constraints: func.sdc stopped: Error: func.sdc, 11 expected one register u_wrapper.mbist_select_stage*, found 2

Cause
-----

The floorplan step's tie repair had named a new ``TIEHIx1`` cell after the register whose set pin it
drives (``u_wrapper.mbist_select_stage$_DFFE_PN0P__8236``), so the pattern for the WIR decode
register found two cells.

Fix
---

``l2_case_register`` in ``constraints/shared.sdc`` now keeps only the matches that have a ``CLK``
pin, and still refuses anything but exactly one register. After the fix all four modes read
without a warning and ``check_setup`` reported no gap:

=========  ===========  ===========  ===========
Mode       Before       WNS (ps)     Hold (ps)
=========  ===========  ===========  ===========
func       stopped      +14.7        +29.4
shift      not run      +543.0       -10.7
capture    not run      +543.0       -10.7
mbist      not run      +14.7        +29.4
=========  ===========  ===========  ===========

The hold figures are at the slow corner with ideal clocks; shift hold is for the clock tree and
hold repair to settle.
