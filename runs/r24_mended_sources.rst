.. ============================================================================
.. r24_mended_sources.rst  -  run R24, the base of the mended sources
.. ============================================================================

===============================================================
R24: the base of the mended sources, from an empty build folder
===============================================================

1. Run
======

R24 lays out the sources of 39d4db1, whose RTL mends the ABORT lost at the
end of an AUTO capture, the idle STATUS cycle at the handover and the
hresetn runt (design review RV-26 to RV-28), and whose flow stops detailed
routing on global-route overflow (RV-02) and has the closing stage size the
drivers of SRAM pins over 0.5 ns (RV-29). It is ``make
build/flow/final/6_final.gds`` on a fresh clone of 39d4db1 with an empty
build folder, under ``env -i`` with PATH, PDK_ROOT, FLOW_HOME, PYTHON_EXE, an
empty HOME and TERM=dumb, started at 18:40 on 24 December. The base's
sign-off, its own checks and the ECO stages follow as ``make signoff
SIGNOFF_FLAGS=--record`` in the same build folder, where the content stamps
keep every finished stage.

A first start at 18:18 from a6ff449 was stopped in global placement after
22 minutes, because the bench's new handover sweep was then moved from a
run of its own into capture_rules, and the bench's run list in
``design.json`` is a synthesis input. Nothing of that start was kept.

2. Synthesis to detailed route
==============================

Synthesis to antenna repair took 32 minutes at 8 threads, and the detailed
router started at 19:12 at 14 threads. The figures are given against R23
(sources of 676f311) in the following table.

=================================== ================ ================
Figure                              R23              R24
=================================== ================ ================
global-route overflow               0                0
setup after global-route repair     -0.170 ns        -0.158 ns
hold after global-route repair      0.038 ns         0.052 ns
antenna nets after route repair     -                6
router markers, rounds 1 to 3       101,197, 75,902, 106,639, 83,151,
                                    72,071           78,342
=================================== ================ ================

The incremental global route before the router now runs without
``-allow_congestion`` and passed, so the stage saw no overflow. The picture
``r24_global_route.png`` marks in red the 3 edges of the router's
congestion report, which it writes after its first extra rounds; the final
route has no overflow on any layer (GRT-0096, total 0).

The router took 33 rounds to no marker (R23: 22), ending at 21:48. Its
markers stayed near 220 to 450 from the 13th to the 17th round, all met1
and met2 shorts and spacing in two spots of the peak sorter (x about 1,700
um, y 550 um, and x 1,350 um, y 400 um), which then cleared. The first
antenna check found 216 nets (R23: 230), and the route after their repair
started with 27,719 markers and stood at 363 at 22:32, when this record was
written; the second and third antenna checks were still to come.

3. Not run yet
==============

Route repair, the closing stage, fill, the base's sign-off and own checks,
and both ECO stages had not run when this record was written.
