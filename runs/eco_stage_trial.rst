.. ============================================================================
.. eco_stage_trial.rst  -  ECO stage tried on R13's routed database
.. ============================================================================

=====================================================
ECO stage trial on R13's routed database
=====================================================

The ECO stage (``flow/eco.tcl`` with ``scripts/eco_cones.py``, run by
``make eco1-route`` and ``make eco2-route``) was tried on R13's final
database, first with the two patches as first written and then with their
revised versions. R13 is not clean (2,773 router markers, setup -0.621 ns),
so the trial shows how the stage behaves, not a signed-off revision. Every
OpenROAD step ran at 3 threads.

1. Stage
========

The stage synthesizes the patched copy with the project's own synthesis
into ``build/eco/NAME/flow``, then compares that netlist with the base
netlist cone by cone. Both netlists are simulated from the same register
states over 2,048 patterns, and a register input or output port whose
function differs is a changed cone end. Where only the shape differs, the
two cones are proved equal by ABC (``fraig`` on a miter of both), so a
module that synthesis mapped afresh costs nothing. Registers that synthesis
numbered afresh (``_12374_`` for ``_12482_``) are paired by the functions of
their inputs. The new netlist's cone behind each changed end is then copied
into the database, reusing every base net of the same shape, and every base
net that ABC proves equal to the new one.

In OpenROAD the stage then:

- removes the fill and starts the incremental global route,
- applies the patch and removes the gates left without a load,
- places each new cell at the mean of the cells that it drives or that
  drive it,
- hangs each new register on the clock leaf of its nearest neighbour on the
  same clock, and puts it ahead of its nearest neighbour in that one's scan
  chain (the chain list in ``reports/3_6_scan_chains.txt`` follows),
- legalizes with every unchanged cell locked,
- repairs slew, capacitance, setup and hold on new nets only, with the base
  extraction from sign-off read for every other net,
- counts the cells added, moved and resized and stops above 300,
- destroys the wires of every changed net, ends the incremental global
  route and runs the detailed router without a limit on its rounds,
- repairs antennas on the ECO's nets,
- fills, and writes the database, DEF, netlist and GDS.

The stage reads sign-off's extraction of the base and extracts nothing
itself, because an extraction in the session that routes leaves wires
that the router cannot read back (DRT-1010).

2. Synthesis settings of the base
=================================

The patched copy must be synthesized with the settings that made the base
netlist. The checkout now maps the SSS unit's wide adders apart as carry
trees (synthesis study R17), which R13's netlist does not. A copy taken
from the checkout as it stands therefore differs from R13 in 200 SSS
accumulator inputs and one renamed SSS register, whatever the patch:

.. code-block:: text

   eco_cones: 3 registers added, 0 removed, 0 replaced, 84 renumbered, 201 cone ends changed, 1276 gates copied
   eco_cones: 1 registers added, 0 removed, 0 replaced, 84 renumbered, 224 cone ends changed, 1330 gates copied

These are the revised ECO 2 and ECO 1 against R13. With R13's
``flow/config.mk`` in both copies the SSS unit drops out and the figures of
section 3 follow. In ``make signoff`` the base and the copies are built from
one checkout, so their settings agree. An ECO on an older database needs a
copy made at that database's commit.

3. Cones of the patches
=======================

The first ECO 1 added a guard bit as the carry of each engine's loop adder.
Its revision adds the half LSB as a constant in the rotation stage's
negation row, so that only the rotated partial sums change. The first
ECO 2 set the flag from the loop adders' saturation in the same cycle. Its
revision registers the saturation beside the engines (``u_comb/saturated``)
and sets the flag one cycle later.

The comparison of each patched netlist with R13's gave the figures in the
following table.

=================================== ========== ========== ========== ==========
Figure                              ECO 1      ECO 1      ECO 2      ECO 2
                                    first      revised    first      revised
=================================== ========== ========== ========== ==========
Registers added                     6          0          1          2
Registers paired after renumbering  36         20         84         84
Cone ends with a new shape, proved  2,485 of   657 of     5,093 of   5,120 of
equal                               2,522      657        5,093      5,120
Cone ends changed                   96         24         1          1
Base nets reused by proof           259        1,415      281        329
Gates copied                        736        105        86         65
=================================== ========== ========== ========== ==========

