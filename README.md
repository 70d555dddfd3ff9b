# GADFLY-SSE SSB search engine

`ssb_search` is the SSB search engine of an NR-NTN RedCap satellite-terminal
modem: one flat sky130hd block at 75 MHz with eight SRAM macros. It captures
the PSS and SSS windows of 12 bursts, searches 8 trajectories, 16 lags, 3 PSS
roots and 4 residual-rate hypotheses for coherent PSS sums, keeps the best
four candidates and finds the cell group (N_ID1) of each with an SSS
correlation. Firmware drives it over a 32-bit AHB-Lite slave. The behaviour
is specified in `doc/spec.rst` and `doc/interface.rst`, and its verification
in `doc/verification.rst`.

![routed layout of run R22, SRAMs in blue, blockages and fill in orange](runs/r22_routed.png)

The base is signed off: run R22 (`runs/r22_closing_pass.rst`, commit
976b587, signed off again on 5985813 once the stale pending rows were
removed) gives SIGNOFF PASS with 29 checks passed, and every own check
passes. R22 is `make signoff` in R21's build folder: every stage up to the
route repair stage was kept by its content stamp (R20: a clean checkout of
310cab6 to detailed route; route repair of 1713a93, R21), and the run began
at the new closing stage, followed by fill, sign-off, the own checks and
the two ECO stages. ECO 1 is signed off; ECO 2 is not (see Open).
The table gives the targets against the latest measured figures, each
with its run and commit.

| Target | Specification | Base | ECO 1 | ECO 2 | Run |
|---|---|---|---|---|---|
| Engine clock | 75 MHz at ss, 1.60 V, 100 C | setup +0.087 ns, sign-off extraction | setup +0.050 ns | setup +0.025 ns | R22, 976b587; ECOs 46bafa4 |
| Hold | no violation at ff, -40 C | +0.053 ns | +0.053 ns | +0.051 ns | R22, 976b587; ECO 1 0a98c54; ECO 2 46bafa4 |
| PSS search time | at most 16,000 cycles | 14,237 cycles | bench passes | bench passes | R22 sign-off; ECO benches, ddf523f |
| Cells | about 36,000 (ceiling 72,000) | 70,054 instances after synthesis | - | - | R22, 976b587 |
| Outline | rectangle 1.5:1, 44% starting utilization, die at most 3,780,000 um2 | core 1.501:1, die 3,779,068 um2, 44.21% | - | - | R22, 976b587 |
| Coverage | 90% lines and branches | 99.44% of lines, 99.28% of branches | 99.44%, 99.28% | 99.65%, 99.46% | R22 sign-off |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 17 of 20 | 26 of 30, 17 of 20 | 26 of 30, 17 of 20 | R22 sign-off |
| Scan | 16 chains, 0 to 14 on clk within 10%, 15 on hclk | 15 x 718 to 719 flops, 111 on hclk; flush passes on the final netlist | flush passes | flush passes (718 to 721) | R22, 976b587; ECOs 46bafa4 |
| Clock insertion and skew | at most 3.5 ns and 0.7 ns, slow corner | 3.173 ns and 0.511 ns, routed, sign-off extraction | 3.174 ns and 0.510 ns | 3.171 ns and 0.502 ns | R22, 976b587; ECOs 46bafa4 |
| ECO readiness | 1.5 ns of loop stage slack | 1.870, 1.937 and 2.546 ns in engines 0 to 2 | check-eco passes | check-eco fails: engine 2's free rows at 382 um2 | R22, 976b587; ECOs 46bafa4 |
| Global route | no overflow | 0 edges | - | - | R20, 310cab6 |
| Detailed route | no violation | router clean after every call; routing, LVS and DRC pass | routing, LVS, DRC pass | routing, LVS, DRC pass | R22, 976b587; ECOs 46bafa4 |
| Antenna | no violation | 0 nets | 0 nets | 0 nets | R22, 976b587; ECOs 46bafa4 |
| Electrical | Liberty and SDC limits | no slew, capacitance or fanout miss at any corner | no miss | 14 slew pins (2.075 ns), 4 capacitance pins | R22, 976b587; ECOs 46bafa4 |
| IR drop | at most 3% per rail | 0.494% on VDD, 0.504% on VSS (static, slow corner, 5 mW per SRAM) | 0.504% | 0.504% | R22 sign-off |
| ECO size | at most 300 cells added, moved or resized | - | 138 by sign-off, 175 with its diodes by the stage | 163 by sign-off, 237 with its diodes by the stage | R22, 46bafa4 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 passed | SIGNOFF PASS, 29 passed | SIGNOFF FAIL, 27 passed (equiv, electrical) | R22, 976b587 and 5985813; ECO 1 0a98c54; ECO 2 46bafa4 |

## Status

Closed, with the run that shows it:

- The RTL is complete at LAGS = 4 and frozen at 07f2a00. Every testbench
  run passes bit for bit against the reference model (R22 sign-off).
- Global route has no overflow, and the detailed router converges to no
  marker from a clean checkout in about 2 hours at 14 threads (R20).
- The base is signed off: SIGNOFF PASS with 29 checks passed, and every own
  check passes (R22). The closing stage after route repair split the two
  met5 nets whose diodes repair passes over, sized up the untimed slew
  driver and ended with no antenna net.
- The route repair stage keeps the clock trunk whole (RV-12), and the
  stages' own per-corner extraction agrees with sign-off's within 1 ps
  (RV-13; R22: +0.088 ns against +0.087 ns).
