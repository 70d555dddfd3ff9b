.. ============================================================================
.. r20_release_pass.rst  -  run R20, base pass from a clean checkout
.. ============================================================================

=================================================
R20: base pass from a clean checkout of 310cab6
=================================================

1. Run
======

R20 is ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of commit
310cab6, with an empty build folder and an empty HOME, started at 18:37. The
flow ran at its pinned thread counts (8 threads, 14 for the detailed router
and the route repair stage), and the machine ran nothing else beside it
during detailed routing.

The stages up to detailed route ran unchanged from 310cab6. The route
repair stage stopped twice on router faults, was rewritten (commits
6da42fe and 514df7a, section 4), and was started again with
``make signoff-base SIGNOFF_FLAGS=--record`` on the same build folder after
each fix. The content stamps kept every earlier stage, whose sources did
not change.

2. Synthesis to detailed route
==============================

Synthesis to antenna repair took 36 minutes (global placement 20). Every
figure at global route repeats R18 and R19 (setup -0.170 ns, TNS -0.7 ns,
hold 0.038 ns, no overflow, 2 antenna nets).

The detailed router's markers by round are given in the following table.
The first call reached zero after 22 rounds in 60 minutes, against R15's
32 rounds at 6 threads.

===== ============ ===========
Round Markers      Minutes
===== ============ ===========
0     101,197      8.2
1     75,902       7.9
2     72,071       7.9
3     16,550       12.9
4     2,909        5.0
5     1,147        2.5
8     270          1.8
12    97           1.9
17    18           0.9
21    0            1.6
===== ============ ===========

The antenna repair that follows detailed route (RV-03) ran three times, as
the flow now allows. Each call restarted the router, which ended clean
every time:

====== ======================= ======================= ==============
Call   Antenna nets before     Router's first round    Rounds to zero
====== ======================= ======================= ==============
1      230                     25,240                  12
2      35                      7,831                   9
3      15                      3,205                   8
after  10 nets (12 pins)       -                       -
====== ======================= ======================= ==============

Detailed routing with its three antenna calls ended at 21:06, 2 hours 2
minutes after the router started. The routed database has no router
marker, 3.48 m of wire and 665,471 vias.

3. Route repair stage
=====================

The stage extracts the routed design and repairs setup, hold and the
electrical limits in up to three rounds. On R20's database the extraction
gave setup -0.182 ns (TNS -1.01 ns) and hold 0.029 ns, and the first
repair round changed 68 cells and 167 nets.

Three faults of the stage showed on this database, each fixed before the
next start of the stage:

- The first start ran the stage of 310cab6, which repaired, routed and
  extracted in one session. Its router stopped on DRT-1231 (a reset pin of
  ``u_sort/cand_mag[40]`` without an access point), and the stage released
  that net and called the router again in the same session. The second
  call stopped on a second reset pin, and the third ended its 64 rounds at
  1,116 markers (982 shorts) with no progress after round 6. A fresh
  session from the same database, with both reset nets released, fell to
  18 markers in five rounds. The stage now runs each step in a session of
  its own and starts the router again from the pre-route database with the
  nets of pins without an access point released (6da42fe). Cells within
  two sites of a changed cell also have their signal nets routed again
  (514df7a), which did not remove the first DRT-1231.
- A restart from the router's own output stopped on DRT-0206 (clock net
  ``clock_entry_clk``, a pin not reached). Restarts now begin from the
  pre-route database (514df7a).
- The last session of the stage lacked ``check_supplies``, which the
  stage's load script defines (3055f7e). Its final check step was run
  alone on the stage's routed database, so that the repair and route steps,
  whose scripts had not changed, were not repeated.

The second start (R20a below) ended clean in the router. One repair round
changed 68 cells and 167 nets plus 120 neighbouring nets, the router
restarted once on the same DRT-1231, and three antenna calls took the
count from 25 to 7 to 5 nets. Its extraction then read setup +0.072 ns and
hold 0.057 ns, so no second round ran.

4. Sign-off of R20a
===================

``signoff run`` on R20a's GDS took about 25 minutes at 4 jobs. Its failing
and open checks are given in the following table.

============ ============ ==================================================
Check        Result       Cause
============ ============ ==================================================
antenna      5 nets       3 in lane 1 and lane 0 on met3 (ratio up to 5,187
                          against 2,952 with diodes)
parasitics   fail         ``clock_entry_clk`` has partial parasitics
lvs          fail         ``clock_entry_clk`` in two pieces
routing      fail         ``clock_entry_clk`` open, two met4 min-area marks
drc          fail         the same two met4 stubs (m4.4a)
slack        -0.091 ns    12 endpoints in the peak sorter
                          (``u_sort/magnitude`` to ``u_sort/cand_mag``)
electrical   369 slews    ss, worst ``u_sss/_14015_/Y`` 1.824 ns against
                          1.492 ns; 11 capacitance misses
clocks       pending row  the tt clock slew row of R15 no longer fails, so
                          the row must go
============ ============ ==================================================

The clock trunk from ``clock_entry`` (north-east corner) to the seven root
buffers ran 472 um on met4 at x = 1,625.18 um after detailed route. The
route repair stage's antenna calls put three jumpers on routed nets, and
the met4 run of the trunk was left as a point with a via at each end. The
stage's repair on routed wires now adds diodes only (3067318).

The stage's one nominal extraction for both corners read +0.072 ns where
sign-off's slow extraction reads -0.091 ns, and its slews at ss were lower
than sign-off's. The stage now extracts the slow corner with the kit's
maximum RC rules and the fast corner with the minimum ones (3067318). On
the same routed database this reads setup -0.379 ns and hold 0.036 ns
before repair, against -0.182 ns and 0.029 ns with the nominal rules.

