.. ============================================================================
.. verification.rst  -  testbench, model and checks of the engine
.. ============================================================================

==============================================
GADFLY-SSE SSB search engine: verification
==============================================

1. Approach
===========

The reference model in ``model/ssb_model.py`` is bit-exact to the arithmetic
and the order of operations of the specification, section 6. Its generator
``model/gen_cases.py`` writes the test cases in ``tests/cases/`` and refuses a
case that does not show what it is for (a planted signal not found, a tie
order not decided by the rule). The top-level testbench ``tb/ssb_search_tb.sv``
was written from the specification and the interface document alone. It
replays the cases over the real ports and compares every register that
firmware reads, and it checks the port and register rules with directed runs.

2. Testbench runs
=================

The runs of the testbench are given in the following table. Sign-off runs all
of them on the RTL (``make function``).

================ ===========================================================
Run              Checks
================ ===========================================================
workload         planted signal with Doppler, drift and noise, all results
                 against the model, ``FIGURE pss_cycles``
saturate         full-scale input, metrics at 32,767 and -32,768
ties             all-zero input, the sorter's tie rule
root0            root-0 candidate at address 94 (DR-01, DR-02), at a Doppler
                 offset that broke the SSS reference before pass parameters
                 were taken at each pass's own first sample
engine_reset     rst_n alone in mid-traffic, one cycle and long, open read
                 and write, first access after the reset (DR-03, DR-04)
fabric_reset     hresetn alone, the same cases, irq low in reset
reset_phases     refusal window after rst_n swept over both clock phases,
                 one-hclk hresetn pulses at swept delays (SR-01, SR-02)
ahb              ERROR responses, IDLE and BUSY, wait states, back-to-back
                 transfers, hready low, unlisted addresses, IRQ_EN, register
                 accesses with test_mode high
capture_rules    strobe in a window, 13th strobe, valid gaps, CAPTURE during
                 the search and the SSS stage (SR-03), ABORT, and a sweep of
                 18 ABORTs and 18 STATUS reads across the end of AUTO
                 captures, which must leave the engine idle and never read
                 STATUS without a busy bit (RV-26, RV-27)
registers        reset values, every RW field, W1 and W1C bits, read-only
                 registers, a trajectory write during a search
abort            ABORT at six delays from 8 to 20 cycles after the CAND_READY
                 interrupt, where the SSS stage starts its first pass, each
                 followed at once by SEARCH on the same buffers, whose
                 candidates and final results are held to the model (IM-02)
================ ===========================================================

The abort run has its own case, ``abort``, with the planted signal at
trajectory 0, lag 1, root 0. A lane that ran on after ABORT would stream
candidate 0's first burst into the idle SSS unit, and its sums would then
overwrite the root-0 metrics at addresses 0 to 126 early in the next search,
where that case has its peak. The ABORT write meets the first SSS pass before
its lane streams for delays of about 11 to 17 cycles, so several of the six
delays fall inside that window. ``make bench-abort-broken`` builds the bench
on a copy of the RTL whose lanes have their abort input tied low, which is the
lane before the fix, and passes only if the run passes on the RTL and fails on
that copy. It did both: on the copy, ABORT 13 cycles after the interrupt gave
candidate 0 at root 2, address 39 (CAND 0 INFO 00002027) instead of root 0,
address 7.

A simulation cannot make a register metastable, so hresetn asserted between
``hclk`` edges (RV-28) is tested apart from the bench, in a four-state run of
the synthesized netlist with the kit's cell models (``make hresetn-xprop``,
in CI). The bench asserts hresetn at 0.05 to 10 ns before an edge with a
capture running, makes the hresetn register's output unknown for a cycle
whenever it changes on an edge less than 0.5 ns after hresetn changed, and
fails if ``reg_strobe`` is ever unknown or a register reads other than
written. It fails on the netlist of f52cfc1 (three metastable edges,
STATUS read as 000000X1) and passes on that of 39d4db1.

3. Results
==========

The figures below come from ``make function`` (``signoff run --only
lock,design,bench,coverage,mutants``) on commit 39d4db1. All five checks
passed.

==================================== ============ ==============
Figure                               Bar          Result
==================================== ============ ==============
Bench runs passing                   all          11 of 11
RTL lines covered                    90 %         99.4 %
RTL branches covered                 90 %         99.3 %
Mutants caught, all modules          26 of 30     26 of 30
Mutants caught, control logic        14 of 20     17 of 20
FIGURE pss_cycles (workload)         16,000       14,237
Simulation time, all runs            40 s         11.2 s
==================================== ============ ==============

