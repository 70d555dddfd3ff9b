.. ============================================================================
.. r28_eco_stages.rst  -  run R28, both ECO stages on R26's base
.. ============================================================================

=============================================
R28: ECO 1 and ECO 2 on R26's base, 102f213
=============================================

1. Run
======

R28 runs both ECO stages and their sign-offs on R26's routed base
(``runs/r26_mended_flow.rst``) and its sign-off extraction, from a fresh
clone of 102f213 with an empty build folder of its own:

.. code-block:: text

   make -j 2 signoff-eco1 signoff-eco2 SIGNOFF_FLAGS=--record \
     ECO_BASE_DIR=<R26 build>/flow ECO_BASE_SIGNOFF=<R26 build>/signoff/ssb_search

The base is named by its folder, so that the clone's stamps, which differ
from 7c15c72's at the antenna stage, cannot send make back to R26's
stages. It started at 17:54 on 25 December, with 7 threads for each stage.

102f213 mends the cause of R26's failed ECO 1 (design review RV-34). The
patched copy's synthesis numbers the 20 unnamed registers of ``u_comb``
(``_22132_`` to ``_22151_``) two lower than the base's synthesis
(``_22134_`` to ``_22153_``), because the rounding change takes two cells
out ahead of them. Matched by name, 18 of them were paired with the wrong
base register, and two looked new and took the numbers of two base gates,
an a31oi_1 and an o21bai_1, which ``eco_register`` replaced with
flip-flops. The second gate drove the D input of ``u_comb/drain_active``,
which explains R26's equivalence difference there, and
``u_comb/place4430`` is a placement buffer whose only load,
``g_engine[1].partial_i[41]``, is one of ECO 1's cone ends, so the dead
logic sweep removed it as it should (the frozen check had no exception
for it). ``scripts/eco_cones.py`` now pairs the numbered registers of an
instance in the order of their numbers, and gives a new register whose
name a base cell holds a name of its own. ``eco_register`` stops on a base
cell that is not a register. Given R26's failing patch, the stage stopped
there:

.. code-block:: text

   Error: eco_patch.tcl, 320 eco_register: u_comb/_22132_ is a sky130_fd_sc_hd__a31oi_1 in the database, not a register

2. Cones
========

The cone comparison on R26's base is given in the following table, with
R26's in brackets.

========================== ========================== ==========================
Figure                     ECO 1                      ECO 2
========================== ========================== ==========================
registers added            0 (2)                      4 (4)
registers removed          0 (2)                      0 (0)
registers renumbered       20 (0)                     84 (84)
cone ends changed          24 (72)                    1 (1)
gates copied               115 (127)                  133 (133)
========================== ========================== ==========================

ECO 2's patch and its written netlist are R26's, byte for byte apart from
the file names in the patch's header: its 84 renumbered registers in the
lanes pair the same way in number order as by their inputs.

3. ECO 1
========

The stage ran from 17:57 to 18:10. The patch created 115 cells and the
dead logic sweep removed 88 gates. Repair sized four new cells of drive 0
up. The stage's nets (214) were routed with no net over twice its
half-perimeter plus 100 um, the router converged to no marker, and the
repair round after routing found nothing to repair (setup +0.075 ns, hold
+0.058 ns on the stage's extraction). The stage counted 118 of 300 cells.

The sign-off (18:10 to 18:50) gave SIGNOFF FAIL with 28 checks passed and
rtl failed. Every own check passed. The figures are given in the following
table, with the base's (R26) in brackets.

========================== =========================================
Figure                     ECO 1 (base)
========================== =========================================
setup, ss                  +0.073 ns (+0.074 ns)
hold, ff                   +0.060 ns (+0.060 ns)
cells added, removed       118, 88 (ECO size 118 of 300)
nets routed again          468
clock insertion and skew   3.072 ns and 0.449 ns, check-clock
loop stage slack           1.704, 1.631 and 1.954 ns, check-eco
worst SRAM pin slew        0.438 ns at ss, check-sram-slew
IR drop                    0.49% on VDD, 0.50% on VSS
power                      115.35 mW
========================== =========================================

The rtl check failed on register pairing, not on a next state that the ECO
changed:

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 2369 s
           fail registers: 158 of 10961 registers' next states differ from the RTL: g_lane[0].u_lane.cosine_i[0], ... and 153 more
           note: 20 registers of the RTL have no partner: u_comb.read_angle[6], ... and 15 more
           note: 84 registers of the final netlist have no partner: g_lane[0].u_lane._12410_, ... and 79 more

The 158 registers are the outputs of the lanes' cosine and sine tables (32
in each lane) and of the combiner's rotation tables (``rotate_cos``,
``rotate_sin``). Synthesis moves the table registers onto the table address,
so the netlist holds numbered registers where the RTL names ``read_angle``,
``cosine_i`` and so on. The base's own sign-off (R26) paired them and
passed rtl. ECO 1's final netlist holds the same 10,895 registers under the
same names as the base's, and differs from it only in the 24 cones of the
partial sums. Two probes were run with ECO 1's configuration and ``--only
rtl``:

