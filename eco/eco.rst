.. ============================================================================
.. eco.rst  -  functional ECOs of the SSB search engine
.. ============================================================================

=================================================
GADFLY-SSE SSB search engine: functional ECOs
=================================================

1. Design
=========

Two functional changes follow the netlist freeze. Each is a patch of the
RTL, the reference model, the documents, the testbench and the test cases,
and ``make`` applies it to a copy of the checkout. The checkout itself keeps
the frozen design, so that ``make`` still rebuilds the base. The physical ECO
on the routed database takes its RTL from the patched copy and copies the
synthesized fan-in cones of every register whose logic changed. Each patch
starts from the base, so either ECO can ship alone.

The patches are given in the following table.

====== ==================================== =================================== ==========
ECO    Change                               Patch                               New flops
====== ==================================== =================================== ==========
ECO 1  rotated lane results rounded half    ``eco/eco1/rounding.patch``         0
       up in the combiner's rotation
ECO 2  sticky flag STATUS.SATURATED for     ``eco/eco2/saturation_flag.patch``  4
       clamped metric sums
====== ==================================== =================================== ==========

Each patch also carries the test cases that ``model/gen_cases.py`` writes from
the patched model, since every expected register value follows from it.

2. ECO 1: rounding in the rotation
==================================

The revised specification gives the rule in section 6.6, with its tie case
and the results against truncation, and the engine's timing in section 8.5.
The rounding is done ahead of the loop. Bit 11 of the row that holds the
Booth negation carries is 0 in the frozen design, and the patch sets it to 1,
so the carry-save sum of each rotated component gains 2^11 and the shift by
12 rounds half up. The rotated registers then take rounded values, and the
loop adder, its saturation and the forwarding paths are unchanged. The
results are those of rounding in the loop adder bit for bit, and the loop
keeps its cycle count. A SAT proof over every operand and coefficient
showed that the new rotation gives the truncated value plus the bit below
its LSB, and the same proof failed when it was given 2^12 for 2^11.

An earlier form added the bit below the LSB as the carry of the loop adder.
Synthesis merges the saturation into that adder, so all 96 loop write cones
changed and the ECO stage copied 736 gates, over the limit of 300 cells. An
incrementer behind the product adder changed only the 96 rotated registers,
but synthesis maps the product adder afresh around it, and 259 gates (the
incrementer in a module of its own) to 1,018 gates (inline) were copied.

The bench runs every case against the revised model. The ``rounding`` run is
new. Its case makes every update of the planted metric an exact tie, of both
signs, so that rounding half up, truncation, rounding half away from zero and
rounding half to even each give a different candidate sum.

3. ECO 2: saturation flag
=========================

The revised interface specification gives the flag in section 4.4: STATUS
bit 6, W1C, reset by ``rst_n`` alone, set one cycle after a combiner engine
adds a clamped sum. Each engine reports its loop adder's saturation nets
(``sat_i``, ``sat_q``) only with its write enable (``loop_write``) and
accumulate select (``loop_accumulate``), so that the operands that a gated
engine keeps cannot set the flag again (DR-05). Each engine registers its
report in a flop of its own beside its loop adder (``loop_saturated``, on the
ungated clock, reset by ``rst_n``). ABORT in the cycle of the update clears
the report at that flop, because the engine then drops the write. The flag
in ``reg_file`` is set by the OR of the three registers, one cycle after the
clamped update. The SSS updates pass through engine 0 and its register. The
flag is one flop on the ungated clock, with the clear decode and read path
that bit 6 of STATUS already had. It is read through the register bridge
like every STATUS bit and needs no synchronizer.

The registers in the engines are needed for timing. The saturation nets end
the loop stage, and the flag lies across the die in the register file. With
the set taken in the same cycle, the flag flop missed setup by 2.1 ns on
R13's routed database. One register for all three engines then missed by
2.128 ns before repair and 0.815 ns after, because its input gathered the
loop adders of three engines that are placed apart (ECO stage trial on R13's
routed database, sections 4.1 and 4.2). Each register now takes the
saturation of one engine, and the OR at the flag has a whole cycle to cross
the die.

The change adds four flops and about 80 gates. The ``saturate`` run grows to
cover the flag, and no run is added. The extra cycle is not seen at the
ports, so the bench is unchanged by it. The cases ``saturate0``,
``saturate2`` and ``saturate_abort`` are new. Their planted saturations are
given in the following table.

============== ============================================= =====================
Case           Saturation                                    Last engine update
============== ============================================= =====================
saturate       engine 1 in the PSS search                    not clamped
saturate0      engine 0 in the PSS search                    clamped
saturate2      engine 2 in the PSS search, engine 0 in the   clamped
               SSS stage (burst 11 of every candidate)
saturate_abort engine 1 in the PSS search, every update of   not clamped
               round 2 (bursts 8 to 11) at the aligned lag
============== ============================================= =====================

