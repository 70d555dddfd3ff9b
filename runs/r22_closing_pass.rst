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

``make handoff HANDOFF_REVISION=base`` built the base's views from R22's
final database with sign-off's extraction, each timing view in a session
with one corner loaded, and ``check-handoff`` passed on them (14 views
complete and consistent, sign-off verdict PASS). Its summary lines:

.. code-block:: text

   liberty     ss_100C_1v60: 51 registered outputs, worst clock-to-output 5.624 ns at scan_out[2]
   liberty     tt_025C_1v80: 51 registered outputs, worst clock-to-output 3.084 ns at scan_out[14]
   liberty     ff_n40C_1v95: 51 registered outputs, worst clock-to-output 1.982 ns at scan_out[14]
   timing      ss_100C_1v60: setup 0.087 ns, hold 0.373 ns, parasitics signoff
   timing      tt_025C_1v80: setup 4.893 ns, hold 0.136 ns, parasitics signoff
   timing      ff_n40C_1v95: setup 5.253 ns, hold 0.053 ns, parasitics signoff
   check ir    pass (0.494 % on VDD, 0.504 % on VSS)
   PASS check-handoff build/handoff/base: 14 views complete and consistent

The slow setup and fast hold equal sign-off's. These views are built, not
committed; ``make handoff HANDOFF_REVISION=base`` rebuilds them.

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

ECO 1 (first stage run) routed with no marker and no antenna net: its first route left 7
base nets over the ratio (none of its own), and the split session split 5
of them that carried diodes (``traj_delay0[1]``, 423 um;
``g_lane[0].u_lane/_03242_``, 428 um; ``net7879``, 218 um;
``u_regs/net8171``, 311 um; ``net9631``, 703 um with 11 diodes). After the
second route (one DRT-1231 restart) the passes went 10, 1 and 0 nets. The
stage counts 180 cells added with its diodes, 0 moved and 0 resized, and
89 removed.

ECO 2 had 163 cells before routing (78 taps, 64 removed) and 296 nets to
route. Its passes went 26 nets (13 of them its own), 5 and 0, with 61 and
13 diodes, so the split session had nothing to split; the stage counts 237
cells added with its diodes, 0 moved and 0 resized, within the 300. A
probe of the ECO scripts of d281bc5 on R21's base (4 threads) went 28, 10,
4 and 2 nets with 108, 30 and 19 diodes, ended at 320 cells and stopped on
the limit of 300; on R22's base the same first route left fewer nets.

ECO 1's sign-off (from its patched copy, 3 jobs): SIGNOFF FAIL with 28
checks passed. Setup +0.075 ns, hold +0.052 ns, frozen passes (ports,
pins, pin order, outline, clock tree and placement unchanged outside its
exception), eco_cells 143 of 300 (sign-off counts no diode), antenna 0
nets, routing, LVS, DRC, IR (0.504%), clocks, equivalence, bench, coverage
(99.44%, 99.28%) and mutants (26 of 30, 17 of 20) pass; lock is not
applicable there, since the copy has no locked limits beside it. Its own
checks pass: scan flush, four-state simulation, check-clock (3.173 ns,
0.507 ns) and check-eco. Electrical fails on two faults of the stage:

- 28 pins at 1.642 ns against 1.5 ns at ss, the test enable of the SSS
  unit's clock gates and its diodes: the split session put a buf_4 on
  ``net9631``, whose driver ``load_slew9632`` is a buf_16, and the buf_4
  took over its loads and half its 703 um. The split buffer now takes the
  driver's master where the driver is a buffer (0a98c54).
- ``eco1_cell_99/Y``, a new o21ai_0, at 27.08 fF against its 26.56 fF:
  repair does not size a driver whose net it may not touch. New cells of
  drive 0 now take drive 1 of their family (0a98c54).

