07: scan chains stitched by location
====================================

``flow/scan_stitch.tcl`` runs after global placement. It sorts the scan cells into their groups by
tracing each clock pin back to its group clock gate, orders each group in serpentine bands whose
height follows the group's cell density, and cuts the order into four chains that differ by at most
one cell. A chain never ends on the first stage of an ``l2_sync``; the last other cell is moved to
the end instead. Each chain runs from ``test_si[c]`` and leaves through its own buffer to
``test_so[c]``. The scan enable gets a tree of its own: a leaf buffer for each 10 um tile of scan
cells and a branch buffer for each 40 um tile of leaves. The chain description is written to
``scan_chains.json`` beside the layout.

Group sizes and chains
----------------------

=====  ===========  ===================
Group  Scan cells   Chain lengths
=====  ===========  ===================
0      2,410        603, 603, 602, 602
1      2,414        604, 604, 603, 603
2      2,464        616, 616, 616, 616
3      2,424        606, 606, 606, 606
=====  ===========  ===================

The largest departure from the mean of 2,428 is 1.5%, inside the 5% that the specification allows.

Faults on the way
-----------------

The placer had already buffered the scan enable by itself, partly with clock inverters, so the scan
cells took it from several nets. The script now traces each SE pin back to ``test_se`` through
buffers and inverter pairs, and removes the old tree (about 500 cells) once it drives nothing.

The layout constraints time the scan paths from each QN to the next SI, which every sign-off mode
but shift blocks by case analysis on ``test_se``. ``constraints/flow.sdc`` therefore leaves
``test_se`` free and times it and ``test_si`` from the core clock, so that hold repair reaches the
chains. Without that, placement reported the test clock input delay of 1.6 ns against the core
period on every chain head::

  u_core.u_lookup.u_replay.last_park_line[31]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R) 1116.74 1880.82 -764.08 (VIOLATED)

Stitching also gave ``test_so`` real drivers, and the functional constraints bounded every path to
them by the core period against a 1.6 ns output delay (slack -916 ps on ``test_so[3]``). The
mission-mode constraints now bound paths from core and fabric registers to ``test_so`` by one test
period, because the tester samples them only in shift.

Checks
------

::

  PASS chains of group 0 differ by at most one cell: [603, 603, 602, 602]
  PASS chains of group 3 differ by at most one cell: [606, 606, 606, 606]
  PASS scan_shift: 16 chains shifted 64 pattern bits with the described lengths

The floorplan check's chain walk stopped at the first buffer that repair had put on a chain and read
chains of length 0. It now follows buffers. The scan shift simulation ran on the final netlist.
