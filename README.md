# GADFLY-SSE SSB search engine

`ssb_search` is the SSB search engine of an NR-NTN RedCap satellite-terminal
modem: one flat sky130hd block at 75 MHz with eight SRAM macros. It captures
the PSS and SSS windows of 12 bursts, searches 8 trajectories, 16 lags, 3 PSS
roots and 4 residual-rate hypotheses for coherent PSS sums, keeps the best
four candidates and finds the cell group (N_ID1) of each with an SSS
correlation. Firmware drives it over a 32-bit AHB-Lite slave. The behaviour
is specified in `doc/spec.rst` and `doc/interface.rst`, and its verification
in `doc/verification.rst`.

![global route of run R09, SRAMs in blue, blockages in orange, the 40 overflowing edges in red](runs/r09_global_route.png)

## Status

Nothing is signed off. The RTL is complete at LAGS = 4 and passes every
testbench run bit for bit against the reference model; it is frozen (see
below). The flow is written through GDS: scan stitching, clock trunk and
trees, global route, antenna repair, detailed route, fill and stream-out,
and `make signoff` runs it with the sign-off command and the project's own
checks.

Run R12 (commit e7591c7) keeps 30% of met1 and 25% of met2 for the detailed
router at global route, against the stock 20%. Global route leaves 22 edges
of overflow, setup is -0.226 ns and hold -0.022 ns with global-route
parasitics after antenna repair, and the detailed router's first rounds
left 107,063, 77,009, 73,813 and 17,675 violations, against R09's 127,545,
93,294, 89,222 and 23,693, in two thirds of the time. Round 8 left 631
violations in a few crowded squares beside lane 1, the peak sorter and the
combiner, each round taking about 8 minutes. Round 9 left 528. The run was cut off in round 10 by the end of
its session, so R12 has no GDS and no sign-off run.

Sign-off's RTL comparison, run on the global-route database of the same
netlist, found 74 registers whose next state differs from the RTL. The
cause is a naming one (IM-09): synthesis widened the SSS unit's eight
25-bit sums into four of 50 bits, so the flip-flops took other registers'
names. The bench passes on both netlists and equivalence with the
synthesized netlist passes. Commit 57abc7b maps register arrays to
flip-flops word by word before synthesis; on that netlist the RTL
comparison passes all 7 items. The routed design of R12 still has the old
netlist, so the next pass starts from synthesis.

## RTL freeze

The RTL is frozen at commit 07f2a00 (its last change, the sorter's squares
summed over two cycles), declared at the commit of this README. The reports
of R07 to R11 call for no RTL change: the overflow came from the
constraints (IM-08), the setup misses after repair are under 0.25 ns and
lie in the flow's reach, and the clock misses are the tree's. From here an
RTL change needs a reason from a report, a review or a failing test.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Engine clock | 75 MHz at ss, 1.60 V, 100 C | WNS -0.226 ns, TNS -1.3 ns with global-route parasitics after antenna repair | R12, e7591c7 |
| Hold | no violation at ff, -40 C | -0.022 ns with global-route parasitics after antenna repair; no scan link needed a delay cell before detailed route | R12, e7591c7 |
| PSS search time | at most 16,000 cycles | 14,237 cycles | sign-off function checks, a9ccccc |
| Cells | about 36,000 (ceiling 72,000) | 70,105 standard cells and 8 SRAMs; signoff size check passes | synthesis of R09, ff7d7b4 |
| Outline | rectangle 1.5:1, 44% starting utilization | core 2,356.1 x 1,569.4 um, 1.501:1, 44.08%; die 2,375.4 x 1,591.2 um | R07, e8fc19e |
| Row density | about 65% after scan (plan) | 57.1% after scan, 58.8% after the tree | R09, ff7d7b4 |
| Coverage | 90% lines and branches | 99.4% and 99.3% | sign-off function checks, a9ccccc |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 17 of 20 | sign-off function checks, a9ccccc |
| Scan | 16 chains, 0 to 14 on clk within 10%, 15 on hclk | 15 x 718 to 719 flops (0.1%), 111 on hclk; flush passes on the stitched netlist | R09, ff7d7b4 (CI of 3214386) |
| Clock insertion and skew | at most 3.5 ns and 0.7 ns, slow corner | 3.154 ns and 0.477 ns with placement parasitics; 3.275 ns and 0.665 ns with global-route parasitics | clock tree study |
| ECO readiness | 1.5 ns of loop stage slack, free rows, hooks | check-eco passes at global route: loop stage slack 2.408, 2.303 and 2.457 ns, free rows 952, 956 and 966 um2, every hook present | R12, e7591c7 |
| Global route | no overflow | 22 edges (19 on met3) | R12, e7591c7 |
| Detailed route | no violation | 528 violations after round 9; the run was cut off in round 10 | R12, e7591c7 |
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

- Detailed route is not clean and no GDS exists: R12 left 528 violations
  after round 9 when it was cut off. No whole sign-off run, IR drop check
  or own check on a routed database has been made. R13 runs from synthesis
  with the register-name fix, soft blockages at the FFT store's corners and
  eight router rounds.
- The RTL comparison of sign-off fails on register names (IM-09). The fix
  is in synthesis, so it needs a pass from synthesis onwards.
- Clock insertion and skew are met with placement parasitics (3.154 and
  0.477 ns, clock tree study), with four tree levels below the trunk and
  each clock gate cloned into its leaves. With global-route parasitics the
  skew was 0.665 to 0.849 ns across the variants tried, so the routed tree
  may need balancing again (DR-08).
- Setup with global-route parasitics is -0.226 ns after antenna repair (TNS
  -1.3 ns), hold -0.022 ns (R12); extraction of the routed design decides
  both.
- IM-05 is fixed in the constraints (R09) but not yet seen in sign-off's
  hold check; IM-07's scan-link delay cells are not needed in R12 and not
  yet judged on routed timing.
- Seven mutant survivors are judged unobservable from the RTL, which is not
  a proof (doc/verification.rst). IM-02 has no test that fails without its
  fix.
- The size is about twice the planned 36,000 cells (see above).
- `make signoff` has not yet run from a clean checkout: R12 took the
  databases up to the clock tree from R11, whose stages have the same
  content stamps.
- CI takes about 55 minutes, against an aim of 20: global placement alone
  takes about 30. `.ci/run` on a clean clone of 3214386 with an empty HOME
  passed in 55 minutes (3,320 s).

## Use

The test command is `make ci`, which `.ci/run` calls. It runs the model tests,
`signoff run --only lock,design,bench,coverage,mutants`, the RTL simulation at
LAGS = 5, the flow through scan stitching, `signoff run --early` on the
stitched database and the floorplan check, which includes the chains.

`make signoff` runs outside CI. It builds the design from its sources to GDS
(`make gds`: synthesis, floorplan, placement, scan stitching, clock tree,
global and detailed route, fill), runs `signoff run signoff/ssb_search.toml`
whole, then the project's own checks (`make own-checks`: scan flush, four-state
simulation, cell count, outline, utilization, clock insertion and skew, ECO
hooks), and ends with their verdicts. Each own check has a `-broken` target
that shows it failing on a damaged input.

## Tools

The project needs the machine's `signoff` command (its sign-off), OpenROAD
with OpenROAD-flow-scripts, Yosys with read_slang, Verilator 5, Icarus
Verilog, KLayout, Magic, Netgen and Python 3 with pytest and NumPy, and the
sky130A kit (sky130_fd_sc_hd and sky130_sram_macros) under `$PDK_ROOT`.
