.. ============================================================================
.. r26_mended_flow.rst  -  run R26, R24's detailed route through the mended
..                         route repair, closing and ECO stages
.. ============================================================================

======================================================================
R26: R24's detailed route through the mended closing and ECO stages
======================================================================

1. Run
======

R26 takes R24's detailed route (``runs/r24_mended_sources.rst``) through the
route repair stage and everything after it with the flow of 26e31a6: the
closing stage's guides over the pins' box for detoured nets (design review
RV-30), its split beside the pin and repeaters beside SRAM address and mask
pins over 0.45 ns (RV-29), design.json's asynchronous hresetn (RV-31) and
the ECO stage's wire measurement (a3dbd24). The RTL is that of cf056df, as
in R24.

It is ``make signoff SIGNOFF_FLAGS=--record`` in R24's build folder (kept
under /var/cache as a copy, R25's folder), from a fresh clone under ``env
-i`` with PATH, PDK_ROOT, FLOW_HOME, PYTHON_EXE, an empty HOME and
TERM=dumb. It started at 10:38 on 25 December from 0d0647a; the working
session's end stopped it in the route repair stage's first router session,
with the stage's extraction and first repair in its journal. At 11:22 the
same command went on from a clone of 26e31a6, whose changes from 0d0647a
are documents only. Synthesis ran again at the start, because
design.json's declaration changed its input list's stamp, and gave the
same netlist, so no stage up to the detailed route ran again (RV-31).

The closing stage's first session stopped with an error (section 3), and
the stage, the base's sign-off and the ECO stages ran from 7c15c72: 26e31a6
with the closing stage's fix, the ECO stage's fix of section 5 and a
change of the ECO stage's log format. Those change no stamp of a stage up
to the route repair stage, so the closing stage alone began anew. 7c15c72
is a parent of the merge 3955b67 on main, whose other parent adds the
antenna stage's overflow guard (R27 shows it changes nothing on this
route).

2. Route repair
===============

The route repair stage repeated R24's in every figure that both logged:
the same setup, hold and loop stage slack before each round (-0.500,
-0.616 and -0.763 ns, then +0.076 ns), the same cells changed (371, 62
and 19) and nets routed again (1,145, 215 and 58), and the same antenna
nets after each route of the router sessions (66, 10, 3, 2, 1, 0 in round
1). Its input and script are R24's, and the stage repeats itself at 14
threads.

The stage ended at 14:56 with R24's result: 452 cells added or resized,
no net over the antenna ratio, setup +0.076 ns, hold +0.056 ns and loop
stage slack 1.576 ns on its own extraction.

3. Closing stage
================

The closing stage of 26e31a6 started at 14:56 and its first session
stopped at its first SRAM pin repeater: ``[ERROR EST-0104] inconsistent
parasitics state`` from ``insert_buffer``, because the session's
parasitics then came from the stage's SPEF. c97bb7f judges the SRAM pins,
the nets over the slew limit and the slack on the extraction first, and
then inserts the repeaters on placement estimates, as the antenna splits
already did. The stage began anew from 7c15c72 at 15:11 at 10 threads.

Its first round sized 11 drivers for slew, put a buf_4 repeater beside
``u_fftmem/u_sram/addr0[2]``, ``[3]``, ``[5]`` and ``[7]`` (0.637, 0.471,
0.494 and 0.502 ns before), routed 23 nets again and gave three nets
guides over their pins' box: ``u_comb/g_engine[2].rotated_q[4]`` (2,756 um
of wire for 383 um of half-perimeter), ``u_met1/net7653`` (2,684 um of
guides for 315 um) and ``u_sort/net9474`` (2,663 um for 368 um). The
router session's first route converged to no marker in about ten rounds
(96, 38, 20, 20, 0 in its last five) and left 3 nets over the antenna
ratio for its next pass.

The second round judged no pin over 1.35 ns (90% of the design's limit)
and put one more repeater beside ``addr0[1]`` (0.472 ns), and the stage's
checks after its third extraction read setup +0.075 ns, hold +0.058 ns, no
TNS, no pin over a slew or capacitance limit (the run-time views hold the
SRAM address and mask pins to 0.5 ns) and no net over the antenna ratio. Each router session ended with no
marker. Fill and the GDS followed at 15:49.

The routed layout is ``r26_routed.png``; at the picture's scale it does not
differ from R24's (the stages after the detailed route change a few
hundred cells and wires).

