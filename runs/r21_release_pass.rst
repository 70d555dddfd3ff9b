.. ============================================================================
.. r21_release_pass.rst  -  run R21, route repair, sign-off and ECO stages
.. ============================================================================

=====================================================================
R21: route repair stage, sign-off of the base and the two ECO stages
=====================================================================

1. Run
======

R21 is ``make signoff SIGNOFF_FLAGS=--record`` in the build folder of R20,
started at 03:43 on commit 1713a93. The content stamps kept every stage up
to detailed route, whose sources have not changed since 310cab6, so the run
began at the route repair stage from R20's routed database. The stages and
figures of R20 are in the record of the release pass (R20).

The ECO stages and the ECO sign-off are separate make invocations inside the
same ``make signoff``, which read their scripts when they start. The ECO
scripts were changed while the base's stage ran (3b4bfb0, 80a350e, 75b9677,
section 6), and the ECO stages ran with the scripts of 75b9677.

2. Changes of the route repair stage since R20c
===============================================

- RSZ-0074 (R20c, round 2): antenna repair on routed wires connects a diode
  to a net after its global route, so that the net's saved guides miss the
  diode's pin, and repair that builds a buffer tree from the global routes
  stopped. Every net with a diode is now routed again globally before
  repair, which rewrites its guides and keeps its wires (flow/guides.tcl).
  A probe of round 2 on R20c's round-1 database repaired through (6 cells,
  20 nets) where R20c had stopped. Opening the incremental round after the
  parasitics were read stopped on EST-0104, so the guides are rewritten
  first.
- ECO readiness (RV-14): repair sees the loop stage endpoints of the three
  combiner engines under a maximum delay of the period less 1.6 ns, in the
  repair session only. A probe on R20c's round-1 database showed that this
  reads as the clock check less the same amount (1.308 ns became -0.242 ns
  with 1.55 ns taken off).
- Margins: setup is repaired to 0.1 ns and slew and capacitance to 20%
  under their limits, since sign-off extracts with its own rules (R20a:
  +0.072 ns in the stage, -0.091 ns in sign-off; 369 slews over at ss).
- The list of released nets holds for all rounds, and the antenna passes
  after each route run up to five times while the count falls.

3. Route repair stage
=====================

The stage ran three repair rounds and a fourth that only reports, from
03:43 to 07:20 at 14 threads. Each figure below is the stage's own
extraction (slow corner at maximum RC, fast at minimum RC) before the
round's repair; the cells and nets are what the round changed.

======= ========== ======== ========== =============== ==================== ================ ==================
Round   Setup (ns) TNS (ns) Hold (ns)  Loop stage (ns) Cells changed        Nets routed      Antenna nets by
                                                                            again            pass
======= ========== ======== ========== =============== ==================== ================ ==================
1       -0.379     -8.39    0.036      0.976           293 (202 resized,    852 + 548        63, 18, 5, 3, 1
                                                       75 buffers)          neighbours
2       -0.022     -0.06    0.033      1.548           36                   133 + 69         28, 1, 2
3       0.044      0.00     0.055      1.858           14                   48 + 20          13, 2, 1, 4
4       0.084      -        0.052      1.876           - (report only)      -                -
======= ========== ======== ========== =============== ==================== ================ ==================

Round 1's repair_design found 273 slew and 35 capacitance violations
against the 20% margins, resized 202 cells and put in 75 buffers; setup
repair then resized 13 cells and hold repair put in 3 buffers. Round 2
found 45 slews and 3 capacitances. The guides of 1,323 nets with a diode
were rewritten before round 1, 1,388 before round 2, and no repair
stopped on RSZ-0074.

Each router call ended with no marker. The router stopped once on
DRT-1231 in each round (round 1 at ``u_sort/cand_mag[49]``, round 2 at
``u_sss/sss_metric[21]``, round 3 at ``u_seq/par_phase[4]``, each a
RESET_B pin) and ended clean after one restart. The released list that
now holds for all rounds did not prevent these, since each was a new pin.
Round 3's router took nine rounds, of which the sixth to eighth ran 12
minutes each on 51 to 53 markers, where rounds 1 and 2 took eight.

