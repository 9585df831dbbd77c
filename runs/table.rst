Runs
====

Timing is the slow corner (SS, 0.63 V, 100 C) of the last stage that each run reached, in mode
``func`` up to run 05 and with the layout constraints (``constraints/flow.sdc``) from run 06 on; hold
is the worst of both corners. Up to placement the clocks are ideal and the wires estimated; routed
figures rest on extracted wires. Area is the synthesized Liberty area including the ten macros, whose
views are typical only, so every figure that passes through a macro is an estimate; the layout's
areas are in the run records. Overflow is global placement's final density overflow up to run 05
and global routing's from run 08 on. DRC counts the router's markers. Runs 16 and 17 are release
1.1, the tenant-hold ECO on the routed 1.0 database: their area and cells are the 1.0 synthesis
that the layout carries, to which the ECO adds 94 cells; the ECO routes only its own nets, so no
overflow is reported. Runs 18 to 20 are release 1.2, implemented again from the folded RTL with 61
spare clusters: their timing is the sign-off's worst setup and hold of every mode and corner (the
record run for 18, the release runs for 19 and 20), and run 18's overflow is the 38 tracks that global
routing's final congestion report left, which detailed routing cleared; runs 19 and 20 did not read it.
Run 21 on is release 1.3, the metal-only hold-stall ECO on 1.2's routed database: every 1.2 cell stays, so
area and cells are 1.2's synthesis, and the ECO routes only its own 56 nets with no global-route overflow
report; timing is the sign-off's worst setup and hold of every mode and corner on the ECO layout.
Run 24 lays out release 1.3's function again with three repairs: its timing is the sign-off's worst
setup and hold of every mode and corner, and its overflow global routing's final report, which
detailed routing cleared.

====================================================  ==================  ========  ========  =========  ========  ===  ==========  ======
Run                                                   Stage reached       WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC  Area (um2)  Cells
====================================================  ==================  ========  ========  =========  ========  ===  ==========  ======
`01 <01_first_placement.rst>`_                        detailed placement  +15.1     0         +1.4       not kept  n/a  14,414      53,520
`02 <02_wrapper_case_analysis.rst>`_                  constraints check   n/a       n/a       n/a        n/a       n/a  14,414      53,520
`03 <03_placement_density.rst>`_                      detailed placement  -36.7     -175.7    +7.9       0.099     n/a  14,368      53,021
`04 <04_equivalence_open_values.rst>`_                equivalence         -36.7     -175.7    +7.9       0.099     n/a  14,368      53,021
`05 <05_ci_pass_through_placement.rst>`_              floorplan check     -53.2     -592.2    +10.1      0.099     n/a  14,000      50,217
`06 <06_barred_cells_and_outline.rst>`_               detailed placement  +62.8     0         -6.9       0.100     n/a  13,979      49,955
`07 <07_scan_stitching.rst>`_                         clock tree          +4.5      0         +20.0      n/a       n/a  13,979      49,955
`08 <08_clock_tree_and_routing.rst>`_                 ECO and GDS         +21.3     0         +19.7      0         0    13,983      50,210
`09 <09_first_signoff.rst>`_                          sign-off            +21.7     0         +0.8       0         0    13,983      50,210
`10 <10_power_grid.rst>`_                             ECO and GDS         +0.2      0         +5.2       0         0    13,983      50,210
`11 <11_register_file_grid_and_second_signoff.rst>`_  sign-off            -2.3      -2.7      +3.9       0         0    14,017      50,681
`12 <12_fixed_outline_and_audit_time.rst>`_           sign-off            +35.4     0         +11.2      0         0    13,998      50,345
`13 <13_slew_pass_and_shift_audit.rst>`_              sign-off            +35.4     0         +11.2      0         0    13,998      50,345
`14 <14_clock_buffers_and_release.rst>`_              release sign-off    +56.7     0         +18.5      0         0    13,998      50,345
`15 <15_release_repeat_and_handoff.rst>`_             release sign-off    +56.7     0         +18.5      0         0    13,998      50,345
`16 <16_tenant_hold_eco.rst>`_                        ECO and record      +56.8     0         +18.7      n/a       0    13,998      50,345
`17 <17_release_1_1.rst>`_                            release sign-off    +56.8     0         +18.7      n/a       0    13,998      50,345
`18 <18_release_1_2_implementation.rst>`_             record sign-off     +54.2     0         +9.3       38        0    13,990      50,230
`19 <19_release_1_2.rst>`_                            release sign-off    +63.2     0         +3.5       not read  0    13,990      50,230
`20 <20_release_repeat_and_handoff.rst>`_             release sign-off    +63.2     0         +3.5       not read  0    13,990      50,230
`21 <21_hold_stall_eco.rst>`_                         ECO and checks      +63.2     0         +3.5       n/a       0    13,990      50,230
`22 <22_record_1_3.rst>`_                             record              +63.2     0         +3.5       n/a       0    13,990      50,230
`23 <23_release_1_3.rst>`_                            release sign-off    +63.2     0         +3.5       n/a       0    13,990      50,230
`24 <24_repairs_layout.rst>`_                         partial sign-off    +69.5     0         +7.0       50        0    14,008      50,599
`25 <25_whole_signoff_1_4.rst>`_                      whole sign-off      +69.5     0         +7.0       50        0    14,008      50,599
`26 <26_whole_signoff_pass.rst>`_                     whole sign-off      +69.5     0         +7.0       50        0    14,008      50,599
====================================================  ==================  ========  ========  =========  ========  ===  ==========  ======
