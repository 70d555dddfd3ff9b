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
hresetn runt (design review RV-26 to RV-28), whose detailed-route stage
runs its incremental route without ``-allow_congestion`` (RV-02; that alone
proved no guard, section 2), and whose flow has the closing stage size the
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
``-allow_congestion`` and passed; with no scan-link delay cell inserted it
changed no net, and such a route judges no overflow (found later, design
review RV-02). The picture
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

5025b66's flow adds the stage journals, the wire-keeping guide refresh of
the base's route repair and closing stages and the ECO stage's repair after
routing, and so changes the stamps of the route repair, closing and later
stages only, none of which had run.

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

6. Route repair
===============

The route repair stage began at 04:13 on 25 December (journal
``5_3_eco.journal``), extracted the routed database at both corners and
ran its first repair; the working session's end then stopped it in its
first router session. At 05:17 ``make signoff SIGNOFF_FLAGS=--record`` was
started again in the same build folder from a fresh clone of 9702094,
whose changes from 5025b66 are documents only (every stamp unchanged). The
journal passed over the extraction and the first repair, and the stage
ended at 08:15. Its rounds are given in the following table (the stage's
own extraction before each round's repair; antenna nets after each route
of the router session's passes).

======= ========== ========= ========== ======= ============ ===================== ============
Round   Setup (ns) Hold (ns) Loop       Cells   Nets routed  Antenna nets after    Diodes added
                             stage (ns) changed again        each route
======= ========== ========= ========== ======= ============ ===================== ============
1       -0.500     0.023     0.769      371     1,145 (702   66, 10, 3, 2, 1, 0    401
                                                neighbours)
2       -0.616     0.053     1.126      62      215 (162)    6, 1, 1, 0            26
3       -0.763     0.056     1.210      19      58 (38)      1, 0                  1
4       +0.076     0.056     1.576      report  -            -                     -
======= ========== ========= ========== ======= ============ ===================== ============

The stage changed 452 cells apart from its diodes, kept the wires of 1,334
to 1,399 nets with a diode in each round (RV-19), and ended with no net
over the antenna ratio and no DRT-1231 restart. R23's rounds read -0.379,
-0.022, +0.044 and +0.084 ns. In R24 the worst setup slack fell from round
to round while the total fell from -35.33 ns (round 2) to -2.39 ns (round
3): each round's worst path ran through a net that the round before had
routed again and that had come out several times longer than its pins'
span (section 8).

7. Closing stage
================

The closing stage ran from 08:15 to 08:54 at 10 threads, given in the
following table.

======= ========================================================= ===================== ===============
Round   Change                                                    Antenna nets after    Setup / hold
                                                                  each route            (ns) before
======= ========================================================= ===================== ===============
1       9 drivers sized up for slew in 11 steps (three SRAM       5, 4, 1, 1            +0.076 / 0.056
        address drivers and two long-wire buffers to buf_16)
2       ``u_fftmem/net7806`` (SRAM address, 428 um, 34 diodes)    2, 1, 0               +0.077 / 0.056
        split; 1 SRAM address driver sized up
======= ========================================================= ===================== ===============

Its checks read setup +0.077 ns, hold 0.056 ns, no TNS and no net over
the antenna ratio on its own extraction, and these pins over their slew
limits:

.. code-block:: text

   u_comb/_12367_/A                        1.50    2.38   -0.88 (VIOLATED)
   u_fftmem/u_sram/addr0[2]                0.50    1.19   -0.69 (VIOLATED)
   u_comb/g_engine[2].rotated_q[4]$_DFF_P_/Q    1.50    1.97   -0.47 (VIOLATED)
   u_fftmem/u_sram/addr0[3]                0.50    0.61   -0.11 (VIOLATED)
   u_fftmem/u_sram/addr0[5]                0.50    0.56   -0.06 (VIOLATED)

(the loads of ``u_comb/g_engine[2].rotated_q[4]`` and the diodes on it
read 2.38 ns, the driver's own pin 1.97 ns). The stage has no means for
either: the register is already the largest flop of its family, and the
split that it put into the SRAM address net gave that pin 1.19 ns where it
read 0.68 ns before.

8. Detours of nets routed again
===============================

Every signal net of the route repair stage's result was measured against
its pins' half-perimeter (``eco_wires.tcl``, after the fix of a3dbd24). 176
of 71,974 nets have guides or wires over twice the half-perimeter plus 100
um, against 154 of 71,881 in the detailed-route stage's result, where the
worst stand at 3.9 times (scan-enable leaves and wide trees). The worst
after route repair are nets that the stage routed again:

=================================== ==== ========== =========== ==========
Net                                 Pins HPWL (um)  Guides (um) Wire (um)
=================================== ==== ========== =========== ==========
``u_met1/net7653``                  14   315.2      2,684.1     2,666.2
``u_sort/net9474``                  4    365.5      2,663.4     2,645.9
``u_comb/g_engine[2].rotated_q[4]`` 8    383.1      2,794.5     2,756.5
``net9513``                         4    497.3      2,346.0     2,329.6
``u_comb/net7661``                  32   511.6      2,090.7     1,965.4
=================================== ==== ========== =========== ==========

The detailed wires follow the guides within 7%, so the detour is the
incremental global route's. The guides of ``u_sort/net9474``, whose pins lie
between x = 1,477 and 1,811 um at y = 607 to 636 um, run south to the
core's bottom edge (y = 21 um), east along it to x = 2,360 um, and back up
and west: the incremental router finds no capacity across the sorter's spot,
which the first global route filled to its limit, and takes the way round.
Two of these nets (``net9513`` and ``u_sort/net9474``) are the outputs of
long-wire buffers that route repair itself put in for slew, so that repair
and the detour feed each other. The ECO 2 probe of section 5 ran on the
global-route database, before any detailed wire existed, and so did not
see this; R23's ECO 2 detours (RV-23) fit it.

9. Sign-off of the base
=======================

Fill and the GDS followed at 08:55, and the base's sign-off ran from 08:55 to 09:35
(signoff 1.6d):

.. code-block:: text

   FAIL  rtl          7 of 8 items passed, 2413 s
           fail sync/hresetn: the design's JSON says "sync": true, but hresetn resets registers only asynchronously
   FAIL  electrical   13 of 19 items passed, 906 s
           fail slew/func/ss_100C_1v60: 8 pins over; worst u_comb/_12367_/A 2.389 ns (at most 1.5), u_comb/_12440_/A 2.389 ns (at most 1.5)
           fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_comb/g_engine[2].rotated_q[4]$_DFF_P_/Q 455.3 fF (at most 341.5)
           fail slew/func/tt_025C_1v80: 6 pins over; worst u_comb/_12367_/A 1.506 ns (at most 1.5), u_comb/_12440_/A 1.506 ns (at most 1.5)
   figures: bench_pss_cycles=14237 synth_cells=70256 ... wire_length_um=3.4899e+06 power_mw=115.33 period_ns=13.333 setup_slack_ns=0.07538 hold_slack_ns=0.057225
   SIGNOFF FAIL ssb_search (not signed off): 27 passed; failed: rtl, electrical; not applicable: frozen, rebuilt, levels, faults, record

(the shift mode repeats the func mode's electrical misses). Every other
check passed, slack among them (setup +0.075 ns, hold +0.057 ns), as did
antenna, DRC, LVS, routing and IR. The two failures:

- electrical: the detoured net of section 8, ``u_comb/g_engine[2].rotated_q[4]``,
  whose 2,757 um of wire load the largest flop of its family with 455 fF.
  Mended for the next layout by guides over the pins' box (RV-30, 57f75ab).
- rtl: cf056df gave hresetn's register on hclk an asynchronous clear
  (RV-28), so that hresetn now resets registers only asynchronously, and
  design.json still declared it a synchronous reset. Mended in f3d65bb,
  which changes no netlist (synthesis reads design.json's file list alone).

Of the own checks, check-sram-slew failed (``u_fftmem/u_sram/addr0[2]`` at
1.194 ns, ``addr0[3]`` 0.61 ns and ``addr0[5]`` 0.56 ns at ss; 0.725 ns at
tt; every pin within 0.5 ns at ff), and scan, four-state, cells,
utilization (44.17%), outline, clock (3.072 ns insertion, 0.449 ns skew)
and check-eco passed. The SRAM pins are mended for the next layout in the
closing stage (208ea53): an antenna split into a macro pin goes beside the
pin, and a macro pin still over its limit behind the largest driver gets a
repeater beside it. The sign-off wrote its figures into the run's clone only;
the repository's ``runs/signoff.csv`` keeps R23's signed-off rows.

The routed layout is ``r24_routed.png`` (SRAMs in blue; ``u_fftmem``'s is
the one on the west edge, whose port-0 pins face the edge).

The ECO stages did not start: the run was stopped once the base's verdict
was written, because the ECO stage's wire measurement stopped on every
routed net (``eco_wires.tcl``, mended in a3dbd24) and the base had failed.
R24 ends here; its route repair and later stages run again as R25 with the
mends (``runs/r25_direct_guides.rst``).
