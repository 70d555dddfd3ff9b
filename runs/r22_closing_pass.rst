.. ============================================================================
.. r22_closing_pass.rst  -  run R22, closing stage, sign-off and ECO stages
.. ============================================================================

======================================================================
R22: closing stage, sign-off of the base and the two ECO stages
======================================================================

1. Run
======

R22 is ``make signoff SIGNOFF_FLAGS=--record`` in the build folder of R21,
started at 14:30 on commit 976b587. The content stamps kept every stage up
to the route repair stage (R21's database, whose sources have not changed
since 1713a93), so the run began at the new closing stage. A first start
on d281bc5 at 13:17 stopped in the closing stage's router session on a
crash of repair_antennas (section 2).

The ECO stages read their scripts when they start; they ran with the
scripts of 46bafa4 (section 6).

2. Closing stage
================

R21's route repair stage left two kinds of miss that its repair commands
pass over: two nets on met5 over the antenna ratio that already carried
diodes (GRT-0243), and one net over the slew limit whose driver has no
arrival (repair_design skips it). The closing stage (``5_4_close``,
flow/route_close.tcl, d281bc5 and 976b587) mends them on the routed
database as a scripted change:

- Each net over the antenna ratio that carries diodes and has a cell driver
  loses its diodes and is split by a buf_4 halfway between the driver and
  its loads. Both halves are new nets without diodes, which the router
  session's antenna passes repair. The diodes with the highest numbers then
  take the removed diodes' names: repair_antennas numbers new diodes from
  the first free ``ANTENNA_N``, and on the first start it crashed (signal
  11 in ``setDiodeLoc``) once a later number was taken. A probe renamed 18
  diodes and repair then inserted 61 with contiguous numbers.
- Drivers of pins over 90% of the design's 1.5 ns slew limit are sized up
  within their family, up to three times. The SRAM address and mask pins,
  which the run-time views hold to 0.5 ns and sign-off to 1.5 ns, are
  passed over.
- Only the new and resized cells move in legalization; the nets whose pins
  changed are routed again in the router session of route_session.tcl,
  whose antenna passes run one repair iteration each (GRT-0121) and keep
  the pass with the fewest nets.
- The antenna check runs before the guides are refreshed: in a session
  that reconnects the diode pins, check_antennas read 2 nets where the
  same database has 4 in a fresh session and in sign-off (probe on R21's
  database).

The stage ran from 14:30 to 15:38 at 10 threads, in two rounds. Its own
extraction (slow corner at maximum RC, fast at minimum RC) gives the
timing below.

======= ================================================ ============== ================
Round   Change                                           Antenna nets   Setup / hold
                                                         by pass        before (ns)
======= ================================================ ============== ================
1       ``u_comb/net5761`` (441 um, 10 diodes) and       4 before;      +0.084 / 0.052
        ``u_comb/net5704`` (401 um, 14 diodes) split;    11, 4, 2, 1
        a41oi_1 to a41oi_2 at ``u_sss/_14015_``
        (1.82 ns), sdfxtp_1 to _2 at
        ``u_buf3/write_data[28]`` and buf_4 to buf_6 at
        ``u_fftmem/place7920`` (1.36 ns); 24 diodes
        removed, 19 nets routed again
2       none; one net without a diode left to the        11, 2, 1, 0    +0.087 / 0.054
        router's passes
end     -                                                0              +0.088 / 0.054
======= ================================================ ============== ================

Each router call ended with no marker. Round 2's router stopped once on
DRT-1231 (``u_sss/sss_metric[21]``, a RESET_B pin) and ended clean after
one restart. Each router call, though it changes a few nets, broke the
antenna rule on 9 to 10 other nets (round 1: 4 nets before, 11 after its
first route; round 2: 1 before, 11 after), which the passes then brought
down. The stage added 130 diodes net (7,879 to 8,009) and 2 buffers, and
resized 3 cells. Its last check found no antenna net, no unrouted net and
a legal placement; its only slews over the session's limits are the five
SRAM address pins against the run-time views' 0.5 ns (0.55 to 0.59 ns),
which sign-off holds to 1.5 ns.

3. Sign-off of the base
=======================