For ``saturate0`` and ``saturate2`` the run checks the flag at CAND_READY,
after a write of 0, after a write of 1, 4,000 cycles later while the engines
hold the operands of a clamped last update, and at DONE. It then checks the
first access after ``hresetn`` (flag kept) and after ``rst_n`` (ERROR in the
refusal window, then 0). The ``workload`` run reads the flag clear at DONE.

Outside ABORT an engine cannot meet a stale clamp at LAGS = 4. After the
last drain of every round the drain index is left at 4, which selects no
lag, so the lanes drain 0. In the five cycles that an engine runs after its
last update, the operand and rotated registers therefore load 0, and the
adder sees the bank's read data plus 0 during the sort and the SSS stage. The
SSS updates end the same way, because the operand then takes the lanes
again. A simulation that printed each engine's registers whenever its clock
stopped showed rotated values of 0 at every stop in the three cases above.

ABORT stops the drain in place, so that the drain index and lane still
select a lane result. The engines run three more cycles and load the next
update of the drain, which is never written, into their rotated registers,
and the bank's read data holds the entry read last. ``saturate_abort``
plants root 1 unturned in every burst at trajectory 0, lag 2, with
RATE_STEP = 0, so all four hypotheses of that lag gain about 4,040 in I per
burst. After burst 7 their sums stand at 32,320, and the model checks that
every update of round 2 clamps on that sum. The bench runs the case to
CAND_READY, then starts the search again on the same buffers 21 times and
writes ABORT 520 to 560 cycles after SEARCH, in steps of 2, across the round
2 drain of trajectory 0, lag group 0. After each ABORT it reads STATUS,
clears SATURATED and reads it again 200 cycles later, when it must be 0. The
flag as read after the ABORT must be clear in the first trial and set in the
last, so that the trials bracket the first clamped update.

4. Both ECOs
============

The patches touch different lines of every file that both change, so each
applies with exact context on top of the other, in either order. The case
files do not combine, because each patch carries the expectations of its own
model. With both patches the copy therefore writes its cases again from the
combined model, which ``make eco12-source`` does. The combined revision has
the runs of ECO 1 and the ``saturate`` run of ECO 2.

5. Cells copied
===============

The patched copies were synthesized with the project's synthesis, and
``scripts/eco_cones.py`` compared each netlist with a synthesis of the frozen
RTL made the same way. For ECO 2 the base is R19's synthesis of commit
2d33ec3. It also stood in for the routed netlist, given to the script as a
list of its cells under the flat names that the database uses, because the
script does not match the hierarchical names of a synthesized netlist. The
figures are given in the following table. They are estimates, because the
synthesized base stood in for the routed database, so every base cell
counted as present, and the buffers and sizing of the stage's repair are not
included.

=========================== ================================== ==========================
Figure                      ECO 1                              ECO 2
=========================== ================================== ==========================
Registers added             0                                  4 (``loop_saturated`` in
                                                               ``u_comb/g_engine[0]`` to
                                                               ``[2]``, and
                                                               ``u_regs/flag_saturated``)
Cone ends changed           24, bits 11 and 12 of the sum row  1, ``u_regs/reg_rdata[6]``
                            and 12 and 13 of the carry row of
                            ``partial_i`` and ``partial_q`` in
                            each engine
Base nets reused by proof   1,152                              336
Gates copied                131                                81 (60 in ``u_comb``, 21 in
                                                               ``u_regs``)
=========================== ================================== ==========================

The ECO 2 comparison proved 5,895 cone ends of a new shape equal and paired
84 renumbered registers. The script offers every register of the database
on the same clock as a new register's clock neighbour, and the stage takes
the nearest to the placed register for its clock and reset, and a link
among the 40 nearest registers of that clock's scan chains, ahead of or
behind a register, wherever it adds the least length. With only the
registers within a few gates offered (the engine's metric bank wrapper,
``pending_data`` in ``u_met0`` to ``u_met2``), engine 1's register on R26's
base lay at least 880 um from its clock peer, and its scan link came from
a register 900 um away (R28).

Synthesis numbers the registers without a name of their own in the order in
which it makes a module's cells, so that a change of a module's logic can
shift the numbers of registers that did not change. The script therefore
pairs the numbered registers of an instance in the order of their numbers
where both netlists hold as many of them, of the same masters, and pairs the
rest by the functions of their inputs. A new register whose number the base
gives to another cell takes a name of its own in the patch
(``eco1_reg_N``), and the stage stops if the patch would replace a base cell
that is not a register. On R26's base, ECO 1's patched synthesis numbered
the 20 unnamed registers of ``u_comb`` two lower than the base, and matched
by name, two of them had looked new and taken the numbers of two base gates
(design review RV-34).

