.. ============================================================================
.. r12_first_signoff.rst  -  routed pass and first whole sign-off, e7591c7
.. ============================================================================

========================================================
R12 Routed pass and first whole sign-off, commit e7591c7
========================================================

R12 takes R11's clock-tree database (commit 292a83f, placement density
0.62) through global and detailed route, fill, GDS and the whole
``signoff run``, followed by the project's own checks. ``make signoff
SIGNOFF_FLAGS=--record`` ran in the working checkout at commit e7591c7.
Every stage up to the clock tree has the same content stamp at e7591c7 as
in R11, so make took those databases from R11 and started at global route.
The run is therefore not a build from a clean checkout.

Commit e7591c7 changes two things against R11:

- The global router keeps 30% of met1, 25% of met2 and 10% of met3 to met5
  for the detailed router, against 20% on every layer. In R09's first
  detailed round met1 carried 40% of the wire (1,451,027 um) and 72,519 of
  the 127,545 violations were met1 shorts.
- The detailed router runs with 14 threads instead of 8. The count is part
  of the stage's stamp, since the router's result depends on it.

1. Global route and antenna repair
==================================

Three reserves were tried on R11's clock tree before the run, with global
route alone (``global_route -congestion_iterations 10``) at 4 threads. The
table gives the router's final report.

=============================== ========== ========== ========== ========
Reserve met1 / met2 / met3-5    met1       met3       Overflow   Time
                                demand     demand     (edges)    (min)
=============================== ========== ========== ========== ========
20% / 20% / 20% (R11)           172,038    96,079     23         3
30% / 25% / 10% (R12)           151,896    116,549    22         3
40% / 30% / 10%                 143,824    127,615    62         11
50% / 35% / 10% (stopped)       -          -          -          > 10
=============================== ========== ========== ========== ========

The second row moves 12% of met1's demand to met3 and met4 at no cost in
overflow, so R12 takes it. R12's global route is bit for bit the trial's:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            287724        151896           52.79%             1 /  0 / 2
   met2            299534        158957           53.07%             0 /  0 / 0
   met3            277003        116549           42.07%             1 /  0 / 19
   met4            175132         45646           26.06%             0 /  1 / 1
   met5             32175          7277           22.62%             0 /  0 / 0
   Total          1071568        480325           44.82%             2 /  1 / 22

================================================ ============== ==============
Figure                                           R11            R12
================================================ ============== ==============
Setup WNS before global-route repair (ns)        -1.036         -1.167
Setup WNS / TNS after repair (ns)                -0.035 / -     -0.113 / -11.0
Hold buffers inserted at global route            -              498
Antenna violations before / after repair (nets)  - / 2          1,225 / 1
Setup WNS / TNS after antenna repair (ns)        -0.224 / -1.9  -0.226 / -1.3
Hold WNS after antenna repair (ns)               -0.040         -0.022
================================================ ============== ==============

check-eco on R12's global-route database passes every item: loop stage
slack 2.408, 2.303 and 2.457 ns, and 952, 956 and 966 um2 of free rows
beside the three combiner engines. Engine 0's shortfall in R09 (826 um2)
came with R09's denser placement.

2. Detailed route
=================

The detailed router's rounds, against R09's at 8 threads. R09 was stopped
in round 4.

===== ================ ================ ============ ============
Round R09 violations   R12 violations   R09 (min)    R12 (min)
===== ================ ================ ============ ============
0     127,545          107,063          35           24
1     93,294           77,009           38           29
2     89,222           73,813           about 40     27
3     23,693           17,675           about 56     30
4     -                4,529            -            15
5     -                2,017            -            9
6     -                1,217            -            9
7     -                900              -            7
8     -                631              -            8
9     -                528              -            13.5
===== ================ ================ ============ ============

In round 0 met1 still carried 1,341,358 um of 3,513,083 um (38%), and
55,538 of the violations were met1 shorts, against 72,519 in R09. From
round 5 on the router used under three of its 14 threads: the last
violations lie in a few squares of 100 um, where each round's slowest
workers set its time. Of the 2,017 markers after round 5, 227 lie in the
square at (800, 500) um, where nets of the SSS unit, lane 1, the sequencer
and the FFT store meet, 367 in the two squares at (1500, 400) and
(1600, 400) beside the peak sorter, and 188 at (1200, 1000) on the
combiner's own nets.

A picture of the global-route database with the router's 2,017
markers after round 5 showed that they gather at the corners of the FFT store
in the middle of the band and at the mouths of the east channels between
the SRAM banks, where the placer has filled the rows up to the blockages.

The picture was made in the build folder and was lost with it when the
run was cut off; it is not in this record.

3. Logic checks of sign-off
===========================

While the router ran, the logic checks of sign-off were run on R11's
global-route database, which holds the same netlist, with a copy of the
configuration that names that database. size, structure, crossings,
equiv and gatesim passed. rtl failed:

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 2678 s
           fail registers: 258 of 10961 registers' next states differ from the RTL:
             u_sss.accumulator[1][10], u_sss.accumulator[1][11], ... and 253 more

Of the 258 registers, the 74 that ``points.txt`` names as differing are all
in ``u_sss.accumulator``, and the check also found 20 RTL registers and 134
netlist registers without a partner. Yosys's ``opt_mem_widen`` had turned
the eight
25-bit words of that register array into four of 50 bits, so that the
netlist's ``accumulator[1][10]`` holds bit 10 of word 2 and the check
compared it with the RTL's word 1. The bench passes on both netlists and
equivalence with the synthesized netlist passes, so the logic is the RTL's
and only the names are not (IM-09).

The fix is a canonicalization hook, ``flow/synth_keep_names.tcl``, that maps
every register array to flip-flops word by word before synthesis proper.
Its netlist has 70,187 cells (70,105 before), and the rtl check on a
database holding only that netlist passes all 7 items in 2,333 s, with every
register paired. Its notes say that 60 of 34,399 compare points rest on
20,000 random cycles instead of a proof, and that 96 SRAM data inputs are
unknown in the RTL's random cycles and so not compared there.

4. What was not reached
=======================

The run was cut off in round 10 of the detailed router, about three and a
half hours after it started, by the end of its session. Round 9 had left
528 violations. Antenna repair after detailed routing, fill, GDS, the whole
``signoff run``, the IR drop check and the project's own checks on a routed
database were not reached, and the build folder was lost.

Two changes follow for the next pass, R13, which starts from synthesis with
the register-name fix:

- soft blockages of 40 um beyond each corner of the FFT store's halo, where
  the markers gathered;
- eight router rounds instead of 30. Rounds 0 to 7 took about 2.5 hours and
  left about 900 markers; the rounds after that cleared about a hundred
  each in 8 to 20 minutes, with fewer than three of the 14 threads busy.
  What remains is for sign-off to show and for repair on the routed
  database.
