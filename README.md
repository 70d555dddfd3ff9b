# GADFLY-SSE SSB search engine

`ssb_search` is the SSB search engine of an NR-NTN RedCap satellite-terminal
modem: one flat sky130hd block at 75 MHz with eight SRAM macros. It captures
the PSS and SSS windows of 12 bursts, searches 8 trajectories, 16 lags, 3 PSS
roots and 4 residual-rate hypotheses for coherent PSS sums, keeps the best
four candidates and finds the cell group (N_ID1) of each with an SSS
correlation. Firmware drives it over a 32-bit AHB-Lite slave. The behaviour
is specified in `doc/spec.rst` and `doc/interface.rst`, and its verification
in `doc/verification.rst`.

![routed layout of run R13, SRAMs in blue, blockages in orange, the detailed router's 2,773 markers in red](runs/r13_routed.png)

## Status

Nothing is signed off. The RTL is complete at LAGS = 4, passes every
testbench run bit for bit against the reference model, and is frozen (see
below). The flow runs from the sources through scan stitching, clock tree,
global and detailed route, antenna repair, fill and GDS, and `make signoff`
runs it, the sign-off command and the project's own checks.

Run R13 is the first `make signoff` from a clean checkout (commit 2f5a9a0,
with the sign-off supply sources of de69349), and took 4 hours 9 minutes.
The whole `signoff run` on its routed GDS, in both modes and at every
corner, ends in SIGNOFF FAIL: 22 checks pass and 7 fail (routing, antenna,
drc, lvs, slack, clocks and electrical). Every failed item stands in
`signoff/pending` with its figure and cause. The RTL comparison (IM-09),
equivalence, gate-level simulation of the final netlist, power and the
static IR drop pass. The detailed router stopped after its set eight rounds
with 2,773 markers at two hotspots, which give the routing, DRC and LVS
failures. Setup misses by 0.621 ns in the SSS unit's carry chains, hold by
0.010 ns. The shift mode's recovery miss of 1.887 ns on rst_n is fixed in
the constraints since commit 4f635d3 (rst_n held high by case analysis, as
the tester holds it), checked on R13's database. Six of the seven own checks pass. The clock check fails with
5.101 ns insertion and 1.390 ns skew on the extracted routed design.

The clock tree was rebuilt after R13 (commit 6c8f2d7): four levels below
the trunk and the clock gates cloned into the leaves give 3.154 ns and
0.477 ns with placement parasitics on R13's placement, and sign-off's
equivalence check passes on it. Taken through global route (R14) it adds
105 edges of overflow, mostly from the clock gates' enable nets that now
reach 427 clones, so those and its branch nets must be spread before it is
routed. Figures below name their run and commit.

## RTL freeze

The RTL is frozen at commit 07f2a00 (its last change, the sorter's squares
summed over two cycles). The freeze was declared in commit f81fea8. The
reports of R07 to R13 call for no RTL change so far: the overflow came from
the constraints (IM-08), the routing misses are the floorplan's and the
router's, and the clock misses are the tree's. R13's setup miss in the SSS
unit (0.62 ns) is first for synthesis. From here an RTL change needs a
reason from a report, a review or a failing test.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Engine clock | 75 MHz at ss, 1.60 V, 100 C | WNS -0.621 ns, TNS -8.68 ns, 48 endpoints, extracted | R13, 2f5a9a0 |
| Hold | no violation at ff, -40 C | -0.010 ns, 3 endpoints, extracted | R13, 2f5a9a0 |
| PSS search time | at most 16,000 cycles | 14,237 cycles | R13 sign-off, 2f5a9a0 |
| Cells | about 36,000 (ceiling 72,000) | 70,187 standard cells and 8 SRAMs; signoff size check passes | R13, 2f5a9a0 |
| Outline | rectangle 1.5:1, 44% starting utilization | core 2,355.66 x 1,569.44 um (1.501:1, 44.08%), die 2,374.98 x 1,591.20 um (3.779 mm2) | R13, 2f5a9a0 |
| Coverage | 90% lines and branches | 99.4% of lines, 99.3% of branches | R13 sign-off, 2f5a9a0 |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 17 of 20 (six survivors, listed in the verification document, section 5) | R13 sign-off, 2f5a9a0 |
| Scan | 16 chains, 0 to 14 on clk within 10%, 15 on hclk | 15 x 718 to 719 flops (0.1%), 111 on hclk; flush passes on the final netlist | R13, 2f5a9a0 |
| Clock insertion and skew | at most 3.5 ns and 0.7 ns, slow corner | 5.101 ns and 1.390 ns, routed and extracted (R13); rebuilt tree 3.154 ns and 0.477 ns with placement parasitics | R13, 2f5a9a0; clock tree study, 6c8f2d7 |
| ECO readiness | 1.5 ns of loop stage slack, free rows, hooks | check-eco passes on the routed database | R13, 2f5a9a0 |
| Global route | no overflow | 13 edges (9 on met3) | R13, 2f5a9a0 |
| Detailed route | no violation | 2,773 router markers, 443 shorts, 352 DRC results, 111 antenna nets | R13, 2f5a9a0 |
| IR drop | at most 3% per rail | 0.342% on VDD, 0.338% on VSS (static, slow corner, 5 mW per SRAM; an estimate, since the SRAM power is the stated figure) | R13, 2f5a9a0 |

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

- Detailed route: 2,773 markers after eight rounds and antenna repair
  (R13), at the north-west corner of the FFT store and the west mouth of
  column gap 2. Antenna repair after detailed route put in 1,160 diodes and
  left 111 nets over the ratio. Both need routing room and antenna margin
  at global route.
- Setup -0.621 ns in the SSS unit's carry chains (twelve maj3 cells in
  series) and the enable flops' 0.89 ns setup; hold -0.010 ns on three
  endpoints (R13).
- Electrical: the scan enable's leaf buffers gave 3.5 ns slews in R13
  (smaller tiles since commit c20dff5 give 1.814 ns on R13's placement,
  not yet routed); clock
  edges are 402 ps at the typical corner against sign-off's 150 ps; one
  port register's clock is 0.585 ns off the mean; scan_in[12] had no
  buffer (R13; every scan input gets one at scan stitching since commit
  c55f6fa).
- Clock insertion and skew (DR-08): the rebuilt tree meets both with
  placement parasitics but overflows global route (R14) and has not been
  routed.
- IM-05 and IM-07 are judged only by R13's hold, which misses on three
  non-scan endpoints; no scan-link hold miss remains.
- Six mutant survivors are judged unobservable from the RTL, which is not
  a proof (verification document, section 5). IM-02 has no test that fails without its
  fix.
- The size is about twice the planned 36,000 cells (see above).
- CI takes about 55 minutes on the CI machine, against an aim of 20:
  global placement alone takes about 30. `.ci/run` on a clean clone of
  0b0b819 with an empty HOME passed in 26 minutes on the 15-core build
  machine.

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