``signoff run`` on R22's GDS (4 jobs, 15:46 to 16:10) ended in SIGNOFF
FAIL with 27 checks passed: antenna and electrical failed only because the
pending rows of R21 (4 antenna nets, one slew net) had nothing left under
them, and the sign-off command asks that such rows go. The rows were
removed (5985813, signoff/pending is empty), and ``make signoff-base
SIGNOFF_FLAGS=--record SIGNOFF_JOBS=2`` signed off the same database again
from 16:50 to 17:42:

.. code-block:: text

   SIGNOFF PASS ssb_search: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The key figures of that run, recorded in runs/signoff.csv through
``--record``:

======================== ====================================================
Figure                   R22
======================== ====================================================
Setup, ss, both modes    +0.087 ns (``u_sort/magnitude[0][0]`` to
                         ``u_sort/cand_addr[18]``); shift mode +1.069 ns
Hold, ff                 +0.053 ns
Antenna                  0 nets
Slew, ss                 0 pins over; worst ``u_fftmem/u_sram/addr0[7]``
                         0.585 ns against 1.5 ns
Capacitance, ss          0 pins over
Clocks                   10,911 clock pins; slew 115 ps at tt against 150 ps;
                         port skew 0.187 ns at ss against 0.5 ns
IR drop                  0.494% on VDD, 0.504% on VSS
Power                    115.8 mW on the workload at ss
Routing, LVS, DRC        pass; 0 router violations
Coverage                 99.44% of lines, 99.28% of branches
Mutants                  27 of 30, 17 of 20 in control
Cell area                823,236 um2 placed (cell_area_um2), 80,866 cells
======================== ====================================================

The stage's own extraction read setup +0.088 ns and hold 0.054 ns, within
1 ps of sign-off's, as in R21.

4. Own checks of the base
=========================

``make own-checks`` ran after each sign-off run on R22's final database,
with sign-off's slow extraction for the clock and ECO checks, and passed
both times.

================= ======= ====================================================
Check             Result  Figure
================= ======= ====================================================
check-scan        PASS    16 chains flushed, 10,895 flops, 718 to 719 a chain,
                          111 on hclk
check-xprop       PASS    outputs known for 40 hclk cycles after reset
check-cells       PASS    70,054 instances after synthesis, ceiling 72,000
check-outline     PASS    core 1.501, die 1.493, 143 pins on their sides
check-utilization PASS    44.21% against 44 +- 1
check-clock       PASS    insertion 3.173 ns, skew 0.511 ns over 10,800 pins
check-eco         PASS    loop stage slack 1.870, 1.937 and 2.546 ns in
                          engines 0, 1 and 2, against 1.5 ns
================= ======= ====================================================

5. Hand-off views of the base
=============================

``make handoff HANDOFF_REVISION=base`` was started on R22's final database
after the second sign-off run; its figures are not in this record yet.

6. ECO stages
=============

The ECO stages started from R22's final database with sign-off's
extraction of it, with the scripts of 46bafa4: the neighbours' nets keep
their wires (the router's restart releases those that lose an access
point), repair_design works to 20% under the slew and capacitance limits,
the router session runs one repair iteration a pass and keeps the best
pass, nets over the ratio that carry diodes are then split by a buffer
halfway (flow/eco_close.tcl) and routed once more, and the stages run at 7
threads each.

ECO 1 routed with no marker and no antenna net: its first route left 7
base nets over the ratio (none of its own), and the split session split 5
of them that carried diodes (``traj_delay0[1]``, 423 um;
``g_lane[0].u_lane/_03242_``, 428 um; ``net7879``, 218 um;
``u_regs/net8171``, 311 um; ``net9631``, 703 um with 11 diodes). After the
second route (one DRT-1231 restart) the passes went 10, 1 and 0 nets. The
stage counts 180 cells added with its diodes, 0 moved and 0 resized, and
89 removed.

ECO 2 had 163 cells before routing (78 taps, 64 removed) and 296 nets to
route; its first route's passes found 26 nets (13 of them its own) and
then 5. A probe of the same ECO 2 scripts on R21's base, short of the
split session, ended at 320 cells with its diodes and stopped on the limit
of 300.

The ECO sign-off runs and the ECO figures follow in a later revision of
this record.

7. Not run
==========

- The route repair stage was not run again; R22 reused R21's.
- ``.ci/run`` was not run again locally.
- At the time of this record: the sign-off of either ECO revision, and
  the hand-off views of any revision.