4. Sign-off of the base
=======================

The base's sign-off (signoff 1.6d, ``make signoff-base
SIGNOFF_FLAGS=--record`` from 7c15c72) ran from 15:49 to 16:28, beside the
ECO stages from 15:59:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 19 s
   PASS  structure    7 of 7 items passed, 41 s
   PASS  grid         7 of 7 items passed, 160 s
   PASS  placement    4 of 4 items passed, 184 s
   PASS  antenna      1 of 1 items passed, 255 s
   PASS  equiv        6 of 6 items passed, 263 s
   PASS  crossings    10 of 10 items passed, 293 s
   PASS  coverage     3 of 3 items passed, 461 s
   PASS  macros       11 of 11 items passed, 838 s
   PASS  lvs          11 of 11 items passed, 876 s
   PASS  bench        15 of 15 items passed, 916 s
   PASS  parasitics   3 of 3 items passed, 927 s
   PASS  electrical   19 of 19 items passed, 928 s
   PASS  corners      12 of 12 items passed, 928 s
   PASS  slack        48 of 48 items passed, 929 s
   PASS  exceptions   3 of 3 items passed, 1162 s
   PASS  clocks       16 of 16 items passed, 1162 s
   PASS  constrained  19 of 19 items passed, 1162 s
   PASS  sdc          23 of 23 items passed, 1162 s
   PASS  drc          3 of 3 items passed, 1224 s
   PASS  routing      6 of 6 items passed, 1276 s
   PASS  power        4 of 4 items passed, 1321 s
   PASS  ir           2 of 2 items passed, 1425 s
   PASS  gatesim      22 of 22 items passed, 1432 s
   PASS  mutants      2 of 2 items passed, 1769 s
   PASS  rtl          7 of 7 items passed, 2309 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ssb_search: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures: setup +0.074 ns and hold +0.060 ns, 70,256 synthesized cells,
3,483,000 um of wire, 115.3 mW, and a static drop of 0.485% on VDD and
0.502% on VSS. Electrical read no pin over a limit at any corner in either
mode; the worst slew of the design is an SRAM address pin's,
``u_met2/u_sram/addr1[7]`` at 0.438 ns at ss, so every SRAM address and
mask pin stays within the run-time views' 0.5 ns in sign-off's own timing
too. rtl passed with design.json's asynchronous hresetn (RV-31).

The own checks (``make own-checks``) all passed:

.. code-block:: text

   PASS check-scan 16 chains flushed, 10895 flops, engine chains 718 to 719, fabric chain 111, 0 inverted
   PASS check-xprop hreadyout, hresp, irq and scan_out known for 40 hclk cycles after reset, 6 reads known
   PASS check-cells 70,264 instances in the synthesized netlist (70,256 standard cells, 8 macros), ceiling 72,000
   PASS check-outline core 1.501 and die 1.493 width over height (1.50 +- 2 %), 143 pins on their planned sides
   PASS check-utilization 44.17 % (669,065 um2 of synthesized cells in 1,514,585 um2 of core less SRAMs), target 44 +- 1
   PASS check-sram-slew ss_100C_1v60: 174 pins, worst 0.438 ns at u_met2/u_sram/addr1[7] (limit 0.50)
   PASS check-sram-slew tt_025C_1v80: 174 pins, worst 0.275 ns at u_met2/u_sram/addr1[7] (limit 0.50)
   PASS check-sram-slew ff_n40C_1v95: 174 pins, worst 0.192 ns at u_met2/u_sram/addr1[7] (limit 0.50)
   PASS check-clock clk insertion 3.072 ns, skew 0.449 ns over 10800 pins
   PASS check-eco every item passes (loop stage slack 1.704, 1.631 and 1.954 ns in engines 0 to 2)

``u_fftmem/u_sram/addr0[2]``, 1.194 ns in R24's sign-off, is no longer
among the five worst SRAM pins. The sign-off wrote its figures into the
run's clone, and ``runs/signoff.csv`` takes its base rows from there.

5. ECO stage probes on R24's base
=================================

