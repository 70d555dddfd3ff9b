.. ============================================================================
.. r19_clean_pass.rst  -  run R19, make signoff from a clean checkout
.. ============================================================================

=====================================================
R19: make signoff from a clean checkout of 2d33ec3
=====================================================

1. Run
======

R19 is ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of commit
2d33ec3, with an empty build folder and an empty HOME. The commit adds the
repeated antenna repair after detailed route to the flow of R18 (section 4).
The flow ran at its pinned thread counts, 8 threads for every stage and 14
for the detailed router and the route repair stage. The machine shared its
cores with a CI run of the same commit during detailed routing.

R19 did not reach sign-off in its session. It was stopped in the detailed
router, so this record gives the stages up to global route in full and the
router's rounds 0 to 12. No figure of this run goes into ``runs/signoff.csv``.

2. Synthesis to global route
============================

The stages from synthesis to antenna repair took 53 minutes, of which global
placement took 31. Their figures are given in the following table against
R18, which ran the same stages in a working build at commit afad557.

================================================ ============== ==============
Figure                                           R18            R19
================================================ ============== ==============
Utilization of the core                          44.21%         44.21%
Setup WNS / TNS after the clock tree (ns)        +0.034 / 0.0   +0.034 / 0.0
Hold WNS after the clock tree (ns)               -              0.057
Global-route overflow (edges)                    0              0
Setup WNS before global-route repair (ns)        -0.937         -0.937
Setup WNS / TNS after antenna repair (ns)        -0.170 / -0.7  -0.170 / -0.7
Hold WNS after antenna repair (ns)               0.038          0.038
Antenna violations after repair (nets)           2              2
================================================ ============== ==============

Every figure repeats R18's, so the checkout's flow gives R18's database
from the sources alone. The final congestion report has no overflow on
any layer:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            287140        154477           53.80%             0 /  0 /  0
   met2            328724        154257           46.93%             0 /  0 /  0
   met3            289200        118357           40.93%             0 /  0 /  0
   met4            195044         40769           20.90%             0 /  0 /  0
   met5             32331          7189           22.24%             0 /  0 /  0

The picture ``r19_global_route.png`` marks in red the edges that the
router's congestion report lists. These are edges that overflowed by one
track in an early round, and the extra rounds removed them. They lie along
the west mouth of gap 2 (x about 1,610 to 1,640 um), among metric read data,
sorter and combiner nets, as in R16. Two nets stay over the side-area
ratio of 400 after repair at global route (``hwdata[9]`` at 718 and
``g_lane[0].u_lane/_00051_`` at 447). Their global-route wires are not the
router's, so the check that counts is the one after detailed route.

3. Detailed route
=================

The detailed router started from R19's global route at 15:10 and ran at 14
threads. Its markers by round are given in the following table against
R15's first call, which ran at 6 threads on R13's netlist.

===== ================ ================ ================
Round R15 markers      R19 markers      R19 minutes
===== ================ ================ ================
0     100,322          101,197          17.7
1     74,954           75,902           21.6
2     71,764           72,071           19.3
3     18,049           16,550           31.4
4     4,370            2,909            -
5     1,999            1,147            -
7     802              368              -
8     636              270              -
10    265              139              -
12    -                97               -
===== ================ ================ ================

The first rounds follow R15's closely, and R15's router ended clean after
32 rounds, but R19's end is not known. Its first four rounds took 90
minutes at 14 threads while a CI run shared the machine, and rounds 4 to
12 took 55 minutes more. From round 4 R19 is below R15 at every round. R15's whole first
call took 2 hours 36 minutes at 6 threads.

4. Change under test
====================

R15 left 50 nets over the antenna ratio after its one repair after
detailed route. The router's second call put new wires on nets that the
first repair had not seen. The flow now repeats the repair and the router's
call while nets remain and their count falls, at most three times, both
after the first detailed route and in the route repair stage
(``flow/detail_route.tcl``, ``flow/route_eco.tcl``). R19 did not reach this
step, so the change is not yet shown to work.

5. Not run
==========

The antenna repair after detailed route, the route repair stage, fill,
GDS, the ``signoff run`` and the project's own checks did not run in R19.
The routed picture, the extracted timing, check-clock on the routed design
and every sign-off figure are therefore missing. The next pass must start
``make signoff`` on a clean checkout at the beginning of its session,
because the whole pass (about 53 minutes to global route, the router's
rounds, the route repair stage and a sign-off run of about 36 minutes) takes
most of one.