The antenna passes put in 733 diodes in round 1, 154 in round 2 and 184
in round 3 (1,071 in all): called with five iterations on routed wires,
the repair adds diodes in each iteration without routing them, and
GRT-0121 warns that one iteration is meant there. Round 3's fourth pass
found 4 nets, more than the 1 before it, and the stage ended there. Apart
from the diodes the stage changed 343 cells, and its last check found 4
antenna nets.

The clock trunk stayed in one piece: sign-off's routing, LVS, DRC and
parasitics checks pass on it (section 4).

4. Sign-off of the base
=======================

``signoff run`` on R21's GDS took 37 minutes at 4 jobs and ended in
SIGNOFF FAIL with 26 checks passed. Its failing and open checks are given
in the following table.

============ ============ ==================================================
Check        Result       Cause
============ ============ ==================================================
slack        fail         setup passes at +0.083 ns (ss, ``u_sort/magnitude``
                          to ``u_sort/cand_addr[16]``), so the pending row of
                          R20a's -0.091 ns no longer fails and must go
electrical   fail         capacitance passes, so its pending row must go;
                          slew at ss is open: 5 pins on one net,
                          ``u_sss/_14015_/Y`` (a41oi_1, 35 fF) at 1.817 ns
                          against 1.492 ns
antenna      4 nets       ``u_comb/net5761`` and ``u_comb/net5704`` on met5
                          (ratio 5,700 against 4,517 and 5,836 against
                          5,213, with their diodes), ``g_lane[0].u_lane/_03316_``
                          on met3 (418 against 400) and ``u_comb/_00296_``
                          on met3 (998 against 400), both without a diode
============ ============ ==================================================

Routing, LVS, DRC and parasitics pass: the clock trunk ``clock_entry_clk``
is in one piece (RV-12). Hold passes at +0.051 ns at ff, the clocks check
passes (10,911 clock pins, clock slew 115 ps against 150 ps at tt, port
skew 0.190 ns at ss), IR drop is 0.494% on VDD and 0.504% on VSS, power
115.8 mW, coverage 99.44% of lines and 99.28% of branches, mutants 27 of
30 and 17 of 20, and lock, design, size, structure, crossings, grid,
placement, equivalence, gate-level simulation, bench, macros, corners,
constrained, sdc, exceptions and rtl pass. The figures went into
runs/signoff.csv through ``--record``.

The pending rows of signoff/pending are brought to R21 after this run:
the setup and capacitance rows are removed, and the slew and antenna rows
carry R21's figures. With them, the same database reads SIGNOFF OPEN on
antenna and slew; it is not signed off.

The slew net lies on no timed path: the driver's output has no arrival,
since its inputs A2 and B1 carry none. A probe on R21's database with the
stage's own extraction ran the stage's repair_design again: it resized 5
other cells and left this net, so repair passes over nets without timing.
Sizing such drivers up in the stage is the fix; it is not yet made. The
two met5 antenna nets carry diodes already, which the repair passes over
(GRT-0243).

5. Own checks of the base
=========================

The project's own checks ran on R21's final database after the sign-off
command, with sign-off's slow extraction for the clock and ECO checks. All
pass.

================= ======= ====================================================
Check             Result  Figure
================= ======= ====================================================
check-scan        PASS    16 chains flushed, 10,895 flops, 718 to 719 a chain,
                          111 on hclk
check-xprop       PASS    outputs known for 40 hclk cycles after reset
check-cells       PASS    70,054 instances after synthesis, ceiling 72,000
check-outline     PASS    core 1.501, die 1.493, 143 pins on their sides
check-utilization PASS    44.21% against 44 +- 1
check-clock       PASS    insertion 3.178 ns, skew 0.512 ns over 10,800 pins
check-eco         PASS    loop stage slack 1.875, 1.936 and 2.532 ns in
                          engines 0, 1 and 2, against 1.5 ns
================= ======= ====================================================

The loop stage target of the stage (RV-14) took engine 0 from 1.331 ns
(R20a) to 1.875 ns. Clock insertion rose from 2.881 ns (R20a) to 3.178 ns;
R20a's figure lacked the trunk's 464 um met4 run, which was open there, and
the cause of the rise was not separated further.

