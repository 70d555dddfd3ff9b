# GADFLY-SSE SSB search engine

`ssb_search` is the SSB search engine of an NR-NTN RedCap satellite-terminal
modem: one flat sky130hd block at 75 MHz with eight SRAM macros. It captures
the PSS and SSS windows of 12 bursts, searches 8 trajectories, 16 lags, 3 PSS
roots and 4 residual-rate hypotheses for coherent PSS sums, keeps the best
four candidates and finds the cell group (N_ID1) of each with an SSS
correlation. Firmware drives it over a 32-bit AHB-Lite slave. The behaviour
is specified in `doc/spec.rst` and `doc/interface.rst`, and its verification
in `doc/verification.rst`.

![placed layout, run R06](runs/placed.png)

## Status

Nothing is signed off. The RTL is complete at LAGS = 4 and passes every
testbench run bit for bit against the reference model. The flow runs through
detailed placement, where setup timing of commit 07f2a00 is within 5% of the
period at the slow corner (R06: WNS -0.157 ns). Clock tree, routing, GDS and
the full sign-off have not been run. Each figure below names the run and
commit that made it.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Engine clock | 75 MHz at ss, 1.60 V, 100 C | placed WNS -0.157 ns, TNS -0.5 ns (bound before routing -0.67 ns) | R06, 07f2a00 |
| PSS search time | at most 16,000 cycles | 14,235 cycles | bench workload, CI run of f4dc196 |
| Cells | about 36,000 (ceiling 72,000) | 70,113 | R06 synthesis, 07f2a00 |
| Outline | rectangle 1.5:1, 44% starting utilization | core 2,356.1 x 1,569.4 um, 1.501:1, 44.08% | R06, 07f2a00 |
| Coverage | 90% lines and branches | 99.4% and 99.3% | CI run of f4dc196 |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 17 of 20 | CI run of f4dc196 |
| Clock insertion and skew | at most 3.5 ns and 0.7 ns | not yet run | |
| IR drop | at most 3% per rail | not yet run | |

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

## Open

- Six endpoints in u_sss and u_sort still fail setup at placement (R06,
  TNS -0.5 ns), for the repair after the clock tree.
- The band is at 74% density after placement, above the plan's 65% (DR-06),
  with global-route overflow north of the FFT store (R06).
- Clock tree, routing, GDS, the full `signoff run`, scan stitching and its
  shift simulation, the four-state simulation and `make signoff` are not
  written or run yet.
- Seven mutant survivors are judged unobservable from the RTL, which is not
  a proof (doc/verification.rst).
- The size is about twice the planned 36,000 cells (see above).
- CI takes about 55 minutes (R05), against an aim of 20: global placement
  alone takes about 45.

## Use

The test command is `make ci`, which `.ci/run` calls. It runs the model tests,
`signoff run --only lock,design,bench,coverage,mutants`, the RTL simulation at
LAGS = 5, the flow through global placement, `signoff run --early` on the
placed database and the floorplan check.

## Tools

The project needs the machine's `signoff` command (its sign-off), OpenROAD
with OpenROAD-flow-scripts, Yosys with read_slang, Verilator 5, Icarus
Verilog, KLayout, Magic, Netgen and Python 3 with pytest and NumPy, and the
sky130A kit (sky130_fd_sc_hd and sky130_sram_macros) under `$PDK_ROOT`.