Routing, LVS and DRC pass apart from the trunk, and lock, design, size,
structure, crossings, placement, equivalence, grid, bench, coverage,
macros, IR, exceptions, constrained, sdc, corners and gate-level
simulation pass.

5. Own checks of R20a
=====================

The project's own checks ran on R20a's final database after the sign-off
command, with sign-off's slow extraction for the clock and ECO checks.

================= ======= ====================================================
Check             Result  Figure
================= ======= ====================================================
check-scan        PASS    16 chains flushed, 10,895 flops, 718 to 719 a chain
check-xprop       PASS    outputs known for 40 hclk cycles after reset
check-cells       PASS    70,054 instances after synthesis, ceiling 72,000
check-outline     PASS    core 1.501, die 1.493, 143 pins on their sides
check-utilization PASS    44.21% against 44 +- 1
check-clock       PASS    insertion 2.881 ns, skew 0.511 ns over 10,800 pins
check-eco         FAIL    engine 0 loop stage slack 1.331 ns over 33
                          endpoints, against 1.5 ns
================= ======= ====================================================

The clock tree meets its limits on the routed, extracted design for the
first time (RV-05), and sign-off's clocks check fails only on the pending
row of R15's tree, which no longer applies and has been removed. The loop
stage of combiner engine 0 has 1.331 ns of slack with the extracted
wires, where the placement estimate of R13 gave more than 1.5 ns.

6. ECO stages on R20a
=====================

Both ECO stages ran on R20a's final database with sign-off's extraction of
it. The counts before routing are given in the following table.

======================== ============ ============
Figure                   ECO 1        ECO 2
======================== ============ ============
Cells added              131          85
Cells moved or resized   0            0
Cells removed            89           64
Nets routed again        498          -
Setup after repair (ns)  -0.091       -0.091
Hold after repair (ns)   0.055        0.055
======================== ============ ============

The worst setup path after repair is the base's, in the peak sorter. Each
router restarted once on the base's DRT-1231 at ``u_sort/cand_mag[40]``
and then stopped on DRT-0206, because the base's clock trunk was already
open. Neither ECO reached fill or sign-off on R20a.

7. Hand-off views of R20a
=========================

``make handoff`` built the base's views from R20a's final database with
sign-off's extraction, and ``check-handoff`` passed on them (14 views
complete and consistent). Its summary lines are the following:

.. code-block:: text

   liberty     ss_100C_1v60: 51 registered outputs, worst clock-to-output 5.366 ns at scan_out[3]
   liberty     tt_025C_1v80: 51 registered outputs, worst clock-to-output 2.941 ns at scan_out[14]
   liberty     ff_n40C_1v95: 51 registered outputs, worst clock-to-output 1.884 ns at scan_out[14]
   timing      ss_100C_1v60: setup -0.091 ns, hold 0.376 ns, parasitics signoff
   timing      tt_025C_1v80: setup 4.862 ns, hold 0.140 ns, parasitics signoff
   timing      ff_n40C_1v95: setup 5.238 ns, hold 0.055 ns, parasitics signoff
   check ir    pass (0.49325 % on VDD, 0.50325 % on VSS)

The slow setup and fast hold figures equal sign-off's. The manifest names
the checkout's commit (08ba68c), not the one whose stage built the
database. The views are not for hand-off, because R20a is not signed off.

8. Route repair stage with per-corner extraction (R20b)
=======================================================

The stage of 3067318 ran again on R20's routed database, with the slow
corner extracted at maximum RC and the fast corner at minimum RC, and
antenna repair by diodes only. Its rounds are given in the following
table.

======= ============= ============ ============ ================= ==============
Round   Setup (ns)    TNS (ns)     Hold (ns)    Cells changed     Antenna nets
======= ============= ============ ============ ================= ==============
before  -0.379        -8.39        0.036        -                 -
1       -0.028        -0.03        0.055        80 (205 nets)     29, 6, 1
2       -             -            -            3 (10 nets)       -
======= ============= ============ ============ ================= ==============

Each round's router restarted once on the DRT-1231 of ``net6556``. The
second round's router then stopped on DRT-0206, because ``clock_entry_clk``
was already open in the first round's output, with no jumper put on it and
no diode on it. In that output the router had taken up both ends of the
trunk and left its 464 um met4 run as a point at (1,625.18, 1,104.00) um,
as in R20a. The open therefore comes from the router in a session loaded
from a saved database, not from the jumper, and RV-12 stays open. R20b
reached neither fill nor sign-off.

The per-corner extraction read the slow corner 0.197 ns worse than the
nominal one on the same database, and one repair round took setup from
-0.379 ns to -0.028 ns with hold at 0.055 ns.

Two probes started from R20b's first pre-route database, in a session of
their own, with the reset net of the DRT-1231 released. With an empty
incremental global route ahead of the router, the trunk's met4 run was
again a point after the router ended clean. With the trunk's wires also
removed, the router ended clean and the run stayed in one piece (met4 from
1,095.82 um to 1,567.74 um with one jog). The routers of both stages now
route the nets with a non-default rule whole before each call (5ba0cd2).
A third start of the stage (R20c) began at 01:07 with that change. After
its first router call the trunk's met4 run was in one piece. Its first
round changed 80 cells, its antenna calls took 29 nets to 9 to 4, and its
extraction then read setup -0.025 ns (TNS -0.03 ns) and hold 0.054 ns. The
second round stopped in timing repair on RSZ-0074 (``u_sort/net4270``, a
global route that reaches 6 of its 7 pins), so R20c reached neither fill
nor sign-off.

9. Not run
==========

- R20b stopped in its second round, so no database of the current stage
  has been signed off.
- Neither ECO revision has a routed database or a sign-off run.
- No hand-off view of an ECO revision was built.
