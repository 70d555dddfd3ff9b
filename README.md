# GADFLY-SSE SSB search engine

`ssb_search` is the SSB search engine of an NR-NTN RedCap satellite-terminal
modem: one flat sky130hd block at 75 MHz with eight SRAM macros. It captures
the PSS and SSS windows of 12 bursts, searches 8 trajectories, 16 lags, 3 PSS
roots and 4 residual-rate hypotheses for coherent PSS sums, keeps the best
four candidates and finds the cell group (N_ID1) of each with an SSS
correlation. Firmware drives it over a 32-bit AHB-Lite slave. The behaviour
is specified in `doc/spec.rst` and `doc/interface.rst`, and its verification
in `doc/verification.rst`.

![routed layout of run R23, SRAMs in blue, blockages and fill in orange](runs/r23_routed.png)

The sources at this commit are not signed off. Commit cf056df changed the
RTL to mend three faults that failing tests found (an ABORT lost at the end
of an AUTO capture, one idle STATUS cycle at the handover to the search, and
the hresetn register sampling hresetn as data). Their layout, run R24
(`runs/r24_mended_sources.rst`), went from an empty build folder through
detailed route, route repair and the closing stage, and its base gave
SIGNOFF FAIL with 27 checks passed: electrical, through one net that the
route repair stage had routed 7 times its pins' span round the sorter's
congested spot (2.389 ns against 1.5 ns, 455 fF against 341.5 fF), and rtl,
because design.json still declared hresetn a synchronous reset. Setup
(+0.075 ns), hold (+0.057 ns), DRC, LVS, antenna and IR passed, and the own
check check-sram-slew failed on three SRAM address pins (up to 1.194 ns
against 0.5 ns). The ECO stages did not run on it.

The flow at this commit mends those causes, none of which has run through
to sign-off yet: the closing and ECO stages give nets that the incremental
global route sent round the sorter's spot guides over their pins' box
(57f75ab, 6c4a76a; the route repair stage keeps its guides, 0d0647a),
design.json declares hresetn asynchronous (f3d65bb), the closing stage puts
repeaters beside SRAM pins over 0.45 ns (208ea53, 6d9558f), and the ECO
stage's wire measurement no longer stops on routed nets (a3dbd24). R25
(`runs/r25_direct_guides.rst`) ran R24's route repair again with the boxes
and was stopped, since its router did not converge; R26, the route repair
stage and everything after it on R24's detailed route with this flow, was
in its route repair stage when this commit was made.

The last layouts signed off are R23's (`runs/r23_empty_build.rst`), of the
sources of 676f311, before those mends: the base gave SIGNOFF PASS with 29
checks passed and ECO 1 SIGNOFF PASS with 29, with every own check passing;
ECO 2 gave SIGNOFF FAIL, 27 passed, on slack and electrical. The layout
figures of this README are R23's unless a row names another run;
`runs/signoff.csv` holds R23's rows. The bench, coverage and mutant figures
are of this commit's RTL (`make function`).
The table gives the targets against R23's figures, the last signed-off
layouts, each with its run; R24's base figures are in its record.

| Target | Specification | Base | ECO 1 | ECO 2 | Run |
|---|---|---|---|---|---|
| Engine clock | 75 MHz at ss, 1.60 V, 100 C | setup +0.087 ns, sign-off extraction | setup +0.087 ns | setup -1.109 ns (STATUS read path) | R23 |
| Hold | no violation at ff, -40 C | +0.053 ns | +0.053 ns | +0.043 ns | R23 |
| PSS search time | at most 16,000 cycles | 14,237 cycles | 14,237 cycles | 14,237 cycles | R23 sign-off |
| Cells | about 36,000 (ceiling 72,000) | 70,054 instances after synthesis | 70,196 synthesized cells of the patched copy | 69,964 synthesized cells of the patched copy | R23 |
| Outline | rectangle 1.5:1, 44% starting utilization, die at most 3,780,000 um2 | core 1.501:1, die 3,779,068 um2, 44.21% | - | - | R23 |
| Coverage | 90% lines and branches | 99.44% of lines, 99.28% of branches | 99.44%, 99.28% | 99.65%, 99.46% | R23 sign-off |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 17 of 20 (`make function` on 39d4db1; R23: 27 of 30) | 26 of 30, 17 of 20 | 26 of 30, 17 of 20 | R23 sign-off |
| Scan | 16 chains, 0 to 14 on clk within 10%, 15 on hclk | 15 x 718 to 719 flops, 111 on hclk; flush passes on the final netlist | flush passes | flush passes (718 to 721) | R23 |
| Clock insertion and skew | at most 3.5 ns and 0.7 ns, slow corner | 3.173 ns and 0.511 ns, routed, sign-off extraction | 3.175 ns and 0.512 ns | 3.188 ns and 0.519 ns | R23 |
| ECO readiness | 1.5 ns of loop stage slack | 1.870, 1.937 and 2.546 ns in engines 0 to 2; free rows 968.4, 960.9 and 960.9 um2 | check-eco passes (1.868, 1.937, 2.545 ns) | check-eco passes (1.833, 1.753, 2.351 ns; engine 2 free rows 923.4 um2) | R23 |
| Global route | no overflow | 0 edges | - | - | R23 (as R20) |
| Detailed route | no violation | router clean after every call; routing, LVS and DRC pass | routing, LVS, DRC pass | routing, LVS, DRC pass | R23 |
| Antenna | no violation | 0 nets | 0 nets | 0 nets | R23 |
| Electrical | Liberty and SDC limits | no slew, capacitance or fanout miss at any corner | no miss | 63 slew pins (3.414 ns), 8 capacitance pins (611.5 fF) | R23 |
| IR drop | at most 3% per rail | 0.494% on VDD, 0.504% on VSS (static, slow corner, 5 mW per SRAM) | 0.504% | 0.504% | R23 sign-off |
| ECO size | at most 300 cells added, moved or resized | - | 138 by sign-off and by the stage (no diode) | 171 by sign-off, 276 with its 105 diodes by the stage | R23 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 passed | SIGNOFF PASS, 29 passed | SIGNOFF FAIL, 27 passed (slack, electrical) | R23 |