Before R26's base existed, both ECO stages were run from a scratch clone
on R24's base (its final database and sign-off extraction) at 4 threads,
to find faults of the ECO stage, which had not run since a3dbd24:

- ECO 1 at 26e31a6 crashed in the stage's first repair after routing:
  ``Signal 11`` in ``rsz::Resizer::stitchTrees`` from
  ``UnbufferMove::doMove``, with one endpoint under the loop stage target.
  035b0e4 gives that repair ``-skip_buffer_removal`` (an ECO removes no
  held buffer of the base in any case). The stage then ran to its GDS:
  135 of 300 cells (131 added, 2 moved, 2 resized, 105 removed), no net
  given box guides, one of 284 nets over twice its half-perimeter plus 100
  um, no net over the antenna ratio, and setup +0.077 ns, hold +0.056 ns
  on its own extraction.
- ECO 2 at 035b0e4 gave 29 of its 397 nets guides over their pins' box
  (they had 573 to 3,308 um of guides for 59 to 547 um of half-perimeter),
  and the router session's first route converged from 235 markers to none
  in about 20 rounds; ``eco2_net_18_X`` then had 180 um of wire for 148 um.
  The antenna passes left 31, 7 and 1 nets. It was stopped in those passes
  to free the cores for R26.

6. ECO stages on R26's base
===========================

Both ECO stages and their sign-offs started at 15:59 from a clone of
7c15c72 (``make -j 2 signoff-eco1 signoff-eco2 SIGNOFF_FLAGS=--record``),
on R26's base and its sign-off extraction, once the base's sign-off had
written it. ECO 1's stage ended with the probe's figures on R24's base: 135
of 300 cells, no net given box guides, one of 284 nets over twice its
half-perimeter plus 100 um, and setup +0.076 ns, hold +0.058 ns before its
repair round, which changed nothing. ECO 2's stage gave 36 of its 397 nets
guides over their pins' box and was in its first router session when this
record was written.

ECO 1's sign-off (from 16:15) had failed five checks when this record was
written, its rtl check still running:

.. code-block:: text

   FAIL  structure    6 of 7 items passed
           fail undriven: 7 undriven nets and pins not listed under [[allow]] what = "undriven": u_comb._22132_.CLK, u_comb._22132_.SCD, u_comb._22132_.SCE, u_comb._22133_.CLK, u_comb._22133_.SCD and 2 more
   FAIL  frozen       6 of 7 items passed
           fail placement: 1 changes: u_comb.place4430 (removed)
   FAIL  equiv        4 of 6 items passed
           fail registers: 3 of 10895 registers' next states differ from the synthesised netlist: eco1_net_1, eco1_net_2, u_comb.drain_active
           fail clocks: 2 of 10895 registers' clocks and edges differ from the synthesised netlist: eco1_net_1, eco1_net_2
   FAIL  constrained  14 of 19 items passed
           fail clock/func: 2 register clock pins have no clock: u_comb/_22132_/CLK, u_comb/_22133_/CLK
   FAIL  gatesim      15 of 24 items passed
           fail final/test=workload: ... read 200: expected 80d92165 (mask 000031ff), seen 00001000
   ERROR power        0 of 1 items passed

The patch of the stage added two flip-flops (``u_comb/_22132_`` and
``_22133_``, whose outputs are ``eco1_net_1`` and ``eco1_net_2``) with
their clock and scan pins unconnected, and a base buffer
(``u_comb/place4430``) was removed. In R23, on the sources before the
mends, ECO 1's patch added no register; the cone copy's report now reads
2 registers added and 2 removed. The patched copy's synthesis gave the two
new registers the anonymous names of two gates of the base
(``u_comb/_22132_`` is an a31oi_1 and ``_22133_`` an o21bai_1 in the base's
netlist), and ``eco_register`` in ``flow/eco_patch.tcl``, which matches
registers by name, replaced those gates by the flip-flops and copied only
the pins that the gates had: the stage's log reads ``0 new registers, 4
registers removed`` (design review RV-34). The removed buffer and
``u_comb.drain_active`` are not yet explained. ECO 1 is not signed off on
R26's base. The stages journal their
sessions, so the next ``make signoff`` in this build folder goes on from
them.
