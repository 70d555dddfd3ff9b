.. ============================================================================
.. r11_place_density.rst  -  placement density 0.62, commits 9addc5e and 292a83f
.. ============================================================================

==============================================================
R11 Placement density 0.62, commits 9addc5e and 292a83f
==============================================================

R09's first detailed round left 72,519 met1 shorts among 127,545
violations, while its rows averaged 57% after scan: the placer's target of
0.70 let 116 of 571 squares of 50 um pass 75%, up to 93% beside the
front-end pins and in the strip south of the FFT store. R11 repeats R09 from
the floorplan, at 8 threads, with ``PLACE_DENSITY`` 0.62 (commit 9addc5e).
It ran beside R09's detailed route. Commit 292a83f lets the placement
report accept a route with no overflow, for which the router writes no
congestion file.

=============================================== ============== ==============
Figure                                          R09 (0.70)     R11 (0.62)
=============================================== ============== ==============
Timing-driven repair at placement (um2)         +3,807         +3,344
Setup WNS after detailed placement (ns)         -0.050         +0.018
Setup WNS after scan stitching (ns)             -0.225         -0.165
Rows after scan, taps included                  57.1%          57.0%
Densest 50 um square after scan                 93.3%          87.3%
Squares over 75% after the tree (of 571)        -              100
Setup WNS / hold WNS after the tree (ns)        -0.112 / 0.023 +0.027 / 0.035
check-floorplan on the stitched database        -              every item passes
Global-route overflow (edges)                   40             23
Setup WNS before / after global-route repair    -1.483 /       -1.036 /
(ns)                                            -0.038         -0.035
=============================================== ============== ==============

The global route of R11:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            333815        172038           51.54%             1 /  0 / 1
   met2            316338        167596           52.98%             0 /  0 / 0
   met3            243865         96079           39.40%             1 /  1 / 21
   met4            149425         36109           24.17%             0 /  0 / 0
   met5             32175          7736           24.04%             1 /  0 / 1

The lower target spreads the densest squares only a little, since the
placer's target applies to its own bins and the mean is already 57%, but
every figure above is as good or better than R09's, so commit 764afe5 takes
it onto the main line. Antenna repair took 10 minutes (R09: 23) and left
2 net violations; setup was then -0.224 ns (TNS -1.9 ns) and hold
-0.040 ns with global-route parasitics.

The first detailed round was no better than R09's: 25,047 violations at
half way and 53,129 at 70%, against R09's 56,665 at 60% and 70%. The met1
shorts therefore do not come from the densest squares alone. The round was
still running when this record was written.