6. Hand-off views of the base
=============================

``make handoff HANDOFF_REVISION=base`` built the base's views from R21's
final database with sign-off's extraction, each timing view in a session
with one corner loaded, and ``check-handoff`` passed on them (14 views
complete and consistent). Its summary lines are the following:

.. code-block:: text

   liberty     ss_100C_1v60: 51 registered outputs, worst clock-to-output 5.629 ns at scan_out[2]
   liberty     tt_025C_1v80: 51 registered outputs, worst clock-to-output 3.087 ns at scan_out[14]
   liberty     ff_n40C_1v95: 51 registered outputs, worst clock-to-output 1.985 ns at scan_out[14]
   timing      ss_100C_1v60: setup 0.083 ns, hold 0.374 ns, parasitics signoff
   timing      tt_025C_1v80: setup 4.893 ns, hold 0.131 ns, parasitics signoff
   timing      ff_n40C_1v95: setup 5.254 ns, hold 0.051 ns, parasitics signoff
   check ir    pass (0.494 % on VDD, 0.504 % on VSS)

The slow setup and fast hold equal sign-off's. The views are not for
hand-off, because the base is not signed off.

7. ECO stages
=============

Probes of both ECO stages on R20a's final database (its routing and
trunk aside) found four faults of the ECO flow, each fixed before R21's
ECO stages began:

- The last session of the stage lacked ``check_supplies``, as the base's
  had in R20 (3b4bfb0). The ECO 1 probe routed clean with the clock trunk
  routed whole, and then stopped there; with the fix it wrote its final
  database.
- The ECO router repaired antennas only while one of the ECO's own nets
  broke the rule. The ECO 1 probe ended with none of its 498 nets over the
  ratio and 44 nets over it in sign-off: nets of neighbouring cells that
  the stage routes again, and nets that the router rips up in its repair.
  The router now repairs while any net is over the ratio (80a350e).
- ECO 1's frozen exception named six guard flops that the patch no longer
  adds, and sign-off's frozen check failed on the unmatched name
  (80a350e).
- ECO 2's write qualification hung long wires on base nets of the
  engines, which repair may not touch: engine 1's ``forward_loop``
  register drove 0.102 pF at 1.7 ns, and the loop stage fell from
  1.516 ns to 0.678 ns. New data loads over 40 um from a base driver now
  hang on a tap buffer at the driver (75b9677). In the probes ECO 2 took
  79 taps (164 cells) and kept its loop stage at the base's figure, and
  ECO 1 took 7 (138 cells).

Both stages started from R21's final database with sign-off's extraction
of it.

======================== ======================= =======================
Figure                   ECO 1                   ECO 2
======================== ======================= =======================
Cells before routing     138 (7 taps), 89        163 (78 taps), 64
                         removed                 removed
Antenna nets by pass     18, 2, 2                37, 5, ...
Cells after routing      249 (111 diodes)        324 (161 diodes): over
                                                 300, stage stopped
Sign-off                 SIGNOFF FAIL, 27 passed not run
======================== ======================= =======================

ECO 1's sign-off: setup +0.085 ns, hold +0.048 ns, frozen passes with no
change outside its exception, eco_cells 138 of 300 (sign-off counts no
diode), equivalence, bench, coverage (99.44%, 99.28%), mutants (26 of 30,
17 of 20), routing, LVS, DRC, IR and clocks pass. It fails antenna (two
u_comb nets on met5, ratio 3,714 and 2,992 against 2,952) and electrical
(the base's slew net, and ``eco1_cell_99/Y`` at 27.09 fF against 26.56
fF). Its own checks pass: scan flush, four-state simulation, check-clock
(3.178 ns, 0.515 ns) and check-eco.

ECO 2's router ended clean, and its antenna passes took the count from 37
nets (16 of them the ECO's) to 5. The diodes for nets that the stage
routes again took the ECO to 324 cells, and the stage stopped on its
limit of 300 before fill, so ECO 2 has no final database and no sign-off.

8. Not run
==========

- ECO 2 stopped on its cell limit; it has no sign-off.
- No hand-off views of an ECO revision were built.
- ``.ci/run`` was not run again locally.