ECO 2's sign-off (from its patched copy, 3 jobs, to 18:45): SIGNOFF FAIL
with 27 checks passed. Setup +0.025 ns, hold +0.051 ns, frozen passes,
eco_cells 163 of 300, antenna 0 nets, routing, LVS, DRC, IR (0.504%),
clocks, bench, coverage (99.65%, 99.46%) and mutants (26 of 30, 17 of 20)
pass. Two checks fail:

- equiv: 22 registers' next states differ from the patched RTL's
  synthesis (``u_comb.rotate_sin[1]`` to ``[13]`` and others), one
  register (``u_comb.rotate_sin[0]``) is unmatched and one is in one
  netlist only, and 40 registers of the sorter (``u_sort.rows_low_i``) are
  undecided. Both syntheses and both final netlists hold 15
  ``rotate_sin`` registers, ``rotate_sin[0]`` among them; the check finds
  one register only in the final netlist, ``u_comb._21778_``, a register
  without a name of its own, which the patched synthesis does not hold as
  such. A likely cause is a register that one synthesis merges and the
  other keeps, which the cone copy (84 registers renumbered, 81 gates
  copied) did not map; it is not yet traced, and the undecided registers
  are not yet separated from it.
- electrical: 14 slew pins at ss (worst ``eco2_cell_39/Y`` at 2.075 ns
  against 1.495 ns) and 4 capacitance pins (``eco2_cell_39/Y`` 116.3 fF
  against 80.58 fF; ``u_comb/g_engine[1].loop_saturated`` at 186.9 fF
  against 163 fF, a base register whose output gained new loads).

Its own checks: scan flush, four-state simulation and check-clock
(3.171 ns, 0.502 ns) pass; check-eco fails on one item, engine 2's free
rows (382 um2 in 32 decap cells against about 1,000 um2), since ECO 2's
cells took most of that reserve.

ECO 1 was staged again with 0a98c54 from 18:16 (``make signoff-eco1
SIGNOFF_FLAGS=--record``). Its repair gave 9 new cells of drive 0 drive 1;
138 cells before routing; its router passes went 6, 3, 1 and 0 nets with
no net left to split; the stage counts 175 cells with its diodes. Its
sign-off, to 19:58:

.. code-block:: text

   SIGNOFF PASS ssb_search_eco1: 29 passed; not applicable: lock, rebuilt, levels, faults, record

Setup +0.050 ns, hold +0.053 ns, eco_cells 138 of 300 (138 added, 0
moved, 0 resized, 89 removed), frozen passes, antenna 0 nets, no slew or
capacitance miss (worst slew the SRAM address pin at 0.637 ns against
1.5 ns), IR 0.504%, power 115.8 mW, coverage 99.44% and 99.28%, mutants 26
of 30 and 17 of 20. Its own checks pass: scan flush (16 chains), four-state
simulation, check-clock (3.174 ns, 0.510 ns) and check-eco. Its rows in
runs/signoff.csv are from this run.

``make handoff HANDOFF_REVISION=eco1`` then built ECO 1's views from its
final database with its sign-off's extraction, and ``check-handoff``
passed on them:

.. code-block:: text

   liberty     ss_100C_1v60: 51 registered outputs, worst clock-to-output 5.636 ns at scan_out[3]
   liberty     tt_025C_1v80: 51 registered outputs, worst clock-to-output 3.090 ns at scan_out[14]
   liberty     ff_n40C_1v95: 51 registered outputs, worst clock-to-output 1.985 ns at scan_out[14]
   timing      ss_100C_1v60: setup 0.050 ns, hold 0.368 ns, parasitics signoff
   timing      tt_025C_1v80: setup 4.891 ns, hold 0.133 ns, parasitics signoff
   timing      ff_n40C_1v95: setup 5.251 ns, hold 0.053 ns, parasitics signoff
   PASS check-handoff build/handoff/eco1: 14 views complete and consistent

7. Not run
==========

- The route repair stage was not run again; R22 reused R21's.
- ``.ci/run`` was not run again locally.
- Hand-off views of ECO 2, which is not signed off.
- A whole ``make signoff`` from an empty build folder.