The abort run takes 2.8 s of that time and 3 ms of simulated time, below the
bench's 5 ms watchdog.

The LAGS = 5 case runs on an RTL copy at LAGS = 5 (``make lags5``), because
the sign-off bench does not set the design's parameters. It passes, so lags
above 15 are dropped in RTL as in the model (DR-11). Run at LAGS = 4, the
same case fails on the ID register's LAGS field, as it should.

The logic checks of sign-off were run on R11's global-route database, whose
netlist is the one that R12 routes, with a copy of the configuration that
names that database (``signoff run --only
size,structure,crossings,equiv,rtl,gatesim``). The results are given in the
following table.

=========== ======================================================= =========
Check       Result                                                  Time (s)
=========== ======================================================= =========
size        PASS, 70,105 cells                                      35
structure   PASS, 7 of 7 items                                      54
crossings   PASS, 11 of 11 items                                    115
equiv       PASS, 6 of 6 items, scan_en held at 0                   181
gatesim     PASS, 20 of 20 items (synthesized and placed netlists)  1,244
rtl         FAIL, 74 registers differ (IM-09)                       2,678
=========== ======================================================= =========

The whole sign-off run of R13 (commit 2f5a9a0, from a clean checkout)
passed every logic check on the final netlist: size (15 s), structure
(40 s), crossings (90 s), equiv (128 s), gatesim (20 of 20 items, 282 s)
and rtl (7 of 7 items, 1,051 s). The notes of rtl are those of the trial
below.

The rtl check's 74 registers in R11 are all in ``u_sss.accumulator``, whose eight
words synthesis had widened into four. With the synthesis hook of IM-09
the same check passes all 7 items in 2,333 s, on a database that holds only
the new synthesized netlist. Its note says that 60 of 34,399 compare points
rest on 20,000 random cycles instead of a proof.

4. Own checks
=============

Sign-off does not trace scan chains, simulate in four states, measure the
clock tree against the plan or hold a slew limit on a macro pin, so the
project checks these itself. Each check
is a make target that prints one PASS or FAIL line, and each has a
``-broken`` target that damages a copy of its input and passes only if the
check then fails with the expected reason. ``make own-checks`` runs them all
and lists the verdicts. The checks are given in the following table.

=================== ================================================ ========================================
Target              What it checks                                   Damaged input of the -broken target
=================== ================================================ ========================================
check-scan          Traces every chain from scan_in through SCD and  one SCD pin tied low (chain breaks), one
                    Q in the final netlist, then shifts a pattern    SCE pin tied low (chain whole, flush
                    through all 16 chains (Verilator, cell models    corrupted)
                    from Liberty) and compares every bit
check-xprop         Icarus four-state run of the RTL: hreadyout,     hresetn never applied
                    hresp, irq, scan_out and read data are known
                    after both resets
check-cells         Synthesized cells against the plan's 36,000 and  ceiling lowered to 30,000
                    the limits' ceiling of 72,000
check-outline       Core and die 1.5:1 within 2%, every port on its  die 10% wider, clk moved to the west edge
                    planned edge, clk within 50 um of the NE corner
check-utilization   Synthesized cell area over core less macros,     target set to 40%
                    44% within 1 point
check-clock         clk insertion at most 3.5 ns and skew at most    skew limit lowered to 0.01 ns
                    0.7 ns over every register and SRAM clock pin,
                    slow corner
check-eco           1.5 ns of setup slack into each combiner         slack demand raised to 10 ns;
                    engine's write registers, about 1,000 um2 of     free rows demand raised to
                    free rows beside each engine (900 needed: sites  961 um2 (run once, R23)
                    of the reserve that no logic cell or tap
                    takes), the saturation nets, write enables,
                    accumulate selects and the STATUS clear decode
                    and free bit 6
check-sram-slew     Slew at every SRAM address and mask pin at most  limit lowered to 0.05 ns
                    0.5 ns at the slow, typical and fast corners,
                    with sign-off's extraction of each corner
=================== ================================================ ========================================

The results so far are listed in the following table. Run R13 is the first
on a routed database, through ``make signoff`` from a clean checkout.

=================== ======================================================== ===========================
Target              Result                                                   Input
=================== ======================================================== ===========================
check-scan          PASS, 16 chains, 10,894 flops, 718 to 719 and 111        stitched and global-route
                                                                             netlists (R07, R08)
