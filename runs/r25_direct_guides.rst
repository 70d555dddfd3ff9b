.. ============================================================================
.. r25_direct_guides.rst  -  run R25, route repair with guides over the pins' box
.. ============================================================================

========================================================================
R25: route repair of R24's detailed route with guides over the pins' box
========================================================================

1. Run
======

R24 (``runs/r24_mended_sources.rst``) failed sign-off on electrical through
a net that its route repair stage had routed again the long way round the
sorter's spot (section 8 there). R25 runs the route repair and later stages
again on R24's detailed route with 57f75ab, whose stages after detailed
routing give a net that an incremental global route makes longer than twice
its pins' half-perimeter plus 100 um guides over its pins' box
(``flow/guides_direct.tcl``, design review RV-30).

At 09:16 on 25 December R24's flow folder was copied whole to a build folder
of its own, so that R24's sign-off could finish in the first, and ``make
signoff SIGNOFF_FLAGS=--record`` started there from a fresh clone of 57f75ab
under ``env -i`` as in R24. The stamps up to ``droute`` held (57f75ab
changes no stage before route repair), and the route repair stage began its
journal afresh, since its stamp had changed.

2. Route repair, round 1
========================

The extraction and the first repair repeat R24's to the digit (setup -0.500
ns, hold 0.023 ns, loop stage 0.769 ns, 371 cells changed, 1,145 nets routed
again, 702 of them neighbours' nets). After the incremental global route, 51
of the 1,111 nets that it had routed got guides over their pins' box, among
them (guides against half-perimeter):

===================================== ============ ==========
Net                                   Guides (um)  HPWL (um)
===================================== ============ ==========
``met_rdata[33]``                     2,477        167
``u_regs/_2016_``                     607          63
``u_comb/g_engine[2].rotated_q[0]``   2,788        308
``u_met1/net7653``                    2,684        315
``u_comb/net6732``                    3,126        409
``u_comb/g_engine[2].rotated_q[4]``   2,794        383
``scan_enable_top_1_net``             3,650        1,562
``net9540``                           4,312        1,653
===================================== ============ ==========

So the detours of R24's later rounds were already made in its first round.
The router session's first call then did not converge as R24's had, in
markers after each of its rounds:

====== ========================================================================
Run    Markers after rounds 0 to 9 of the first call of round 1
====== ========================================================================
R24    14,788, 4,853, 4,177, 1,281, 780, 611, 435, 412, 312, ... (0 at round 15)
R25    19,069, 8,047, 7,353, 4,355, 3,837, 3,621, 3,451, 3,335, 3,308, 3,299
====== ========================================================================

The run was stopped at 09:53 in its tenth round. The probe behind the fix
had given four nets of 315 to 497 um of half-perimeter their box on R24's
finished route repair database, and the router had routed them in one call
to 392 to 574 um with no marker left; 51 nets at once, some of them trees
over 1.5 mm wide (``scan_enable_top_1_net``, ``net9540``) and every box on
li1 to met5, is another load on the sorter's spot.

3. Probes of the bound
======================

Two probes on R25's own first-repair database (``5_3_eco_repair_1.odb``)
ran the router's first call alone at 7 threads: one with the boxes kept on
met1 to met5 and li1 only in each pin's global-route cell, one as R25 had
them. After their second round they stood at 9,475 and 8,047 markers, so
the boxes' li1 layer is not the cause, and both were stopped.

The bound was then narrowed to nets whose pins span at most 600 um and
whose guides exceed three times their half-perimeter plus 100 um (6c4a76a).
The route repair session of round 1 run again with it on R24's detailed
route gave 22 nets their box, and the router's first call on its result at
14 threads stood at these markers after rounds 0 to 6:

======== ==============================================================
Call     Markers after rounds 0 to 6
======== ==============================================================
R24      14,788, 4,853, 4,177, 1,281, 780, 611, 435
22 boxes 15,901, 5,489, 4,979, 1,934, 1,495, 1,387, 1,259
======== ==============================================================

It was stopped there. The sorter's spot is full in fact, and a box lets a
net through it that the global router had sent round; the route repair
stage, which routes about a thousand nets a round, therefore keeps the
global router's guides (0d0647a), and the boxes stay in the closing stage,
for the few nets that are still over the slew limit then, and in the ECO
stage's sessions, for the ECO's own nets.

4. Not run yet
==============

The closing stage with its SRAM repeaters (6d9558f), fill, sign-off and the
ECO stages have not run on R25. Their next run, R26, started at 10:38 in the
same build folder from 0d0647a: synthesis on its new stamp, then route
repair afresh, whose stamp changed; its record follows when it has run.
