.. ============================================================================
.. r06_placement.rst  -  placement of commit 07f2a00
.. ============================================================================

=====================================
R06 Placement of commit 07f2a00
=====================================

Commit 07f2a00 sums each of the peak sorter's squares in two halves, each
into its own register, after R05 ended at -0.888 ns in those registers. The
run is ``make place`` (8 threads, 55 minutes) from synthesis.

The netlist has 70,113 cells and 667,967 um2 of standard cells, so the core
is 2,356.1 x 1,569.4 um (1.501:1) at 44.08% utilization.

Timing after detailed placement, at the slow corner with placement
parasitics, scan flops, clock gates, 5% OCV and 0.4 ns setup uncertainty:

.. code-block:: text

   setup WNS (slow)               -0.157 ns
   setup TNS (slow)                 -0.5 ns
   hold WNS (fast)                -0.104 ns

   unit                    failing   TNS (ns)  WNS (ns)  worst path
   u_sss                         4       -0.3    -0.157  u_sss/accumulator[0][48]/D
   u_sort                        2       -0.2    -0.082  u_sort/magnitude[0][63]/D

The placed WNS is within 5% of the period (-0.67 ns), so routing may start
from this netlist. The six failing endpoints are left for the repair after
the clock tree. Hold is judged after the clock tree.

Density and global-route overflow per region:

.. code-block:: text

   region                    cells (um2)   rows (um2)  density   overflow
   whole core                     959585      1392845    68.9%         83
   band                           720016       967952    74.4%         75
   strip north of FFT              59112        71775    82.4%         52
   strip south of FFT              61772        74385    83.0%          1
   trunk channel                   66125        99764    66.3%          0
   AHB-Lite mouth                  60861        99150    61.4%          0
   gap 1                           54392        74321    73.2%          0
   gap 2                                                               8

Against R05, total overflow fell from 315 to 83 edges-worth, most of it now
in the band north of the FFT store. The band stays at 74%, above the plan's
65% (DR-06).

Before and after the squarer split:

========================= ============= =============
Figure                    R05 (f4dc196) R06 (07f2a00)
========================= ============= =============
Setup WNS (ns)            -0.888        -0.157
Setup TNS (ns)            -23.7         -0.5
Hold WNS (ns)             -0.108        -0.104
Overflow                  315           83
Cells                     70,412        70,113
========================= ============= =============

Not run: the clock tree, routing and sign-off.