The 24 changed ends of the revised ECO 1 are bits 11, 12, 40 and 41 of
``partial_i`` and ``partial_q`` in the three engines, which is where the
constant enters the carry-save sum. The comparisons took 5 to 10 minutes
each, and each synthesis about 3 minutes.

4. ECO 2
========

4.1 First patch
---------------

``make eco2-route`` read R13's final database with sign-off's slow and fast
extraction of it, which give the base figures (setup -0.621 ns, TNS -8.68
ns, hold -0.010 ns). The patch added 91 cells, and the new flag flop
missed setup by 2.122 ns after repair, because the saturation of the loop
adders crossed the die to the register file in one cycle. The first trial
capped the router at five rounds and stopped in its first round on
DRT-1231 (two reset pins without an access point). A second run with the
retry of section 4.3 and no cap reached round 9 with 7,472 markers after
88 minutes of routing, and was stopped when the revised patch replaced it.

4.2 Revised patch
-----------------

The stage reported these lines up to the router:

.. code-block:: text

   patch: 67 cells created, 2 new registers, 0 registers removed
   dead logic: 26 gates removed
   scan: u_comb/saturated$_DFF_PN0_ on the clock of u_sss/upd_valid$_DFF_PN0_, ahead of u_sss/upd_valid$_DFF_PN0_
   scan: u_regs/flag_saturated$_DFF_PN0_ on the clock of u_seq/pss_cycles\[12\]$_DFFE_PN0P_, ahead of u_seq/pss_cycles\[12\]$_DFFE_PN0P_
   ECO reserve: 23 decap cells removed
          0* | ... |   -2.128 |      -34.0 |      -10.8 |     77 | u_comb/saturated$_DFF_PN0_/D
       final | ... |   -0.815 |      -19.3 |       -9.5 |     77 | u_comb/saturated$_DFF_PN0_/D
   cells before routing: 67 added, 0 moved, 0 resized, 49 removed, 67 of 300 allowed
   192 nets routed again

The flag flop now meets setup, and the worst path ends at the new
saturation register instead. Its input is still the loop adders'
saturation of all three engines, gated and combined in the loop stage, and
repair, held to the ECO's own nets, recovered 1.3 ns of the 2.1 ns.

4.3 Detailed route
------------------

The router stops with DRT-1231 when it rips up a base net whose pins have
no access point. The stage catches the error, destroys the wires of the
nets that it names and runs the router again, up to four times. On the
revised ECO 2 this was needed twice:

.. code-block:: text

   [ERROR DRT-1231] Pin u_regs/rate_table\[64\]$_DFFE_PN0P_/RESET_B does not have access point
   [ERROR DRT-1231] Pin u_regs/status_done$_DFF_PN0_/RESET_B does not have access point
   route attempt 1: 2 nets whose pins lost their access routed again
   [ERROR DRT-1231] Pin u_regs/timestamp_table\[189\]$_DFFE_PN0P_/RESET_B does not have access point
   route attempt 2: 1 nets whose pins lost their access routed again

Each attempt starts the router's rounds again. The third attempt began
with 10,829 markers after its first round and fell by about 100 a round,
at about 10 minutes a round. The router works on R13's own markers as
well as the ECO's nets, so the time follows the base, not the size of the
ECO.

5. ECO 1
========

The first ECO 1 copied 736 gates and 6 guard flops, and ``make
eco1-route`` stopped at the stage's count, which is the count check seen to
fail:

.. code-block:: text

   cells before routing: 768 added, 0 moved, 0 resized, 506 removed, 768 of 300 allowed
   Error: eco.tcl, 697 the ECO adds, moves or resizes 768 cells, more than 300

The revised ECO 1 copies 105 gates and adds no register, which is within
the limit before repair.

6. Sign-off checks
==================

The configurations ``signoff/ssb_search_eco1.toml`` and
``signoff/ssb_search_eco2.toml`` run from the patched copies. The checks in
the following table were run on the revised patches.

======================== ========== ========== ==========================================
Check                    ECO 1      ECO 2      Note
======================== ========== ========== ==========================================
lock (from the root)     PASS       PASS       both configurations include the locked limits
design                   PASS       PASS
size                     PASS       PASS       70,247 and 70,636 cells in the patched synthesis
======================== ========== ========== ==========================================

7. Open
=======

- The routed result of either revised ECO.
- The whole sign-off of either ECO, with bench, equivalence and timing, has
  not been run.