check-xprop         PASS, outputs known for 40 hclk cycles, 6 reads known    RTL
check-cells         PASS, 70,105 standard cells and 8 SRAMs, 1.95 times the  synthesized netlist (R07)
                    plan
check-outline       PASS, core 1.501 and die 1.493, 143 pins on their sides  global-route database (R08)
check-utilization   PASS, 44.08%                                             floorplan (R07)
check-clock         FAIL, insertion 6.795 ns and skew 3.119 ns               global-route database (R08)
check-clock         FAIL, insertion 4.895 ns and skew 1.283 ns               clock-tree database (R09)
check-eco           PASS, loop stage slack 2.68 ns or more, every hook       global-route database (R08)
check-eco           FAIL, engine 0 has 826 um2 of free rows (900 needed);    global-route database (R09)
                    loop stage slack 1.73, 2.45 and 2.57 ns, every hook
check-eco           PASS, loop stage slack 2.408, 2.303 and 2.457 ns, free   global-route database (R12)
                    rows 952, 956 and 966 um2, every hook
check-scan          PASS, 16 chains, 10,894 flops, 718 to 719 and 111        final netlist (R13)
check-xprop         PASS, outputs known for 40 hclk cycles, 6 reads known    RTL (R13)
check-cells         PASS, 70,187 standard cells and 8 SRAMs                  synthesized netlist (R13)
check-outline       PASS, core 1.501 and die 1.493, 143 pins on their sides  final database (R13)
check-utilization   PASS, 44.08%                                             floorplan (R13)
check-clock         FAIL, 59 antenna diodes counted as sinks, insertion      final database, global-route
                    4.743 ns and skew 1.195 ns                               parasitics (R13)
check-clock         FAIL, insertion 5.101 ns and skew 1.390 ns, diodes       final database, slow SPEF
                    counted as loads (commit 9146d5d)                        from sign-off (R13)
check-eco           PASS, every item                                         final database (R13)
=================== ======================================================== ===========================

Every ``-broken`` target has been run and passed, so each check was seen to
fail on its damaged input.

The route repair, closing and ECO stages go on after a stop from a journal
of their finished sessions (``flow/stage_journal.tcl``). ``make
journal-test``, in CI, runs a three-step stage in a scratch folder, stops it,
and checks that the next start passes over the finished steps, that a
changed stamp or input database begins anew, that a step whose output is
missing runs again, and that a malformed journal or a missing input stops
the stage (13 checks). ``make journal-test-broken`` runs the same test on a
copy of the journal that never compares its key and passes only if the test
fails; it failed 5 checks at commit d14b36a. The journal has not yet been
resumed in a run of the flow.

Detailed routing starts only from a global route without overflow. The
antenna stage, the last before it, stops when one of its routes ends
congested (the router's GRT-0115), before it writes the database that the
detailed router reads. ``make route-guard-broken`` (outside CI, about 6
minutes at 4 threads) puts routing blockages on met2 to met5 over a 300 x
200 um window of the sorter's crowded spot in a copy of the repaired global
route (``flow/guard_damage.tcl``) and passes only if the stage then stops
without a database. On R24's repaired global route it passed: the stage's
first incremental route ended congested and the stage stopped. On the
undamaged route, R27 ran the guarded stage from an empty build folder: no
route ended congested, and its database is R24's, bit for bit.

5. Surviving mutants
====================

``signoff run signoff/ssb_search.toml --only mutants`` on the RTL of commit
620e23d passed in 829 s, with 26 of 30 mutants caught over all modules and 17
of 20 in control logic. Seven mutants survive. Six are those of the run of
section 3 and of the whole sign-off run of R13 (commit 2f5a9a0), because the
draw follows the RTL's text. Mutant 5 is new since the run of section 3 and
accounts for the one mutant fewer caught over all modules. Earlier survivors
were answered by better tests: a trajectory rate bit loading on another
trajectory's write (the registers run now reads every trajectory field back
after each later write) and the bridge's test-mode reset input stuck at 0 (the
ahb run now accesses the registers with ``test_mode`` high). None of the seven
changes what the ports show while the rules of the interface document (section
4.3) hold, so no bench run can catch them, and all seven are proved equivalent
instead. Mutant 23 is proved under the rule that firmware must not write a
trajectory, CAPCFG or RATE_STEP while the engine is not idle, which the
interface document states. Its harness holds the trajectories only while a
search or SSS stage runs and leaves CAPCFG free, which is weaker than the
rule, so the proof covers every sequence that keeps it. None was answered by a
change of the design. The outcomes are given in the following table.