The script also writes the netlist that the revision's sign-off compares
with its database (``1_synth_named.v``), because the patched synthesis and
the routed database name and build some unchanged logic differently. The
patched synthesis numbers registers without a name of their own afresh, and
it builds modules whose RTL did not change anew, as structures whose
equivalence the proof cannot always decide. In that netlist every module that
no changed cone reaches is the base's own, and in the others a renumbered
register takes its base name. The script simulates every cone end of it
against the patched synthesis and stops on a difference. In a probe of ECO 2
on R23's global route (the stage without routing), sign-off's equivalence
check found 23 registers differing and 40 undecided against the patched
synthesis, 12 undecided with the base's names alone, and passed with the base's
modules, which were 33 of 37.

6. Targets
==========

The make targets are given in the following table. ``ECO_DIR`` (default
``build/eco``) holds the copies.

========================= ===================================================
Target                    Action
========================= ===================================================
eco1-source, eco2-source  the checkout copied to ``ECO_DIR/NAME/src`` and the
                          patch applied with exact context, failing otherwise
eco12-source              both patches, then the cases written again
eco1-bench, eco2-bench,   model tests, ``signoff run --only design,bench``
eco12-bench               and the lags5 case at LAGS 5, all on the copy
eco1-bench-base,          the patched bench on the checkout's own RTL, which
eco2-bench-base           must fail in the run of the ECO
eco1-rebase,              the patch applied with fuzz to a fresh copy, the
eco2-rebase               cases written again and the patch taken anew, after
                          a change to the files that it touches
========================= ===================================================

7. Results
==========

The bench results on the copies are given in the following table.

============== ======== ======== ======== =====================================
Run            ECO 1    ECO 2    Both     Base RTL with the ECO's bench
============== ======== ======== ======== =====================================
workload       pass     pass     pass     ECO 1 fails (candidate sums)
saturate       pass     pass     pass     both fail (ECO 2: flag at DONE)
ties           pass     pass     pass     pass
root0          pass     pass     pass     ECO 1 fails
rounding       pass              pass     ECO 1 fails (P_I 4,593 for 4,605)
engine_reset   pass     pass     pass     pass
fabric_reset   pass     pass     pass     ECO 1 fails (workload sums)
reset_phases   pass     pass     pass     pass
ahb            pass     pass     pass     pass
capture_rules  pass     pass     pass     ECO 1 fails (workload sums)
registers      pass     pass     pass     pass
============== ======== ======== ======== =====================================

The model tests pass on every copy, and the lags5 case passes at LAGS 5 on
every copy. The PSS search takes 14,237 cycles on every copy, as on the
base. The ``saturate`` run ends at 4.66 ms of simulated time, below the
bench's 5 ms watchdog. An ECO 1 copy that rounds a negative tie away from
zero fails the ``rounding`` run alone.

The ECO 2 copies in the following table were built from the patched copy
with one line changed and run with ``scripts/bench_copy.sh`` on the
``saturate`` run. Each fails it. The copy without the qualification was
also run through ``signoff run --only design,bench``, where it fails the
``saturate`` run alone.

============================================= =========================================
Copy                                          First failure in the ``saturate`` run
============================================= =========================================
flag takes ``sat_i | sat_q`` and ABORT alone  SATURATED set 200 cycles after the clear,
(no ``loop_write``, no ``loop_accumulate``)   ABORT 536 cycles after SEARCH, and in
                                              every trial to 550
flag ignores the clear                        ``saturate0`` after SATURATED cleared
clear on any STATUS write, bit 6 ignored      STATUS of case ``saturate`` at DONE
                                              (00000c10 for 00000c50)
flag not sticky                               STATUS of case ``saturate`` at DONE
register of engine 0 left out                 ``saturate0`` at CAND_READY
register of engine 1 left out                 STATUS of case ``saturate`` at DONE,
                                              and ``saturate_abort`` at CAND_READY
register of engine 2 left out                 ``saturate2`` at CAND_READY
engine 0 register without SSS updates         ``saturate2`` at DONE
(``~(engine == 0 && product_sss)`` added)
============================================= =========================================

The following are not checked by the bench:

- A stale clamp after ``rst_n`` in mid-search. The loop registers have no
  reset and keep the update that was in the loop stage, but no run resets the
  engine during a clamped drain and then reads the flag.
- A stale clamp at LAGS = 5 or 6. There the drain of the group that holds
  lag 15 ends with the drain index below LAGS, so the lanes' result for lag
  16 or above reaches the rotated registers after a normal end of the search
  or of an SSS pass, and meets the read data of the sort and of the SSS
  correlation. A run of the lags5 case at LAGS = 5 showed such nonzero
  operands at the stops of all three engines, but that case does not
  saturate, and the ABORT trials run at LAGS = 4 alone.
- A write of one in the cycle of a clamped update or the cycle after it, and
  a clamped update in the cycle of ABORT, are not reached from the ports.
- Coverage, mutants, gate-level simulation and equivalence of the ECO
  revisions belong to their sign-off configurations and were not run here.
- The ECO stage has not been run on a routed database with either patch in
  this form, so the cell counts after repair and the timing of the new
  cells are not known.
