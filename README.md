# GADFLY-SSE SSB search engine

`ssb_search` is the SSB search engine of an NR-NTN RedCap satellite-terminal
modem: one flat sky130hd block at 75 MHz with eight SRAM macros. It captures
the PSS and SSS windows of 12 bursts, searches 8 trajectories, 16 lags, 3 PSS
roots and 4 residual-rate hypotheses for coherent PSS sums, keeps the best
four candidates and finds the cell group (N_ID1) of each with an SSS
correlation. Firmware drives it over a 32-bit AHB-Lite slave. The behaviour
is specified in `doc/spec.rst` and `doc/interface.rst`, and its verification
in `doc/verification.rst`.

![routed layout of run R15, SRAMs in blue, blockages in orange; the detailed router left no marker](runs/r15_routed.png)

## Status

Nothing is signed off. The RTL is complete at LAGS = 4, passes every
testbench run bit for bit against the reference model, and is frozen (see
below). The flow runs from the sources through scan stitching, clock tree,
global and detailed route, antenna repair, a timing repair stage on the
routed design, fill and GDS, and `make signoff` runs it, the sign-off
command and the project's own checks.

Run R13 (commit 2f5a9a0) was the first `make signoff` from a clean checkout.
It ended in SIGNOFF FAIL with 2,773 router markers, and a review of it gave
findings RV-01 to RV-10 (design review, section 3). Their fixes are in the
flow since then:

- The floorplan puts the FFT store at the west end of the band, widens
  metric column gap 2 to 163 um, and has met4 straps every 106 um in place
  of 27 um (commit 4f10c02). On R13's netlist (R15) global route has no
  overflow, the detailed router ends with no violation after 32 rounds,
  and routing, LVS and the static IR drop (0.48%) pass sign-off.
- Synthesis maps the SSS unit's wide adders apart as carry trees (R17,
  commit afad557), and the outline stays that of the frozen netlist.
- The clock tree has its gates at the cluster level and leaves for the
  150 ps tt bar (commit e70a92c). With the new synthesis (R18, commit
  afad557) setup is met after the tree (+0.034 ns), global route has no
  overflow, and setup is -0.170 ns after antenna repair.

R15 is a trial on R13's netlist and the clock tree of 6c8f2d7, routed and
checked outside `make signoff`. Its whole `signoff run` ends in SIGNOFF FAIL
on the antenna (50 nets), slack (setup -0.432 ns in the peak sorter),
clocks (tt clock slew of the old tree) and electrical checks, and passes
routing, LVS, IR, power, equivalence, gate-level simulation and the rest.
R19 is `make signoff` from a clean checkout of commit 2d33ec3, which also
repeats the antenna repair after detailed route while nets remain. It gave
R18's figures at global route exactly (setup -0.170 ns, hold 0.038 ns, no
overflow, 2 antenna nets) and was stopped in the detailed router, with 97
markers left after round 12, when its session ended (`runs/r19_clean_pass.rst`). No pass has
yet reached sign-off on the current flow. The
figures below name their run and commit.

## RTL freeze

The RTL is frozen at commit 07f2a00 (its last change, the sorter's squares
summed over two cycles). The freeze was declared in commit f81fea8. No
report since calls for an RTL change: the routing misses were the
floorplan's, the setup misses are met in synthesis (R17), and the clock
misses were the tree's. From here an RTL change needs a reason from a
report, a review or a failing test.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Engine clock | 75 MHz at ss, 1.60 V, 100 C | WNS -0.432 ns, 81 endpoints, extracted (R13's netlist); +0.034 ns after the tree and -0.170 ns at global route with the new synthesis (R18) | R15, 4f10c02; R18, afad557 |
| Hold | no violation at ff, -40 C | met, extracted | R15, 4f10c02 |
| PSS search time | at most 16,000 cycles | 14,237 cycles | R15 sign-off, 4f10c02 |
| Cells | about 36,000 (ceiling 72,000) | 70,054 standard cells and 8 SRAMs after synthesis | R17, afad557 |
| Outline | rectangle 1.5:1, 44% starting utilization, die at most 3,780,000 um2 | core 2,355.66 x 1,569.44 um (1.501:1), die 2,374.98 x 1,591.20 um (3,779,068 um2), 44.21% with the new synthesis | R18, afad557 |
| Coverage | 90% lines and branches | 99.4% of lines, 99.3% of branches | R13 sign-off, 2f5a9a0 |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 17 of 20; five of the six survivors proved equivalent, mutant 23 open | R15 sign-off, 4f10c02; mutant proofs |
| Scan | 16 chains, 0 to 14 on clk within 10%, 15 on hclk | 15 x 718 to 719 flops (0.1%), 111 on hclk; flush passes on R13's final netlist | R13, 2f5a9a0 |
| Clock insertion and skew | at most 3.5 ns and 0.7 ns, slow corner | 3.091 ns and 0.507 ns, routed and extracted (tree of 6c8f2d7); 3.042 ns and 0.384 ns with placement parasitics (cluster-level tree) | R15, 4f10c02; R16, e70a92c |
| ECO readiness | 1.5 ns of loop stage slack, free rows, hooks | check-eco passes on R13's routed database | R13, 2f5a9a0 |
| Global route | no overflow | 0 edges | R15, 4f10c02; R18, afad557; R19, 2d33ec3 |
| Detailed route | no violation | 0 router markers, routing and LVS pass; 50 antenna nets | R15, 4f10c02 |
| IR drop | at most 3% per rail | 0.48% on VDD, 0.49% on VSS (static, slow corner, 5 mW per SRAM; an estimate, since the SRAM power is the stated figure) | R15, 4f10c02 |
| ECO 1 and ECO 2 | at most 300 cells added or moved each, signed off | patches and bench runs pass; about 131 gates, and 81 gates with 4 flops, estimated; not yet through the physical stage | eco/eco.rst; ECO 2 against R19's synthesis, ebf439b |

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

- No `make signoff` has reached sign-off on the current flow. R19 (a clean
  checkout of 2d33ec3) repeated R18 to global route in 53 minutes and was
  stopped in the detailed router with 97 markers after round 12. The whole pass needs most of
  one session and must start at its beginning.
- Antennas: 50 nets over the ratio after the repair round that follows
  detailed route (R15). The repair at global route with a 50% margin still
  left 208 nets for that round. The flow now repeats that repair while nets
  remain and their count falls (2d33ec3), which no run has reached yet.
- Setup: the peak sorter's magnitude paths miss by 0.432 ns in R15 (R13's
  netlist). R18 meets setup after the tree, and has not been routed.
