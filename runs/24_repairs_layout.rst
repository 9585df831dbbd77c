24: three repairs and a new layout of release 1.3's function
============================================================

Three faults of release 1.3 (and of 1.2, whose function it keeps) needed RTL, constraint and
check changes, so the head lays out release 1.3's function again with the flow of 1.2 instead of
another metal-only ECO. The RTL carries 1.3's patch folded in, and the layout keeps release 1.1's
ports, pins, pin order and outline.

Faults and repairs
------------------

**A register setting that the interface accepted stopped the slice.** ``MSHR_RESERVE`` of tenant
0 written 34 (the reserves then add up to ``MSHR_ENTRIES`` with tenant 1 at 0), or a
``FILL_BUCKET`` or ``WB_BUCKET`` of rate 0 or burst 0, left a tenant's oldest queued miss never
eligible in the QoS arbiter. Its later misses parked until the replay queue reached the admission
limit, and from then on ``xbar_req_ready`` stayed low for every tenant (``STATUS`` 0x08020001).
Such writes now get ERROR. The bench run ``settings`` repeats the four cases.

**Reset assertions crossed raw into the other domain.** The AHB slave took ``core_rst_n``, and
the core half of the handshake ``fabric_rst_n``, through reset synchronizers that clear at once,
so the assertion reached the still running domain at any moment relative to its clock. Both are
now plain two-flop synchronizers; the core half keeps its read data and error flag through a core
reset, and the slave holds its address phase through a fabric reset. The four-state check ``make
check-reset-crossing`` (84 cases, on the RTL elaborated with unknown conditions handed on as gates
do) passes; with 1.3's synchronizers put back, 83 of 84 cases fail::

  FAIL reset_crossing: core reset, read 0x000, fall at accept edge -10 ps: u_ahb state is unknown
  reset_crossing: 252 port spreads, 1099 metastable first-stage samples
  reset_crossing: 84 cases run of 84 planned, 83 failed

**Hold from test_se into the shift phase counter was not met, and no check judged it.** Every
sign-off mode holds ``test_se``; the layout constraints time it from the core clock, whose hold to
the test clock is cut. The timing ECO's capture pass now reads
``constraints/capture_scan_enable.sdc`` (capture with the SE pins held in place of the port), and
the scan enable check judges every endpoint of ``test_se`` at SS and FF. On 1.3's layout, rebuilt
from its commit to its released hash, the check fails::

  FAIL scan_enable: u_test_clocks.phase[0]$_SDFF_PP0_/D misses hold at the edge before the change by 12.4 ps
  FAIL scan_enable: u_test_clocks.phase[1]$_SDFF_PP0_/D misses hold at the edge before the change by 10.6 ps

The flow
--------

``make eco`` from the head, 08:53 to 09:01 on 8 threads beside the rebuild of release 1.3:

============================  ==================================================================
Stage                         Result
============================  ==================================================================
synthesis                     50,599 cells, 10,368 registers (1.2: 50,230); the estimate missed
                              the core clock by 34 ps before the layout
placement                     56.54% of the core, aspect ratio 1.594
global route                  overflow of 50 tracks on 49 gcell edges in its final report, which
                              detailed routing cleared (0 markers in every ECO round)
ECO capture pass (test_se     122 hold misses, worst -83.5 ps (the reset pins' paths in capture,
free into the phase counter)  which the layout constraints do not time), 174 hold buffers; after
                              it +5.3 ps
slew pass                     0 pins over 317 ps
goal passes                   func SS setup 28.2 to 58.6 ps, shift SS 418.0 to 504.6 ps, mbist
                              SS hold -5.1 to +45.8 ps; the others had nothing to repair
final DEF                     134,973 components, SHA-256 ``5aabea43...``
============================  ==================================================================

The sign-off's timing of that layout (``signoff run --only slack,goals,clocks,electrical``, stopped
once the slack and electrical checks had passed) gave, in ps:

=========  ========  ========  ========  =======  =======  =======
Mode       setup SS  setup TT  setup FF  hold SS  hold TT  hold FF
=========  ========  ========  ========  =======  =======  =======
func       +69.5     +199.0    +264.0    +46.4    +29.9    +16.8
shift      +529.6    +573.8    +597.8    +24.2    +18.1    +7.8
capture    +529.6    +573.8    +597.8    +22.3    +17.0    +7.0
mbist      +69.5     +199.0    +264.0    +45.4    +24.8    +11.6
=========  ========  ========  ========  =======  =======  =======

Every figure meets the configuration's goals (release 1.1's slack less 10 ps); against 1.3 (run
23) setup in func gains 6.3 ps and capture hold at FF 3.5 ps.

Own checks on the layout
------------------------

All pass: utilization 56.54%, scan select, SLVT 3.2% (1,893 of 58,692 cells), group clock skew
(9.9 ps core, 15.0 ps test), reset X, scan shift through 16 chains, the 13 test-feature cases
(9,735 captured bits equal to the RTL's, 126 spare flops capturing 0), spare cells (63 of 63
clusters whole, 14.26 um reach), the reset crossing check and the scan enable check:

======================================  ===========  ===========
Endpoints of ``test_se``                Hold at SS   Hold at FF
======================================  ===========  ===========
9,861 scan enable pins                  88.6 ps      43.9 ps
2 phase counter data pins               50.2 ps      14.0 ps
4 group clock gate enables              717.3 ps     375.7 ps
16 macro enables                        147.1 ps     53.9 ps
======================================  ===========  ===========

The CI steps on the placed design passed: the constraints check of every mode, equivalence of the
placed netlist with the RTL, the early sign-off (lock, placement, sdc, constrained, exceptions)
and the floorplan check (chains of a group within one cell: 611 to 625 cells).

Releases 1.1 and 1.3 were rebuilt from their commits on this machine to their released final DEF
hashes (``cfa8f131...`` and ``3bcb2aac...``); 1.1's is the start of the ``frozen`` check.