- The base's routed database against ECO 1's RTL failed on the same 158
  registers and the same 20 without a partner, and on the 24 partial-sum
  bits that ECO 1 changes (182 in all). The check pairs the base's netlist
  with the base's RTL and not with ECO 1's, whose only change is one
  constant in a function of ``burst_combiner``.
- ``[[retimed]]`` over the table registers, the check's remedy for
  registers that synthesis moves, stopped: ``nothing behind [[retimed]]
  changed in the random cycles (g_lane[0].u_lane.product_i_cos[0], ... and
  283 more)``, since no random cycle starts a lane pass.

The check's register pairing therefore cannot serve ECO 1's RTL, and the
item stands in ``signoff/pending`` with a ``tool:`` reason (design review
RV-35). ``make check-eco-rtl`` (f76154b) stands in for it: it takes the
patch back off the copy's RTL and compares each changed unit of the base
RTL and of the patched RTL at every register and port bit with Yosys's
equivalence passes. On ECO 1's copy:

.. code-block:: text

   burst_combiner     1488 register and port bits compared, 24 differ, 24 of them registers of the cone report
   PASS check-eco-rtl 1 of 1 changed modules, 1464 register and port bits equal to the base RTL, every difference a register of the cone report

With the cone report's changed lines removed, the check failed (``make
check-eco-rtl-broken``). Together with sign-off's rtl pass on the base,
its equiv pass of ECO 1's database against the patched synthesis and the
gate-level runs of every bench test, this leaves one link unproved by a
formal check: that the 24 new cones of the patched synthesis are those of
the patched RTL. The bench's ``rounding`` run on the final netlist covers
them by simulation only.

4. ECO 2
========

The stage ran from 18:04 to 21:27 and stopped on its cell limit:

.. code-block:: text

   cells after routing: 350 added, 2 moved, 2 resized, 30 removed, 354 of 300 allowed
   Error: eco_finish.tcl, 69 the ECO adds, moves or resizes 354 cells, more than 300

The patch created 137 cells with the four new registers, and the stage
counted 231 cells before routing. The incremental global route left 57 of
the stage's 397 nets over twice their half-perimeter plus 100 um and gave
36 of them their pins' box. The router converged, and four antenna passes
inserted 115 diodes (80, 27 and 8). The two repair rounds after routing
began at setup -2.245 and -2.616 ns with 97 and 50 pins over a slew or
capacitance limit, and the stage did not reach its sign-off. The first
round's limits report shows the cause:

.. code-block:: text

   ANTENNA_7484/DIODE                      1.50    3.79   -2.29 (VIOLATED)
   u_comb/g_engine[1].loop_saturated$_DFF_PN0_/SCD    1.50    3.79   -2.29 (VIOLATED)
   u_comb/g_engine[1].history_q[18]$_DFF_P_/D    1.50    3.79   -2.29 (VIOLATED)

and the second round's:

.. code-block:: text

   u_comb/g_engine[1].loop_saturated$_DFF_PN0_/SCE    1.50    2.90   -1.40 (VIOLATED)
   u_comb/g_engine[1].history_q[3]$_DFF_P_/SCE    1.50    2.56   -1.06 (VIOLATED)

Engine 1's saturation register was placed beside its loop adder. The cone
script offered as its clock neighbours only registers within a few gates of
it, those of ``u_met1``'s wrapper, so its clock peer,
``u_met1/pending_data[31]``, lay at least 880 um away. It went ahead of that
register in its chain and so took over its incoming link from
``g_engine[1].history_q[2]`` (916 um of half-perimeter, 2,870 um of
guides at the first route, 25 diodes after the antenna passes), and joined
its scan-enable leaf, ``scan_enable_leaf_544_net`` (950 um). The repair
rounds routed that leaf again whole, and it came back with 2,328 um of
wire. The diodes on the long nets took the stage over its limit.

4d0d9f0 and f93a736 mend the choice: every register on the same clock is
offered, the stage takes the nearest for the clock and reset, and the scan
link among the 40 nearest registers of the clock domain's chains, ahead of
or behind a register, where it adds the least length, and the scan-enable
leaf that spans least with the new pin. Run R29 (``runs/r29_eco2_links.rst``)
stages ECO 2 again with them.
