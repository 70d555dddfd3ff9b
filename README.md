# GADFLY-SSE SSB search engine

`ssb_search` is the SSB search engine of an NR-NTN RedCap satellite-terminal
modem: one flat sky130hd block at 75 MHz with eight SRAM macros. It captures
the PSS and SSS windows of 12 bursts, searches 8 trajectories, 16 lags, 3 PSS
roots and 4 residual-rate hypotheses for coherent PSS sums, keeps the best
four candidates and finds the cell group (N_ID1) of each with an SSS
correlation. Firmware drives it over a 32-bit AHB-Lite slave. The behaviour
is specified in `doc/spec.rst` and `doc/interface.rst`, and its verification
in `doc/verification.rst`.

![routed layout of run R21, SRAMs in blue, blockages and fill in orange](runs/r21_routed.png)

Nothing is signed off. The table gives the targets against the latest
measured figures of the base and of the two ECO revisions, each with its run
and commit. Run R21 (`runs/r21_release_pass.rst`) is `make signoff` with the
route repair stage of commit 1713a93 on R20's routed database (R20: a clean
checkout of 310cab6 to detailed route; no stage before the route repair
stage has changed since), followed by fill, sign-off, the own checks and the
two ECO stages with the ECO scripts of 75b9677.

| Target | Specification | Base | ECO 1 | ECO 2 | Run |
|---|---|---|---|---|---|
| Engine clock | 75 MHz at ss, 1.60 V, 100 C | setup +0.083 ns, sign-off extraction | setup +0.085 ns | not routed: stage over 300 cells | R21, 1713a93 |
| Hold | no violation at ff, -40 C | +0.051 ns | +0.048 ns | - | R21, 1713a93 |
| PSS search time | at most 16,000 cycles | 14,237 cycles | bench passes | bench passes | R21 sign-off; ECO benches, ddf523f |
| Cells | about 36,000 (ceiling 72,000) | 70,054 instances after synthesis | - | - | R21, 1713a93 |
| Outline | rectangle 1.5:1, 44% starting utilization, die at most 3,780,000 um2 | core 1.501:1, die 3,779,068 um2, 44.21% | - | - | R21, 1713a93 |
| Coverage | 90% lines and branches | 99.44% of lines, 99.28% of branches | 99.44%, 99.28% | - | R21 sign-off |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 17 of 20 | 26 of 30, 17 of 20 | - | R21 sign-off |
| Scan | 16 chains, 0 to 14 on clk within 10%, 15 on hclk | 15 x 718 to 719 flops, 111 on hclk; flush passes on the final netlist | flush passes | - | R21, 1713a93 |
| Clock insertion and skew | at most 3.5 ns and 0.7 ns, slow corner | 3.178 ns and 0.512 ns, routed, sign-off extraction | 3.178 ns and 0.515 ns | - | R21, 1713a93 |
| ECO readiness | 1.5 ns of loop stage slack | 1.875, 1.936 and 2.532 ns in engines 0 to 2 | check-eco passes | - | R21, 1713a93 |
| Global route | no overflow | 0 edges | - | - | R20, 310cab6 |
| Detailed route | no violation | router clean after every call; routing, LVS and DRC pass | routing, LVS, DRC pass | router clean | R21, 1713a93 |
| Antenna | no violation | 4 nets | 2 nets on met5 | 5 nets before its last pass | R21, 1713a93 |
| Electrical | Liberty and SDC limits | 5 slew pins on one net at ss; no capacitance miss | base slew net; 1 capacitance (eco1_cell_99/Y 27.09 fF against 26.56 fF) | - | R21, 1713a93 |
| IR drop | at most 3% per rail | 0.494% on VDD, 0.504% on VSS (static, slow corner, 5 mW per SRAM) | 0.494%, 0.504% | - | R21 sign-off |
| ECO size | at most 300 cells added, moved or resized | - | 138 cells by sign-off (249 with 111 diodes by the stage) | 324 with diodes: stage stopped | R21, 75b9677 |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: antenna open, slew open, and two stale pending rows (setup and capacitance now pass; rows since removed) | SIGNOFF FAIL, 27 passed (antenna, electrical); own checks pass | not run | R21, 1713a93 |

## Status

Closed, with the run that shows it:

- The RTL is complete at LAGS = 4 and frozen at 07f2a00. Every testbench
  run passes bit for bit against the reference model (R21 sign-off).
- Global route has no overflow, and the detailed router converges to no
  marker from a clean checkout in about 2 hours at 14 threads (R20).
- The route repair stage keeps the clock trunk whole (RV-12) and its own
  per-corner extraction agrees with sign-off's (setup +0.084 ns against
  +0.083 ns, hold 0.052 ns against 0.051 ns; RV-13), R21.
- Setup and hold pass sign-off at every corner in both modes (R21).
- The cluster-level clock tree meets insertion and skew on the routed,
  extracted design, and sign-off's clocks check passes (R21).
- ECO readiness: each engine's loop stage keeps over 1.5 ns (R21,
  check-eco).
- Routing, LVS, DRC, parasitics, IR drop, power, equivalence, gate-level
  simulation, coverage and mutants pass sign-off (R21), and every own check
  of the base passes.
- Both ECO patches pass their bench runs, and the ECO 2 bench fails the
  flag that ignores the engines' write qualification (DR-05, ddf523f).

Open:

- Antennas: 4 nets after the route repair stage (R21): two on met5 whose
  diodes the repair passes over, two on met3 left by the stage's last
  reroute (RV-03).
- Electrical: one net at ss, `u_sss/_14015_/Y` (a41oi_1, 35 fF) at
  1.817 ns against 1.492 ns, which the stage's repair left (RV-08).
- The sign-off of R21 failed also on two pending rows of R20a that no
  longer fail (setup and capacitance); they are removed. With the rows of
  R21 the base reads SIGNOFF OPEN, so it is not signed off.
- ECO 1 (R21, scripts of 75b9677): routed clean, SIGNOFF FAIL with 27
  checks passed; open are 2 antenna nets on met5, the base's slew net and
  one capacitance pin of a new cell. Its own checks (scan, xprop, clock,
  eco) pass. ECO 2 routed clean but its antenna repair on base nets that
  the stage routes again added 161 diodes, which took it to 324 cells
  against the 300 allowed, so the stage stopped before fill and has no
  sign-off (RV-16). No ECO revision has hand-off views.
- The route repair stage restarts its router once a round on DRT-1231
  (RV-17), and its antenna repair on routed wires adds diodes in five
  iterations without routing them, 1,071 in R21 (RV-18).
- Hand-off: `make handoff` built the base's views from R21 with sign-off's
  extraction, and `check-handoff` passed on them; their slow setup and fast
  hold equal sign-off's. They are not for hand-off, since the base is not
  signed off, and no ECO revision has views yet. The integration notes are
  in `doc/integration.rst`, and their 1.0% IR share per rail is an
  allocation (R21 measured 0.50%).
- Mutant 23 is equivalent only while firmware holds the trajectories during
  a search, which the interface leaves undefined (verification document,
  section 5).
- The size is about twice the planned 36,000 cells (see below).
- CI: `.ci/run` on a clean clone passed in 28 minutes on this machine
  (2a7857c) against the aim of 20; the flow half sets the time. It was not
  run again locally on the commits of R21, which change no stage that CI
  runs.
- Release 1.0 is not made: the base is not signed off, and `make signoff`
  has not run whole from a clean checkout with the current stages.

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
global and detailed route, route repair, fill), runs `signoff run signoff/ssb_search.toml`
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
