Runs
====

Timing is the slow corner (SS, 0.63 V, 100 C) in mode ``func`` with placement parasitics and ideal
clocks, as the flow's detailed placement step reports it; hold is the worst of both corners. Area is
the synthesized Liberty area including the ten macros, whose views are typical only, so every
figure that passes through a macro is an estimate. No run has reached global routing, so overflow is
global placement's final density overflow and no DRC count exists yet.

========================================  ==================  ========  ========  =========  ========  ===  ==========  ======
Run                                       Stage reached       WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC  Area (um2)  Cells
========================================  ==================  ========  ========  =========  ========  ===  ==========  ======
`01 <01_first_placement.rst>`_            detailed placement  +15.1     0         +1.4       not kept  n/a  14,414      53,520
`02 <02_wrapper_case_analysis.rst>`_      constraints check   n/a       n/a       n/a        n/a       n/a  14,414      53,520
`03 <03_placement_density.rst>`_          detailed placement  -36.7     -175.7    +7.9       0.099     n/a  14,368      53,021
`04 <04_equivalence_open_values.rst>`_    equivalence         -36.7     -175.7    +7.9       0.099     n/a  14,368      53,021
`05 <05_ci_pass_through_placement.rst>`_  floorplan check     -53.2     -592.2    +10.1      0.099     n/a  14,000      50,217
========================================  ==================  ========  ========  =========  ========  ===  ==========  ======
