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

The base and ECO 1 are signed off in run R23 (`runs/r23_empty_build.rst`):
`make signoff SIGNOFF_FLAGS=--record` from an empty build folder, the base
from the sources of 676f311 and the ECO stages with the ECO scripts of
ac3d6d2 (which change no base stage). The base gives SIGNOFF PASS with 29
checks passed and R22's figures to the last digit, ECO 1 gives SIGNOFF PASS
with 29, and every own check passes on both; their hand-off views pass
`check-handoff`. ECO 2 is not signed off: SIGNOFF FAIL, 27 passed, on slack
and electrical (see Open). The figures of this README are R23's unless a
row names another run; `runs/signoff.csv` holds R23's rows.
The table gives the targets against the latest measured figures, each
with its run and commit.

| Target | Specification | Base | ECO 1 | ECO 2 | Run |
|---|---|---|---|---|---|
| Engine clock | 75 MHz at ss, 1.60 V, 100 C | setup +0.087 ns, sign-off extraction | setup +0.087 ns | setup -1.109 ns (STATUS read path) | R23 |
| Hold | no violation at ff, -40 C | +0.053 ns | +0.053 ns | +0.043 ns | R23 |
| PSS search time | at most 16,000 cycles | 14,237 cycles | 14,237 cycles | 14,237 cycles | R23 sign-off |
| Cells | about 36,000 (ceiling 72,000) | 70,054 instances after synthesis | 70,196 synthesized cells of the patched copy | 69,964 synthesized cells of the patched copy | R23 |
| Outline | rectangle 1.5:1, 44% starting utilization, die at most 3,780,000 um2 | core 1.501:1, die 3,779,068 um2, 44.21% | - | - | R23 |
| Coverage | 90% lines and branches | 99.44% of lines, 99.28% of branches | 99.44%, 99.28% | 99.65%, 99.46% | R23 sign-off |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 17 of 20 | 26 of 30, 17 of 20 | 26 of 30, 17 of 20 | R23 sign-off |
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

- The RTL is complete at LAGS = 4 and frozen at 07f2a00. Every testbench
  run passes bit for bit against the reference model (R23 sign-off).
- Global route has no overflow, and the detailed router converges to no
  marker from an empty build folder in about 2 hours at 14 threads (R20,
  repeated by R23).
- The base is signed off: SIGNOFF PASS with 29 checks passed and every own
  check passing, from an empty build folder (R23; R22 before it with the
  same figures).
- The route repair stage keeps the clock trunk whole (RV-12), and the
  stages' own per-corner extraction agrees with sign-off's within 1 ps
  (RV-13; R23: +0.088 ns against +0.087 ns).
- The cluster-level clock tree meets insertion and skew on the routed,
  extracted design, and sign-off's clocks check passes (R23).
- ECO readiness: each engine's loop stage keeps over 1.5 ns, and check-eco
  reads the reserve's free sites (R23).
- ECO 1 is signed off (R23): SIGNOFF PASS with 29 checks passed, setup
  +0.087 ns, hold +0.053 ns, 138 cells and no diode, frozen passes, own
  checks pass, hand-off views pass `check-handoff`.
- ECO 2's equivalence (RV-22) and free rows (RV-25) are fixed: its R23
  sign-off passes equiv against the composed netlist, and check-eco passes
  with engine 2 at 923.4 um2 free.
- The cause of the antenna breaks on untouched nets is found (RV-19): the
  guide refresh's incremental global route destroyed the wires of all
  1,407 nets with a diode in every session. The ECO stages keep those
  wires (`flow/guides_kept.tcl`); ECO 1 then needed no diode.
- Hand-off: `make handoff HANDOFF_REVISION=base` and `eco1` built the views
  from R23, and `check-handoff` passed on both (ss setup 0.087 ns, ff hold
  0.053 ns, equal to sign-off's). The integration notes are in
  `doc/integration.rst`, and their 1.0% IR share per rail is an allocation
  (R23 measured 0.50%).

Open:

- ECO 2 is not signed off (R23): SIGNOFF FAIL, 27 passed, on slack (setup
  -1.109 ns on the STATUS read path to bit 6) and electrical (63 slew pins
  at up to 3.414 ns, 8 capacitance pins, the base reset buffer place6545 at
  611.5 fF). Its new nets were routed 5 to 13 times their pins'
  half-perimeter (net9800: 194 um of pins, 2,481 um of wire), and the stage
  repairs only before routing, on placement estimates (RV-23). The kept
  base wires are a likely part of the cause, not shown apart. The fix, a
  repair on the global route's parasitics and an extraction and repair of
  the ECO's nets after detailed routing, is not written yet. ECO 2 has no
  hand-off views.
- The base's route repair and closing stages still strip the wires of the
  nets with a diode (RV-19); a probe of the closing stage with them kept
  routed 19 nets in place of 1,419 but left one net over the ratio, since
  its antenna passes stop when the count does not fall. Both changes wait
  for the next run of the base, which reruns route repair and closing.
- The route repair stage restarts its router on DRT-1231 (RV-17), and its
  antenna passes still run five repair iterations (RV-18); the closing and
  ECO stages run one.
- Mutant 23 is equivalent only while firmware holds the trajectories during
  a search, which the interface leaves undefined (verification document,
  section 5).
- The size is about twice the planned 36,000 cells (see below).
- CI: `.ci/run` on a clean clone passed in 27 to 28 minutes (last CI run on
  dfa3939: 1,607 s) against the aim of 20; the flow half sets the time
  (RV-10).
- Release 1.0 is not made: ECO 2 is not signed off.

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
