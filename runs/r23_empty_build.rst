.. ============================================================================
.. r23_empty_build.rst  -  run R23, the base rebuilt from an empty build folder
.. ============================================================================

=====================================================================
R23: the base rebuilt from an empty build folder, and both ECO stages
=====================================================================

1. Run
======

R23 is ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of commit
676f311 with an empty build folder, started at 21:10 on 23 December. No
stage was kept from an earlier run. The run is longer than one working
session (about 8 hours to the base's sign-off), so its stages are saved as
they end, and the run goes on in the same build folder with the same
command, where the content stamps keep every finished stage. The first
part ran synthesis to route repair, which ended at 02:32; the closing stage
that followed was stopped with that session in its first round.

The second part started at 03:21 on 24 December, on the same build folder
and the same clone moved to dfa3939, whose changes from 676f311 are in ECO files alone
(the cone script, the ECO stage, check-eco and the ECO sign-off
configurations), so no base stamp's sources changed. Its first start
rewrote the synthesis stamp nonetheless, and was stopped in synthesis
before it wrote a netlist. The stamp's inputs are the same files in both
commits; the first part's stamp was written under a shell environment that
was not recorded, and the settings in the stamp are make variables that an
environment can set. Synthesis was run again from the same commit in a
separate build folder: its netlist and constraints are byte for byte those
of the build folder (``cmp`` on ``1_synth.v`` and ``1_synth.sdc``). The
stamp's date was then set back to its first writing, ``make -q`` found every
stage up to route repair current, and the run went on at 03:27 with the
closing stage. Both parts ran under ``env -i`` with the same variables
from the second part's start.

Before the ECO stages began, the checkout was moved to ac3d6d2, which adds
``flow/guides_kept.tcl`` for the ECO stages (section 5) and changes no file
of a base stamp. The base is therefore the run of 676f311's base sources,
and the ECO stages that of ac3d6d2's ECO scripts. The run ended at 08:20
with the following verdicts:

.. code-block:: text

   Revisions:
     base PASS sign-off command: SIGNOFF PASS ssb_search: 29 passed; not applicable: frozen, rebuilt, levels, faults, record; own checks: PASS
     eco1 PASS sign-off command: SIGNOFF PASS ssb_search_eco1: 29 passed; not applicable: lock, rebuilt, levels, faults, record; own checks: PASS
     eco2 FAIL sign-off command: SIGNOFF FAIL ssb_search_eco2 (not signed off): 27 passed; failed: slack, electrical; not applicable: lock, rebuilt, levels, faults, record; own checks: PASS

``runs/signoff.csv`` holds the three revisions' rows of this run.

2. Synthesis to detailed route
==============================

Synthesis to antenna repair took 30 minutes, and the detailed router
started at 21:40. Every figure repeats R20's, which ran the same sources
with the same thread counts: the global route has no overflow, setup
-0.170 ns (TNS -0.7 ns) and hold 0.038 ns at the global-route estimate,
and the router's markers by round are R20's exactly (101,197, 75,902,
72,071, 16,550, 2,909 and so on to 0 at the 22nd round). The antenna
calls that follow found 230, 35 and 15 nets, as in R20, and the router
ended clean after each. Detailed routing ended at 23:35, 1 hour 55
minutes after it started, with 3,480,029 um of wire, 665,471 vias and 10
nets over the antenna ratio, R20's figures.

The picture ``r23_global_route.png`` marks in red the 22 edges of the
router's congestion report (21 over by one track, one by two), which it
writes after its first ten extra rounds; a second set of rounds, with the
non-default rule of ``clock_branch_34_clk`` dropped (GRT-0273), ended with
no overflow on any layer, as in R19 and R20. The edges lie along the west
mouth of gap 2 (x about 1,620 um), as in R19.

The route repair stage ran from 23:35 to 02:32 at 14 threads, 40 minutes
less than R21's, with R21's figures in every round, given in the following
table (the stage's own extraction before each round's repair).

======= ========== ========== =============== ============= ==================================
Round   Setup (ns) Hold (ns)  Loop stage (ns) Cells changed DRT-1231 restart
======= ========== ========== =============== ============= ==================================
1       -0.379     0.036      0.976           293           ``u_sort/cand_mag[49]``
2       -0.022     0.033      1.548           36            one
3       0.044      0.055      1.858           14            ``u_seq/par_phase[4]``
4       0.084      0.052      1.876           report only   -
======= ========== ========== =============== ============= ==================================

It changed 343 cells apart from its diodes and left 4 nets over the antenna
ratio, the same 4 as R21 (``u_comb/net5761``, ``u_comb/net5704``,
``g_lane[0].u_lane/_03316_`` and ``u_comb/_00296_``), which the closing
stage mends.

3. Closing stage and sign-off of the base
=========================================

The closing stage ran from 03:27 to 04:51 at 10 threads and repeats R22's
figures round by round, given in the following table (nets over the
antenna ratio after each route of the router session's antenna passes).

======= ===================================================== ============== ===============
Round   Change                                                Antenna nets   Setup / hold
                                                                             (ns)
======= ===================================================== ============== ===============
1       ``u_comb/net5761`` (441 um, 10 diodes) and            4 before;      +0.084 / 0.052
        ``u_comb/net5704`` (401 um, 14 diodes) split; 3       11, 4, 2, 1    before
        drivers sized up for slew; 24 diodes removed
2       nothing to change; one DRT-1231 restart               1 before;      +0.087 / 0.054
                                                              11, 2, 1, 0    before
======= ===================================================== ============== ===============

Its checks read setup +0.088 ns, hold 0.054 ns and no TNS on its own
extraction. Fill and the GDS followed at 04:52, and the base's sign-off
ran from 04:53 to 05:35:

.. code-block:: text

   figures: bench_pss_cycles=14237 synth_cells=70046 die_area_um2=3.7791e+06 core_area_um2=3.6971e+06 cell_area_um2=8.2324e+05 wire_length_um=3.49e+06 power_mw=115.78 period_ns=13.333 setup_slack_ns=0.087026 hold_slack_ns=0
   SIGNOFF PASS ssb_search: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every own check passed (scan, four-state, cells, outline, utilization,
clock at 3.173 ns insertion and 0.511 ns skew, check-eco). The recorded
base rows of ``runs/signoff.csv`` are R22's to the last digit (setup
0.087026 ns, hold 0.052725 ns, 115.785 mW, 3.49e+06 um of wire). The
routed layout is ``runs/r23_routed.png``.

4. ECO 2 probes
===============

R22's ECO 2 failed sign-off on equivalence (RV-22) and electrical
(RV-23), and its check-eco failed on engine 2's free rows (RV-25). Each
was traced on a probe of the ECO 2 stage on R23's global-route database
(``5_1_grt.odb``): the stage's script up to its routing step, one thread,
without routing, with the patched synthesis of the copy and the cone
script run against R23's synthesis. The patch repeats R22's (4 registers
added, 84 renumbered, 1 cone end changed, 81 gates copied).

Equivalence. ``signoff run --only equiv`` on the probe's database against
the patched synthesis repeats R22's failure:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 702 s
           fail registers: 23 of 10932 registers' next states differ from the synthesised netlist: u_comb.rotate_sin[10], ...
           note: 1 registers of the final netlist have no partner: u_comb._21778_

The base register ``u_comb/_21778_`` (the rotation table's output stage,
which feeds ``rotate_sin[0]``) is ``u_comb/_21632_`` in the patched
synthesis, one of 20 such registers in ``u_comb`` and 84 in all that the
patched synthesis numbers afresh. The cone script pairs them by function,
and the patch keeps the base's register, but sign-off could not match
that one. The 40 undecided registers (``u_sort.rows_low_i`` and
``rows_low_q``) are a second cause: the patched synthesis builds the peak
sorter anew, though its RTL did not change, and the proof does not decide
its square rows against the base's. With the base's names for the
renumbered registers, the check left 12 sorter registers undecided, at
``patience = 2`` and at 10 alike, so the proof's limit is one of effort.
With the base's own netlist for the 33 of 37 modules that no changed cone
reaches (``u_comb``, ``u_regs``, ``u_rst_sync`` and the top are the
patched synthesis's), the check passed:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 25 s

The cone script now writes that netlist (``1_synth_named.v``, the
revisions' ``files.synth``) and simulates every cone end of it against the
patched synthesis. For ECO 1 it keeps 35 of 37 modules.

Electrical. In the stage, ``read_spef`` of the base's extraction drops the
placement estimate of every net that the extraction does not name, so that
repair sees the ECO's new nets at their pin capacitance alone:

========================================== ===================== =====================
Net                                        Estimate              After read_spef
========================================== ===================== =====================
``eco2_net_2`` (engine 0's saturation      0.113 pF              0.004 pF
register to the flag logic, 570 um)
========================================== ===================== =====================

With an estimated extraction of the base read in its place, the stage now
estimates 296 new or changed nets again after ``read_spef``. Its repair
then found 10 slew violations, resized 10 cells and put in 8 buffers, and a
fresh estimate found no new net over a limit. R22's diagnosis of
``loop_saturated`` as a base register was wrong: it is one of ECO 2's new
registers.

Reserve. The stage gave up 48 reserve cells around its new cells and kept
none, and check-eco counted the reserve's decap cells alone, so that R22's
revision read 382 um2 for engine 2. The stage now puts a reserve cell back
where no new cell took its sites, which 40 of the 48 were, and check-eco
reads the free rows as the reserve's sites that no logic cell or tap takes.
On the probe engine 2 has 923.4 um2 free, against 960.9 um2 on R23's
routed base, so ECO 2's cells take 37.5 um2 of it. With its bar raised to
961 um2 the check failed on the base's engines 1 and 2 (960.9 um2 each),
as it must.

5. The guide refresh and the antenna rule (RV-19)
=================================================

Every session after detailed routing (each round of route repair and of
the closing stage, and both ECO sessions) routes the nets that carry a
diode again globally before any edit, so that their guides reach the diode
pins (RV-15). Each router call on such a session's database then broke the
antenna rule on about ten nets that the session had not changed (RV-19).
Probes outside the checkout, on R23's route repair database
(``5_3_eco.odb``, 4 nets over the ratio), at 4 threads:

- Clock nets. ``clk`` and ``clock_entry_clk``, the two nets with a
  non-default rule, lost their wires and were routed alone: 2 markers, 0
  after the second iteration, no other net's wire changed (length and shape
  count of every net compared), and the same 4 nets over the ratio. The
  router's whole rerouting of these two nets is not the cause.
- Refresh. After the refresh's disconnect and connect of each diode pin,
  all 1,407 nets with a diode still had their wires; after
  ``global_route -end_incremental`` none had. The incremental global router
  destroys the detailed wires of every net that it routes again.
- Closing stage. In R23's own round 1, the fix step left 1,419 nets without
  wires (the 1,407 and its own 19 changed nets) and the router changed
  2,764 nets; its first route left 11 nets over the ratio: 7 that the
  refresh had stripped (``buf_wdata[26]``, ``u_sss/net9396`` and five
  more), 2 neighbours whose wires the router changed (``net7915``,
  ``u_sort/magnitude[0][24]``) and 2 of the 4 before.

``flow/guides_kept.tcl`` holds each wire apart from its net
(``dbWire::detach``) while the global router runs and attaches it again
after, so that the guides are refreshed as before and the wires kept. On
the same database every wire came back with its length and shape count,
and ``check_antennas`` read the same 4 nets. The closing stage run with it
on R23's route repair database (outside the checkout, 4 threads) compares
with R23's own as given in the following table.

=============================================== ================= =================
Figure                                          R23 closing       With wires kept
=============================================== ================= =================
Nets without wires for round 1's router         1,419             19
Router iterations of round 1's first route      each about 2 min  seconds, 0
                                                at 10 threads     markers after 6
Nets over the ratio after round 1's routes      11, 4, 2, 1       3, 2, 1, 1
Nets over the ratio after round 2's routes      11, 2, 1, 0       1, 1
=============================================== ================= =================

Round 2 with the wires kept ends with one net over the ratio, because the
antenna passes stop when a pass does not lower the count (``u_comb/net5702``
after ``net9413``): each repair routes its net again, and the router's
repair of that net's neighbours breaks the rule on one of them. The base's
stages therefore keep ``guides.tcl`` in this run; their change, with passes
that go on while the nets differ, is for the next run of the base. The ECO
stages use ``guides_kept.tcl`` from ac3d6d2.

6. ECO stages
=============

``make signoff`` then staged both ECOs on the base's routed database, side
by side at 7 threads each, with the ECO scripts of ac3d6d2: the cone
script's composed netlist (RV-22), the estimate of new nets after the base's
extraction is read (RV-23), the reserve put back (RV-25) and the guide
refresh that keeps the wires (section 5). The cone steps ran at 04:59,
after fill, and the stages at 05:35, after the base's sign-off. The stages'
figures are given in the following table, with R22's.

================================== ====================== ====================== ====================== ======================
Figure                             ECO 1, R22             ECO 1, R23             ECO 2, R22             ECO 2, R23
================================== ====================== ====================== ====================== ======================
Cells before routing               138                    138                    -                      171 (85 copied, 78
                                                                                                         tap buffers, 8 repair)
Nets over the ratio, first route   7 base nets            0                      -                      26, 25 of them the
                                                                                                         stage's
Diodes added                       37                     0                      74                     105 (97, 7, 1)
Cells by the stage, with diodes    175                    138                    237                    276 of 300
Cells by sign-off                  138                    138                    163                    171
Setup, ss (ns)                     +0.050                 +0.087                 +0.025                 -1.109
Hold, ff (ns)                      +0.053                 +0.053                 +0.051                 +0.043
Sign-off                           PASS, 29               PASS, 29               FAIL, 27               FAIL, 27
================================== ====================== ====================== ====================== ======================

ECO 1. The refresh kept all 1,416 wires of the nets with a diode, and the
router's first route left no net over the ratio, so the stage added no
diode and its antenna passes and split session had nothing to do (R22:
37 diodes). Its sign-off passed with 29 checks:

.. code-block:: text

   figures: bench_pss_cycles=14237 synth_cells=70196 die_area_um2=3.7791e+06 core_area_um2=3.6971e+06 cell_area_um2=8.2355e+05 wire_length_um=3.4936e+06 power_mw=115.81 period_ns=13.333 setup_slack_ns=0.087428 hold_slack_ns=0.052725 timed_endpoints=53339 exceptions=21 excepted_endpoints=2136 max_delays_ns=10 eco_cells=138
   SIGNOFF PASS ssb_search_eco1: 29 passed; not applicable: lock, rebuilt, levels, faults, record

Equivalence passed against the composed netlist (35 of 37 base modules,
20 renumbered registers under their base names, 24 changed cone ends, 131
gates), and frozen passed with the 89 listed changes. Its own checks
passed: scan (16 chains flushed, 10,895 flops), four-state, clock (3.175 ns
insertion, 0.512 ns skew) and check-eco (loop stage 1.868, 1.937 and 2.545
ns; free rows 968.4, 960.9 and 960.9 um2).

ECO 2. The stage kept all 1,416 wires, estimated the 296 new and changed
nets again after the base's extraction, resized 10 cells and put in 8
buffers for slew, put 40 of its 48 reserve cells back, and routed 171
cells. The first route left 26 nets over the antenna ratio, 25 of them the
stage's own (its tap buffers' nets and its copied logic), and three passes
added 97, 7 and 1 diodes, after which no net was over the ratio; the split
session found no net to split. The stage ended at 276 cells with its
diodes, within its 300. Its sign-off passed equivalence against the
composed netlist (33 of 37 base modules, 84 renumbered registers under
their base names; RV-22) and frozen, and failed electrical and slack:

.. code-block:: text

   FAIL  electrical   11 of 19 items passed, 1722 s
           fail slew/func/ss_100C_1v60: 63 pins over; worst eco2_cell_30/B 3.414 ns (at most 1.5), eco2_cell_11/B 3.368 ns (at most 1.5)
           fail capacitance/func/ss_100C_1v60: 8 pins over; worst place6545/X 611.5 fF (at most 353.4), eco2_tap9801/X 426.8 fF (at most 198.7)
   FAIL  slack        46 of 48 items passed, 1724 s
           fail setup/func/ss_100C_1v60: -1.1085 ns (at least 0), u_bridge/reg_addr[2]$_DFFE_PP_/Q to u_regs/reg_rdata[6]$_DFFE_PN0P_/D; 4 of 25569 endpoints miss, by 1.21 ns in all
   figures: bench_pss_cycles=14237 synth_cells=69964 die_area_um2=3.7791e+06 core_area_um2=3.6971e+06 cell_area_um2=8.2457e+05 wire_length_um=3.5367e+06 power_mw=115.85 period_ns=13.333 setup_slack_ns=-1.1085 hold_slack_ns=0.043403 timed_endpoints=53359 exceptions=21 excepted_endpoints=2140 max_delays_ns=10 eco_cells=171
   SIGNOFF FAIL ssb_search_eco2 (not signed off): 27 passed; failed: slack, electrical; not applicable: lock, rebuilt, levels, faults, record

Its own checks passed: scan (16 chains, engine chains 718 to 721 flops),
four-state, clock (3.188 ns insertion, 0.519 ns skew) and check-eco (loop
stage 1.833, 1.753 and 2.351 ns; free rows 968.4, 960.9 and 923.4 um2,
engine 2 with 10 logic cells inside its reserve, as the probe read; RV-25).
Coverage 99.65% of lines and 99.46% of branches, mutants 26 of 30 and 17
of 20, IR drop 0.505% at most.

The nets at the worst pins are routed far longer than their pins span,
measured on the ECO's final DEF (sum of its routed segments) against the
half-perimeter of its pins:

========================================= ========== ================ ==============
Net (driver)                              Pins       Half-perimeter   Routed wire
========================================= ========== ================ ==============
``net9800`` (``eco2_tap9801``, buf_2)     2          194 um           2,481 um
``net9804`` (``eco2_tap9805``, buf_2)     2          247 um           2,298 um
``eco2_net_77_Y`` (``eco2_cell_77``)      2          59 um            296 um
``net6544`` (``place6545``, reset tree)   37         974 um           3,055 um
``net9847`` (``eco2_tap9848``, buf_2)     2          372 um           380 um
========================================= ========== ================ ==============

The stage repairs before routing with placement estimates, which take a
net's length from its pins, and nothing after the route reads the routed
wires, so these detours reach sign-off unrepaired. The base's reset buffer
``place6545`` drove 162.7 fF in the base and 609.7 fF here, since a
new register's reset pin joined its net. The setup miss is the STATUS read
path through ``eco2_tap9848`` and ``eco2_cell_77`` (a mux2i_1 at 2.269 ns of
slew) to bit 6 of the read data register. With the wires of the 1,416
nets kept, the ECO's nets are routed around a full base; R22's stage had
freed those nets first and its worst slew was 2.075 ns on 14 pins, so the
kept wires are a likely part of the cause, not shown apart. The next ECO
stage needs a repair on the global route's parasitics after the
incremental global route and an extraction and repair of the ECO's nets
after detailed routing (RV-23).

7. Hand-off views
=================

``make handoff HANDOFF_REVISION=base`` and ``check-handoff`` passed on
R23's base (14 views; ss setup and ff hold equal sign-off's), and the same
for ECO 1 from its signed-off database with its sign-off's extraction.
ECO 2 has no hand-off views: it is not signed off.

8. Not run
==========

- The base's route repair and closing stages with the wires kept through
  the guide refresh (section 5); the closing stage's probe is not a run of
  the flow.
- The ECO probes of section 4 were not routed, and their electrical figures
  are placement estimates, not sign-off's extraction.
- ECO 2 again with a repair that reads the routed wires, its sign-off and
  its hand-off views; the release.
- The routed ECO 2 revision's nets were measured on five nets only (section
  6); the guides of the detoured nets were not read, so whether the global
  route or the detailed router made the detours is not known.