## Status

Closed, with the run that shows it:

- The RTL is complete at LAGS = 4. Every testbench run passes bit for bit
  against the reference model, coverage is 99.44% of lines and 99.28% of
  branches (`make function` on 39d4db1).
- The ABORT at the end of an AUTO capture (RV-26), the idle STATUS cycle at
  the handover (RV-27) and the hresetn runt (RV-28) are mended in the RTL;
  the handover sweep in the capture_rules run and `make hresetn-xprop` fail
  on the RTL of f52cfc1 and pass on this one.
- Global route has no overflow, and the detailed router converges to no
  marker from an empty build folder in about 2 hours at 14 threads (R20,
  repeated by R23). A global route left with overflow stops the antenna
  stage before detailed routing (RV-02; `make route-guard-broken` passed on
  a congested copy of R24's global route; no full run has used this stage
  yet).
- On the sources before the mends, the base and ECO 1 were signed off in
  R23 with every own check passing, and their hand-off views passed
  `check-handoff`. The route repair stage keeps the clock trunk whole
  (RV-12), and the stages' per-corner extraction agrees with sign-off's
  within 1 ps (RV-13; R23: +0.088 ns against +0.087 ns).
- ECO 2's equivalence (RV-22) and free rows (RV-25) are fixed (R23).
- The cause of the antenna breaks on untouched nets is found (RV-19), and
  the ECO stages keep the wires of the nets with a diode
  (`flow/guides_kept.tcl`).
- Mutants: 26 of 30 caught and 17 of 20 in control logic, and each of the
  seven survivors (5, 6, 13, 23, 91, 92, 94) is proved equivalent by SBY
  (`make mutant-proofs`), mutant 23 under the interface's rule that
  firmware writes no trajectory, CAPCFG or RATE_STEP while the engine is
  not idle (verification document, section 5).
- The interface and integration notes answer the questions of test mode,
  write data, AUTO on a rejected write, the candidate registers around a
  search and an ABORT, `rst_n` and the buffer banks, burst spacing and the
  writes that firmware must not make while the engine is not idle.

Open:

- The sources at this commit are not signed off. R24's base failed sign-off
  (electrical through a detoured net, rtl through design.json's hresetn
  declaration; design review RV-30 and RV-31), and the mends have not run
  to sign-off: R26 was in its route repair stage at this commit. R25's
  route repair with guides over the pins' box did not converge in its
  first router call with 51 nets boxed (RV-30). Hand-off views of these
  sources do not exist, and release 1.0 is not made.
- The SRAM address and mask pins must stay at 0.5 ns (RV-29). R24 ended
  with `u_fftmem/u_sram/addr0[2]` at 1.194 ns after the closing stage split
  its antenna net 300 um from the pin, and addr0[3] and addr0[5] at 0.61 and
  0.56 ns behind buf_16 drivers that lie about 600 um away round the macro.
  The closing stage now splits beside the pin and puts a repeater beside
  each such pin over 0.45 ns (208ea53, 6d9558f; on R24's second closing
  round, a probe: four repeaters and one split); not yet run in a stage.
  Sign-off itself holds them only to 1.5 ns, because its timer takes no pin
  in set_max_transition (pending row under electrical, with `tool:`; tried
  again on 24 December with OpenSTA 3.1.0, STA-0100), and `check-sram-slew`
  holds 0.5 ns at three corners.