- The cluster-level clock tree meets insertion and skew on the routed,
  extracted design, and sign-off's clocks check passes (R22).
- ECO readiness: each engine's loop stage keeps over 1.5 ns (R22,
  check-eco).
- ECO 1 is signed off: its stage on the base's routed database (R22, ECO
  scripts of 0a98c54) gives SIGNOFF PASS with 29 checks passed (setup
  +0.050 ns, hold +0.053 ns, 138 cells by sign-off, 175 with its diodes,
  frozen passes), and its scan, four-state, clock and ECO own checks pass.
  Its first R22 stage run on 46bafa4 failed electrical (RV-24), fixed in
  0a98c54.
- Both ECO patches pass their bench runs, and the ECO 2 bench fails the
  flag that ignores the engines' write qualification (DR-05, ddf523f).

Open:

- ECO 2 is not signed off (R22, ECO scripts of 46bafa4): its stage routed
  with no antenna net at 237 cells with its diodes and frozen passes, but
  SIGNOFF FAIL, 27 passed, on equivalence (RV-22) and electrical (RV-23),
  and its check-eco failed on engine 2's free rows (RV-25). The causes are
  found and fixed in the ECO scripts, each shown on a probe of the ECO 2
  stage on R23's global route without routing, and none yet on a routed
  base: the cone script now writes the netlist that sign-off compares, with
  the base's own modules where the change does not reach and the base's
  names for renumbered registers (sign-off's equivalence check passes on the
  probe); new nets are estimated again after the base's extraction is read,
  which had left them at pin capacitance for repair; reserve cells that no
  new cell needs go back in place; and check-eco reads the free rows as the
  reserve's free sites, where it counted its decap cells alone.
- R23, a whole `make signoff` from an empty build folder on 676f311, has
  run to the end of the route repair stage (`runs/r23_empty_build.rst`),
  with R20's and R21's figures at every stage (route repair: setup
  +0.084 ns, hold 0.052 ns, loop stage 1.876 ns, 4 antenna nets for the
  closing stage). Its closing stage, sign-off, own checks and ECO stages
  have not run.
- Each router call on a routed database breaks the antenna rule on about
  ten nets it was not asked to change (RV-19); the passes repair them at
  the cost of diodes, which is what takes ECO 2 over its cell limit.
- The route repair stage restarts its router on DRT-1231 (RV-17), and its
  antenna passes still run five repair iterations (RV-18); the closing and
  ECO stages run one.
- Hand-off: `make handoff HANDOFF_REVISION=base` built the base's views
  from R22 and `check-handoff` passed on them (ss setup 0.087 ns and ff
  hold 0.053 ns equal sign-off's), and `HANDOFF_REVISION=eco1` built
  ECO 1's, which pass `check-handoff` too (R22); ECO 2 has none. The integration notes are in
  `doc/integration.rst`, and their 1.0% IR share per rail is an allocation
  (R22 measured 0.50%).
- Mutant 23 is equivalent only while firmware holds the trajectories during
  a search, which the interface leaves undefined (verification document,
  section 5).
- The size is about twice the planned 36,000 cells (see below).
- CI: `.ci/run` on a clean clone passed in 28 minutes on this machine
  (2a7857c) against the aim of 20; the flow half sets the time. It was not
  run again locally on the commits of R21 and R22, which change no stage
  that CI runs.
- Release 1.0 is not made: ECO 2 is not signed off, and R23, the whole
  `make signoff` from an empty build folder, has not reached sign-off.

## RTL freeze

The RTL is frozen at commit 07f2a00 (its last change, the sorter's squares
summed over two cycles). The freeze was declared in commit f81fea8. No
report since calls for an RTL change. From here an RTL change needs a
reason from a report, a review or a failing test.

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
by side: the model tests, `signoff run --only lock,design,bench,coverage,mutants`
and the RTL simulation at LAGS = 5 on one side, and on the other the flow
through scan stitching, `signoff run --early` on the stitched database and the
floorplan check, which includes the chains.

`make signoff` runs outside CI. It builds the base from its sources to GDS
(`make gds`: synthesis, floorplan, placement, scan stitching, clock tree,
global and detailed route, route repair, closing stage, fill), runs `signoff run signoff/ssb_search.toml`
whole and the project's own checks (`make own-checks`: scan flush, four-state
simulation, cell count, outline, utilization, clock insertion and skew, ECO
hooks). It then stages each ECO on the base's routed database, signs it off
with `signoff/ssb_search_eco1.toml` or `signoff/ssb_search_eco2.toml` from
its patched copy, runs the scan, four-state, clock and ECO checks on its
database, and lists the three verdicts. `make signoff-base`,
`make signoff-eco1` and `make signoff-eco2` run one revision each. Each own
check has a `-broken` target that shows it failing on a damaged input.
`make handoff HANDOFF_REVISION=base|eco1|eco2` builds a revision's hand-off
views.

## Tools

The project needs the machine's `signoff` command (its sign-off), OpenROAD
with OpenROAD-flow-scripts, Yosys with read_slang and yosys-abc, Verilator 5, Icarus
Verilog, KLayout, Magic, Netgen, patch, rsync and Python 3 with pytest and NumPy, and the
sky130A kit (sky130_fd_sc_hd and sky130_sram_macros) under `$PDK_ROOT`.
