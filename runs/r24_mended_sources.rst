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

3. Second part
==============

The working session ended at 22:40 with the router in its route after the
first antenna repair, and the stage was lost with it: the detailed-route
stage is one OpenROAD session and writes its database only at its end. The
build folder kept every stage up to ``5_1_grt.odb``. At 23:05 the same
command started the detailed-route stage again in the same folder, from the
clone moved to bcbac56, whose changes from 39d4db1 touch no stage's
sources (checks, documents, the pending list and mutant proofs), so every
stamp up to the router's held. The router's first round again ended with
106,639 markers, the first part's figure, and the stage repeated the first
part in every figure that both reached (216 nets at the first antenna
check, 27,719 markers at the start of the route after it).

The stage's four router calls took 33, 22, 13 and 10 rounds, each to no
marker; the antenna checks before the second to fourth calls found 216, 43
and 11 nets, and 6 nets remained at the end (the route repair and closing
stages mend those). The last route has 3,462,356 um of wire and 667,627
vias, and the stage wrote ``5_2_route.odb`` at 04:04 on 25 December, five
hours after it started. For part of that time the global-route trials of
section 4, the probe of section 5 and a CI run shared the machine, so the
time is not the stage's alone.

The checkout then moved to 5025b66, whose changes from bcbac56 touch the
route repair, closing and ECO stages and no stage up to the router (every
stamp up to ``droute`` unchanged), and ``make signoff SIGNOFF_FLAGS=--record``
started at 04:13 in the same build folder with the route repair stage.

Before the route repair stage begins, the clone moves to the commit that
adds the stage journals and the wire-keeping guide refresh for the base's
route repair and closing stages (section 4); those change the stamps of
those two stages only, which had not run.

4. Global-route reserve trial
=============================

The router's first round has about 100,000 markers, and its late rounds
spend 5 to 8 minutes each on a few hundred markers in two spots of the
sorter, so two larger global-route reserves were tried from R24's clock
tree database (``4_cts.odb``) in scratch build folders, each through the
global-route stage, with the reserve set in every stage after placement.
The placement does not read the reserve, so only the global route and what
follows change. The figures are each stage's own log.

====================== ==================== ==================== ======================
Figure                 R24 (0.30, 0.25,     Trial A (0.45, 0.35, Trial B (0.60, 0.45,
                       0.10)                0.10)                0.20, 0.15, 0.10)
====================== ==================== ==================== ======================
met1 to met5 capacity  287,350, 328,724,    220,531, 270,786,    151,777, 238,516,
after reserve          289,200, 195,044,    289,200, 195,044,    256,094, 168,184,
                       32,331               32,331               32,331
overflow after the     0 (3 edges in the    15 (14 edges, all at not cleared; the
first route and its    report)              x 1,700 to 1,775 um) router dropped the
ten extra rounds                                                 trees' rules one net
                                                                 at a time
setup before, after    -1.010, -0.158       -0.993, -0.169       stopped
repair (ns)
antenna repair at      5,835 diodes, 6 nets 8,606 diodes, 21     stopped
global route           left                 nets left
====================== ==================== ==================== ======================

Trial B was stopped in its congestion rounds after 10 minutes, with eight
of the trees' rules dropped and overflow left. Trial A routed with overflow
left in the sorter's spot that slows the detailed router, and put half as
many diodes again. Neither reserve is taken: the spot is local, where a
larger reserve on every edge takes capacity that the block as a whole does
not have at 82% utilization of the core with its SRAMs. The detailed router
was not run on either trial. The trials' logs are not kept in the
repository.

5. ECO 2 patch probe at global route
====================================

In R23, ECO 2's new nets were routed up to 13 times their pins'
half-perimeter, and whether the guides or the detailed router made the
detours was not read (RV-23). ECO 2's first session (``eco_patch.tcl`` of
7f3b195, the patch, placement, first repair and incremental global
route) was run in a scratch build folder on R24's global-route database
(``5_1_grt.odb``, with its netlist written out as the base's), without the
base's sign-off extraction, which does not exist yet, so repair read
placement estimates alone. This is a probe, not the ECO stage: the base
had no detailed wires and none of the route repair stage's cells.

The session added 230 cells (90 tap buffers among them), removed 30 and
moved or resized none, and its incremental global route gave the 396
signal nets of the ECO 53,192 um of guides for 48,859 um of half-perimeter.
Two nets have guides over twice their half-perimeter plus 100 um, both
54-pin nets whose tree spans them (``engine_rst_n`` 1,062.6 um for 471.2
um, ``u_regs/net8028`` 979.8 um for 426.1 um); every 2-pin tap net's
guides are within one global-route cell of its half-perimeter. On this
database the global route therefore makes no detour of R23's kind. Whether
the detailed router or its antenna passes make them is measured in the next
ECO stage, which reports the ECO's nets after each of its router calls.

6. Route repair, first round
============================

The route repair stage began its journal (``5_3_eco.journal``) and extracted
the routed database at both corners; its first repair session then read:

.. code-block:: text

   guides: 1334 nets with a diode routed again globally, 1334 detailed wires kept
   round 1: setup -0.500 ns, hold 0.023 ns, loop stage 0.769 ns
   round 1: 702 nets of neighbouring cells routed again
   round 1: 371 cells added or resized, 1145 nets routed again

R23's first round read setup -0.379 ns, hold 0.036 ns and a loop stage of
0.976 ns, and changed 293 cells. With the wires kept, the 1,334 nets with a
diode keep their routes, and the router session routes the 1,145 nets that
the round changed or released. That router session was running at 04:20
on 25 December, when this record was last written.

7. Not run yet
==============

The working session's end stops the route repair stage in its first router
session; its journal keeps the extraction and the first repair, and the
next ``make signoff`` in the same build folder goes on from there. The
rest of route repair, the closing stage, fill, the base's sign-off and own
checks, and both ECO stages have not run.