- ECO 2 was not signed off in R23 (SIGNOFF FAIL, 27 passed, on slack and
  electrical; RV-23). Its detours are of the kind that R24 showed in the
  base (RV-30); the ECO stage now repairs on its own extraction after
  routing, gives detoured nets box guides and measures its nets after each
  router call, and none of this has run on a base. The measurement stopped
  on every routed net until a3dbd24, so the ECO stages at R24's commits
  would have stopped after their first route.
- The base's route repair and closing stages keep the wires of the nets
  with a diode (RV-19) and run one antenna iteration a pass (RV-18): in
  R24's route repair 1,334 to 1,399 such nets kept their wires each round
  and the stage ended with no net over the antenna ratio; the closing stage
  ended with none.
- The route repair stage restarts its router on DRT-1231 (RV-17).
- The detailed-route stage is one OpenROAD session of about four hours
  (R24), so a session's end loses it whole; the stages after it go on from
  their journals.
- The size is about twice the planned 36,000 cells (see below).
- CI: `.ci/run` on a clean clone passed in about 26 to 28 minutes (last:
  1,551 s) against the aim of 20; the flow half sets the time (RV-10).

## RTL freeze

The RTL was frozen at commit 07f2a00 (the sorter's squares summed over two
cycles), declared in f81fea8. Commit cf056df changed it again for three
faults, each shown by a test that fails on the RTL before it (design review
RV-26 to RV-28): reg_file masks the automatic search start with the
registered abort, STATUS bit 1 reads the registered search start as busy,
and hresetn clears its hclk register asynchronously. An RTL change still
needs a reason from a report, a review or a failing test.

## Size

`LAGS` is 4, the smallest setting that meets the 16,000-cycle figure (LAGS = 3
needs 144 rounds, about 21,100 cycles), and so the one nearest the planned
36,000 cells. The synthesized cells per unit (R03, ORFS synthesis with ABC's
speed script) are given against the plan below. Most units are larger than
planned because of their multipliers with two register stages each.

| Unit | Plan | Synthesis |
|---|---|---|
| u_ahb | 600 | 242 |
| u_bridge | 300 | 92 |
| u_regs | 2,400 | 2,868 |
| u_capture | 700 | 577 |
| u_seq | 2,500 | 2,840 |
| u_lane0..3 | 4 x 4,200 | 4 x 7,700 |
| u_comb | 6,500 | 12,368 |
| u_sort | 2,400 | 11,465 |
| u_sss | 3,800 | 8,504 |
| wrappers and synchronizers | 300 | 860 |
| total | 36,300 | 70,707 |

## Use

The test command is `make ci`, which `.ci/run` calls. It runs two halves side
by side: the model tests, the test of the routed stages' journal (`make
journal-test`, with `journal-test-broken` showing it fail on a journal that
never compares its key), `signoff run --only lock,design,bench,coverage,mutants`
and the RTL simulation at LAGS = 5 on one side, and on the other the flow
through scan stitching, `signoff run --early` on the stitched database, the
floorplan check, which includes the chains, and `make hresetn-xprop`, a
four-state run of the synthesized netlist with hresetn asserted between
`hclk` edges.

`make signoff` runs outside CI. It builds the base from its sources to GDS
(`make gds`: synthesis, floorplan, placement, scan stitching, clock tree,
global and detailed route, route repair, closing stage, fill), runs `signoff run signoff/ssb_search.toml`
whole and the project's own checks (`make own-checks`: scan flush, four-state
simulation, cell count, outline, utilization, SRAM pin slew, clock
insertion and skew, ECO hooks). It then stages each ECO on the base's routed database, signs it off
with `signoff/ssb_search_eco1.toml` or `signoff/ssb_search_eco2.toml` from
its patched copy, runs the scan, four-state, clock, ECO and SRAM pin slew
checks on its
database, and lists the three verdicts. `make signoff-base`,
`make signoff-eco1` and `make signoff-eco2` run one revision each. Each own
check has a `-broken` target that shows it failing on a damaged input.
`make route-guard-broken` shows the antenna stage, the last before detailed
routing, stop on a copy of the global route made congested by routing
blockages.
`make handoff HANDOFF_REVISION=base|eco1|eco2` builds a revision's hand-off
views. The route repair and closing stages run for hours as chains of
OpenROAD sessions; one that was stopped goes on from its last finished
session at the next `make`, where its stamp and input database are
unchanged (`flow/stage_journal.tcl`).

## Tools

The project needs the machine's `signoff` command (its sign-off), OpenROAD
with OpenROAD-flow-scripts, Yosys with read_slang and yosys-abc, Verilator 5, Icarus
Verilog, KLayout, Magic, Netgen, patch, rsync and Python 3 with pytest and NumPy, and the
sky130A kit (sky130_fd_sc_hd and sky130_sram_macros) under `$PDK_ROOT`.
