22: the record of the 1.3 configuration on the ECO layout
=========================================================

A release run compares its figures with the record and cannot write it, and the configuration
``ainslie_l2_stall`` had no rows yet, so this run wrote its record on the ECO layout of run 21 with
the audit's figures as well::

  make record RECORD_CHECKS=bench,design,size,placement,frozen,routing,power,ir,slack,goals,sdc,constrained,exceptions

It read the layout and patched copy of commit bd31f84, which no later commit changes,
21:55 to 22:41, beside the function checks of the same layout. Every check that it ran passed:

===========  ===========================  =======
Check        Result                       Seconds
===========  ===========================  =======
placement    4 of 4                       44
size         2 of 2                       56
design       14 of 14                     123
frozen       10 of 10                     230
slack        96 of 96                     500
routing      6 of 6                       650
bench        17 of 17                     1,120
power        5 of 5                       1,651
ir           2 of 2                       1,779
exceptions   3 of 3                       3,386
constrained  33 of 33                     3,386
sdc          40 of 40                     3,387
goals        27 of 27                     0
===========  ===========================  =======

The 30 rows of ``ainslie_l2_stall`` in ``runs/signoff.csv`` hold, among others, setup +63.209 ps,
hold +3.514 ps, 73.357 mW, 8,548.2 um2 of cells, 544,940 um of wire, 76,381 timed endpoints, 36
exceptions over 2,368 endpoints, and 50,074 synthesized cells by the sign-off's count of the patched
copy. The bench windows are 1.2's, since the new steps run after the steps that set them.

The function checks of the same layout ran beside it (``--only bench,coverage,mutants,faults,gatesim``,
21:31 to 22:35): bench 17 of 17, coverage 98.9% of lines and 97.9% of branches by the main bench,
gatesim 24 of 24, mutants 28 of 30 overall and 18 of 20 in control by the main bench (survivors 11
and 16, and 96 and 109 in control; 13 caught by ``mbist`` and 18 by ``wrapper``), and faults 7 of 7,
each planted fault failing the ``ahb`` run.
