.. ============================================================================
.. r27_guarded_global_route.rst  -  run R27, empty build folder to the
..                                  antenna stage with its overflow guard
.. ============================================================================

=====================================================================
R27: from an empty build folder to the antenna stage, with its guard
=====================================================================

1. Run
======

R27 is ``make build/flow/results/5_1_grt.odb`` on a fresh clone of c817ea9
with an empty build folder, under ``env -i`` with PATH, PDK_ROOT, FLOW_HOME,
PYTHON_EXE, an empty HOME and TERM=dumb, started at 12:06 on 25 December.
c817ea9 makes the antenna stage, the last before detailed routing, stop
when one of its routes ends congested (design review RV-02). It ran beside
R26's route repair stage and two ECO stage probes, and ended at 12:44.

2. Result
=========

======================================== ===================================
Figure                                   R27 (R24 in brackets)
======================================== ===================================
global-route overflow                    0 (0)
setup after global-route repair          -1.010 ns before, -0.158 ns after
                                         (same)
hold after global-route repair           0.052 ns (0.052 ns)
cells moved off the SRAMs                0
antenna nets left for the router         6 (6)
antenna stage guard                      ``the incremental route: 0 routes
                                         ended with congestion``, ``antenna
                                         repair: 0 routes ended with
                                         congestion``
======================================== ===================================

The netlist (``1_synth.v``), the clock-tree database (``4_cts.odb``) and
the antenna stage's database (``5_1_grt.odb``) have the same MD5 sums as
R24's, so the guard changed nothing on a route without overflow, and the
flow repeats itself at these thread counts. The detailed-route stage of
c817ea9 differs from R24's by a comment only.

The build folder was kept outside the repository for the detailed-route
stage of a later session; the detailed router did not start in this
session, since it takes two to five hours at 14 threads and would not have
ended before the session.

3. Detailed route
=================

The same build folder went on at 18:31 on 25 December as ``make signoff
SIGNOFF_FLAGS=--record`` from a fresh clone of 102f213 under the same
``env -i``. No stage before the detailed route ran again, since 102f213's
stage sources up to it are c817ea9's. The detailed-route stage ran at 14
threads, beside R28's and R29's ECO stages, and ended at 22:34: the first
route in 2 hours 7 minutes, then three antenna rounds (216, 43 and 11
violations before repair). Its database (``5_2_route.odb``) has the same
MD5 sum as R24's, which R26 took through the later stages. The route repair
stage then began its journal, and the working session's end stops it; the
next ``make signoff`` in this folder goes on from the journal.