- Electrical: 336 slew and 29 capacitance misses at ss in R15, on long nets
  that the route repair stage (`flow/route_eco.tcl`) is meant to mend. That
  stage was not run on R15, and its trial on R13's routed database had not
  finished its detailed route after 50 minutes.
- The cluster-level clock tree meets the 150 ps tt bar and the insertion
  and skew limits with placement and global-route parasitics (R16), but has
  not been routed. R15's routed tree (6c8f2d7) fails the tt clock slew bar.
- ECOs: both patches pass their bench runs, and ECO 1 now rounds in the
  rotation stage ahead of the loop. The physical ECO stage has not yet
  routed either ECO: its first trial on R13 copied 768 cells for the earlier
  ECO 1 and stopped on DRT-1231 for ECO 2, whose one saturation register
  missed setup by 0.815 ns after repair. ECO 2 now registers each engine's
  saturation beside that engine (ebf439b), which no routed stage has
  tried yet. Release 1.0 is not started.
- Hand-off: `make handoff` builds the views of a revision (GDS, LEF
  abstract, netlist, one Liberty model per corner, each written with that
  corner alone, SPEF, SDC by mode, timing and IR lines) and `check-handoff`
  checks them. Both have run only on a copy of R19's global-route database
  with estimated parasitics, never on a routed one. The integration notes
  are in `doc/integration.rst`.
- The ECO 2 bench does not tell a flag that ignores the engines' write
  qualification (DR-05) from the specified one.
- Mutant survivors: five of the six are proved equivalent with SBY
  (`make mutant-proofs`, about 40 minutes). Mutant 23 is equivalent only
  while firmware holds the trajectories during a search, which the
  interface leaves undefined, so it stays open (verification document,
  section 5). The new `abort` bench run fails on a copy without the lane
  abort (`make bench-abort-broken`, IM-02) and passes on the RTL.
- The size is about twice the planned 36,000 cells (see above).
- CI: the checks on the RTL now run beside the flow. `.ci/run` on a clean
  clone of 2a7857c with an empty HOME passed in 28 minutes (1,700 s) on the
  15-core build machine, against the aim of 20: the flow half, mostly
  global placement, sets the time, and the RTL half ended after about 10
  minutes. A clean clone of 2d33ec3 passed as well, in 84 minutes, because
  it ran at a lower priority beside R19's 14-thread router.

## Use

The test command is `make ci`, which `.ci/run` calls. It runs two halves side
by side: the model tests, `signoff run --only lock,design,bench,coverage,mutants`
and the RTL simulation at LAGS = 5 on one side, and on the other the flow
through scan stitching, `signoff run --early` on the stitched database and the
floorplan check, which includes the chains.

`make signoff` runs outside CI. It builds the design from its sources to GDS
(`make gds`: synthesis, floorplan, placement, scan stitching, clock tree,
global and detailed route, route repair, fill), runs `signoff run signoff/ssb_search.toml`
whole, then the project's own checks (`make own-checks`: scan flush, four-state
simulation, cell count, outline, utilization, clock insertion and skew, ECO
hooks), and ends with their verdicts. Each own check has a `-broken` target
that shows it failing on a damaged input.

## Tools

The project needs the machine's `signoff` command (its sign-off), OpenROAD
with OpenROAD-flow-scripts, Yosys with read_slang and yosys-abc, Verilator 5, Icarus
Verilog, KLayout, Magic, Netgen, patch, rsync and Python 3 with pytest and NumPy, and the
sky130A kit (sky130_fd_sc_hd and sky130_sram_macros) under `$PDK_ROOT`.
