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

The first routed pass (R09, commits ff7d7b4 to ea2eeaf) fixed the cause of
R08's overflow: a design-wide 0.5 ns slew limit had put 6,900 buffers and
164,000 um2 into placement. With the library's limit the rows hold 57% after
scan and 59% after the tree (71% in R08), global route leaves 40 edges of
overflow (1,603 in R08), and setup with global-route parasitics is -0.223 ns
after antenna repair. Detailed route is slow to converge: its first four
rounds left 127,545, 93,294, 89,222 and 23,693 violations, most of them met1
shorts in the densest rows, in three hours, and it had not finished when
these figures were written, so no GDS and no whole `signoff run` exist yet.
R11 (commit 292a83f, on the main line since 764afe5) places with a density
target of 0.62 instead of 0.70 and gives better figures through global
route; its first detailed round was no better than R09's at 70% (53,129
violations against 56,665). The clock tree still misses
its insertion and skew limits. Each figure below names the run and commit
that made it.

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
| Engine clock | 75 MHz at ss, 1.60 V, 100 C | WNS -0.223 ns, TNS -4.1 ns with global-route parasitics after antenna repair; R11 -0.224 ns, TNS -1.9 ns | R09, ea2eeaf; R11, 292a83f |
| Hold | no violation at ff, -40 C | -0.069 ns after antenna repair, 29 scan links given a delay cell before detailed route; R11 -0.040 ns | R09, ea2eeaf; R11, 292a83f |
| PSS search time | at most 16,000 cycles | 14,237 cycles | sign-off function checks, a9ccccc |
| Cells | about 36,000 (ceiling 72,000) | 70,105 standard cells and 8 SRAMs; signoff size check passes | synthesis of R09, ff7d7b4 |
| Outline | rectangle 1.5:1, 44% starting utilization | core 2,356.1 x 1,569.4 um, 1.501:1, 44.08%; die 2,375.4 x 1,591.2 um | R07, e8fc19e |
| Row density | about 65% after scan (plan) | 57.1% after scan, 58.8% after the tree | R09, ff7d7b4 |
| Coverage | 90% lines and branches | 99.4% and 99.3% | sign-off function checks, a9ccccc |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 17 of 20 | sign-off function checks, a9ccccc |
| Scan | 16 chains, 0 to 14 on clk within 10%, 15 on hclk | 15 x 718 to 719 flops (0.1%), 111 on hclk; flush passes on the stitched netlist | R09, ff7d7b4 (CI of 3214386) |
| Clock insertion and skew | at most 3.5 ns and 0.7 ns, slow corner | 4.895 ns and 1.283 ns with placement parasitics | R09, 8d64e0c |
| ECO readiness | 1.5 ns of loop stage slack, free rows, hooks | loop stage slack 1.73, 2.45 and 2.57 ns, every hook present; free rows 826, 966 and 966 um2, engine 0 under the check's 900 | R09, ea2eeaf |
| Global route | no overflow | 40 edges; 23 in R11 | R09, ff7d7b4; R11, 292a83f |
| Detailed route | no violation | 127,545, 93,294, 89,222 and 23,693 violations after rounds 0 to 3, still running; R11's round 0 had 53,129 at 70%, against R09's 56,665 | R09, a594e27; R11, 292a83f |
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

- Detailed route (R09) converges slowly: 127,545 violations after its first
  round, 93,294, 89,222 and 23,693 after the next three, mostly met1
  shorts. Of 571 squares of 50 um, 116 are over 75% full after scan, up to
  93% beside the front-end pins and the FFT store, while the rows average
  57%. R11 (commit 292a83f, on the main line since 764afe5) places with a
  density target of 0.62 instead of 0.70: the densest square falls to 87%,
  global route leaves 23 edges, and setup after global-route repair is
  -0.035 ns; its first detailed round was no better than R09's at 70%
  (53,129 violations against 56,665), so the shorts are not only the
  densest squares' doing. More reserve on met1 and met2 at global route (R10) overflowed
  1,979 edges and was reverted.
- No GDS, no whole `signoff run`, no IR-drop figure and no own checks on a
  routed database yet; ECO readiness is shown at global route (R08) only.
- Clock insertion 4.895 ns and skew 1.283 ns against 3.5 and 0.7 ns (R09,
  DR-08). Each clkbuf_16 level takes about 0.5 ns at the slow corner, and
  the latest registers sit eight levels below the pin: the gate feed, two
  levels to the eight clock gates, the gate and three levels below it.
  Taking out the second trunk cell saved only 0.06 ns. Meeting the limit
  needs the gated branches as shallow as the ungated ones, for example
  clock gates cloned to the leaf clusters, which the sign-off equivalence
  check must accept.
- Setup with global-route parasitics is -0.223 ns after antenna repair (TNS
  -4.1 ns), hold -0.069 ns; detailed route and its extraction decide both.
- check-eco on R09's global-route database finds 826 um2 of free rows
  beside combiner engine 0 against the 900 um2 it asks (about 1,000 um2
  planned); engines 1 and 2 keep 966 um2, and every loop stage has 1.73 ns
  or more. Where five of engine 0's reserve cells went is not yet traced.
- IM-05 is fixed in the constraints (R09) but not yet seen in sign-off's
  hold check; IM-07's scan-link delay cells ran in R09 (29 pins) and are not
  yet judged on routed timing.
- Seven mutant survivors are judged unobservable from the RTL, which is not
  a proof (doc/verification.rst). IM-02 has no test that fails without its
  fix.
- The size is about twice the planned 36,000 cells (see above).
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
