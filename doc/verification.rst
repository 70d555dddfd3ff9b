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
                 the search and the SSS stage (SR-03), ABORT
registers        reset values, every RW field, W1 and W1C bits, read-only
                 registers, a trajectory write during a search
================ ===========================================================

3. Results
==========

The figures below come from ``signoff run --only
lock,design,bench,coverage,mutants`` in the CI run of commit f4dc196.

==================================== ============ ==============
Figure                               Bar          Result
==================================== ============ ==============
Bench runs passing                   all          10 of 10
RTL lines covered                    90 %         99.4 %
RTL branches covered                 90 %         99.3 %
Mutants caught, all modules          26 of 30     26 of 30
Mutants caught, control logic        14 of 20     17 of 20
FIGURE pss_cycles (workload)         16,000       14,235
Simulation time, all runs            40 s         17.4 s
==================================== ============ ==============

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

Sign-off does not trace scan chains, simulate in four states or measure the
clock tree against the plan, so the project checks these itself. Each check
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
check-eco           1.5 ns of setup slack into each combiner         slack demand raised to 10 ns
                    engine's write registers, about 1,000 um2 of
                    free rows beside each engine, the saturation
                    nets, write enables, accumulate selects and the
                    STATUS clear decode and free bit 6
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

5. Surviving mutants
====================

Six mutants survive in the whole sign-off run of R13 (commit 2f5a9a0),
whose draw numbers the mutants differently from the CI run above. Each is
listed in the following table with the reason. A survivor that changes no
value the ports can show is said to be unobservable. All six were judged so
by reading the RTL, which is not a proof. The seventh survivor of the CI
run (mutant 5, the capture buffer write address without reset) is not in
R13's draw. Two earlier survivors were answered by better tests: a trajectory
rate bit loading on another trajectory's write (the registers run now reads
every trajectory field back after each later write) and the bridge's test-mode
reset input stuck at 0 (the ahb run now accesses the registers with
``test_mode`` high). Each of those tests was seen to fail on a hand-made copy
of its mutant. None of the survivors was answered by a change of the design.

======== ====================================================== ==========================================
Mutant   Change                                                 Reason
======== ====================================================== ==========================================
6        buffer bank chip select stuck active                   extra reads whose data no unit takes
13       FFT store output register loading every cycle          the SSS unit takes the data only for
                                                                its own reads
23       sequencer multiplier step 0 decode inverted for        R and F0 then load at step 1, from the
         par_rate                                               same trajectory read, well before step 10
                                                                uses them
91       sequencer step counter bit 2 cleared on search start   the setup state clears the whole counter
                                                                one cycle later
92       par_addr loaded outside the calculation state          the step counter rests at 0 outside a
                                                                calculation, never at step 3, and a lane
                                                                takes par_addr only on par_load
94       accumulators also cleared at an SSS pass start         every PSS pass clears them again
======== ====================================================== ==========================================