======== ============================================== ==================================================
Mutant   Change                                         Outcome
======== ============================================== ==================================================
5        capture writer's buffer write address          proved equivalent (harness capture_buffer, depth 4,
         (buf_waddr) left without a reset               under 1 s). A bank takes the address only with its
                                                        write enable set, and both are loaded in the
                                                        same cycle
6        buffer bank 1 chip select stuck active, so     proved equivalent (harness buffer_lane, depth 3,
         the bank is read in every idle cycle           1,436 s), with capture writes and lane reads
                                                        apart as the interface requires
13       FFT store read data register loading every     proved equivalent (harness sss_store, depth 3,
         cycle                                          30 s)
23       sequencer loads par_rate at calculation step   proved equivalent under the interface's rule
         1 instead of step 0                            (harness sequencer_taken, depth 4, 72 s), with
                                                        the trajectories held while a search or SSS stage
                                                        runs. A trajectory write between steps 0 and 1,
                                                        which the rule forbids, changes the pass rate
                                                        (counterexample at step 4)
91       sequencer step counter bit 2 cleared on search proved equivalent (harness sequencer_taken,
         start                                          depth 4, 23 s)
92       par_addr loaded at step 3 outside the          proved equivalent (harness sequencer_taken,
         calculation state                              depth 4, 31 s)
94       lane 0 accumulators also cleared at an SSS     proved equivalent (harness lane_observed, depth 4,
         pass start                                     380 s)
======== ============================================== ==================================================

``make mutant-proofs`` runs ``scripts/mutant_proofs/prove.sh`` for each of
the seven. The script writes the mutation as a sed edit of a copy of the RTL,
which must change exactly the expected lines, places the original and the
mutant each in the same harness, and has SBY (smtbmc with Yices) prove by
k-induction, from a start of zeros, that the two harnesses give equal outputs
and an equal value in every register. A register that may rightly differ is
left out of that comparison, and the harness shows it only where the rest of
the engine uses it. The harness inputs are free, so a proof holds for every
use of the unit in the engine. The harnesses are given in the following
table.

=================== ================================ ============================================
Harness             Contents                         Registers shown only where used
=================== ================================ ============================================
sequencer_taken     search_sequencer                 pass parameters at par_load, step counter
                                                     and multiplier outside idle and setup
lane_observed       search_lane                      accumulators from a PSS clear to the transfer
buffer_lane         mem_buffer and search_lane       read data, samples, products, mixes and taps
                                                     while valid
sss_store           sss_unit and mem_fft             read data when the SSS unit takes it
capture_buffer      capture_writer and four          write address while a bank write is enabled
                    mem_buffer banks
=================== ================================ ============================================

The harnesses of the sequencer, the buffer with its lane and the SSS unit
also prove a few invariants of their unit, such as the step counter staying
within its 22 steps or a pass's reads being back to back, which keep the
induction to reachable states. The proofs rest on three abstractions, which
hold in both copies alike. Clock gates are modelled as enables, which is
their function with ``test_mode`` low. A macro's read data is an input that
both copies share, which is exact because both copies write the same words
and read the same address whenever the original reads. The SSS unit's
partial products are shared in the same way, because both copies multiply
operand and weight registers that the proof holds equal, and the solver did
not finish in 30 minutes with the two multipliers in place. In capture_buffer
the lane reads are free inputs that may meet a capture write, so the proof of
mutant 5 needs no rule of the interface.

All seven proofs passed in one run of ``make mutant-proofs`` on the RTL of
commit 620e23d, with the times given in the table. ``make mutant-proofs-broken``
proves mutant 23 without the rule on the trajectories and passes only if SBY
finds the counterexample. It passed, with the counterexample at step 4, so
the proof was seen to fail on an input that differs. The SBY log of each
proof is kept in ``scripts/mutant_proofs/results/``. Mutants with an
observable change were also tried by hand. With the read data register never
loading, SBY found a counterexample in the buffer harness and could not
prove the FFT store harness. In capture_buffer, keeping buf_waddr in the
comparison (depth 10) gave a counterexample at step 5, where a reset after
a bank write leaves the two addresses apart, and a write enable that
resets to bank 0 failed in the base case.
