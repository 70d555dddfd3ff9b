.. ============================================================================
.. r05_ci_placement.rst  -  placement of commit f4dc196 from a clean clone
.. ============================================================================

=====================================
R05 Placement of commit f4dc196
=====================================

This run is ``.ci/run`` on a fresh clone of commit f4dc196 with an empty
``HOME``, followed by ``make place`` in the same clone. The CI run passed in
54.6 minutes: model tests (30 passed), ``signoff run --only
lock,design,bench,coverage,mutants`` (PARTIAL with every check run passing),
the LAGS = 5 simulation, the flow through global placement, ``signoff run
--early`` (PARTIAL, lock, placement, constrained, exceptions and sdc passing)
and ``make check-floorplan`` (every item passing, scan chains skipped because
they are not stitched).

The netlist has 70,412 cells and 663,575 um2 of standard cells, so the core
is 2,352.9 x 1,569.4 um at 43.94% utilization.

With ``hresetn`` now registered on ``hclk`` before it reaches the engine
(commit 195a898), no crossing fails any more. Timing after detailed
placement, at the slow corner with placement parasitics, scan flops, clock
gates, 5% OCV and 0.4 ns setup uncertainty:

.. code-block:: text

   setup WNS (slow)               -0.888 ns
   setup TNS (slow)                -23.7 ns
   hold WNS (fast)                -0.108 ns

   unit                    failing   TNS (ns)  WNS (ns)  worst path
   u_sort                       66      -20.8    -0.888  u_sort/square_q[0][59]/D
   u_sss                        20       -3.0    -0.426  u_sss/accumulator[3][18]/D

Global placement had ended at -0.823 ns. The WNS misses the 5% bound
(-0.67 ns) by 0.22 ns, in the peak sorter's squares: each is one adder tree of
16 rows into a register. Commit 07f2a00 splits the rows into two halves, each
into its own register; its placement is run R06.

Density and global-route overflow per region:

.. code-block:: text

   region                    cells (um2)   rows (um2)  density   overflow
   whole core                     960007      1387791    69.2%        315
   band                           730821       965605    75.7%        295
   strip north of FFT              60100        71775    83.7%         96
   strip south of FFT              60751        74385    81.7%        118
   channel buf2-buf3                   0            0     0.0%         10
   trunk channel                   68023        98407    69.1%          0
   AHB-Lite mouth                  58420        97801    59.7%          0
   gap 1                           51347        74321    69.1%         10
   gap 2                           48759        78037    62.5%          0

The layout picture of this run is ``runs/placed.png``.
