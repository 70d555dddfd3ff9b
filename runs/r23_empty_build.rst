.. ============================================================================
.. r23_empty_build.rst  -  run R23, the base rebuilt from an empty build folder
.. ============================================================================

==================================================================
R23: the base rebuilt from an empty build folder, and ECO 2 probes
==================================================================

1. Run
======

R23 is ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of commit
676f311 with an empty build folder, started at 21:10. No stage was kept
from an earlier run. The run is longer than one working session (about 8
hours to the base's sign-off), so its stages are saved as they end, and the
run goes on in the same build folder with the same command, where the
content stamps keep every finished stage. This record covers the stages up
to route repair, which ended at 02:32.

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
stage mends. The closing stage started at 02:32 and was stopped with the
session in its first round.

3. ECO 2 probes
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

4. Not run
==========

- The closing stage (stopped in its first round), fill, sign-off, the own
  checks and the ECO stages of R23, which are the next part of the run.
- The ECO probes were not routed, and the electrical figures of the probe
  are placement estimates, not sign-off's extraction.
