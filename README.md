# GADFLY-SSE SSB search engine

`ssb_search` is the SSB search engine of an NR-NTN RedCap satellite-terminal
modem: one flat sky130hd block at 75 MHz with eight SRAM macros. It captures
the PSS and SSS windows of 12 bursts, searches 8 trajectories, 16 lags, 3 PSS
roots and 4 residual-rate hypotheses for coherent PSS sums, keeps the best
four candidates and finds the cell group (N_ID1) of each with an SSS
correlation. Firmware drives it over a 32-bit AHB-Lite slave. The behaviour
is specified in `doc/spec.rst` and `doc/interface.rst`, and its verification
in `doc/verification.rst`.

![routed layout of run R20a, SRAMs in blue, blockages and fill in orange](runs/r20_routed.png)

Nothing is signed off. The table gives the targets against the latest
measured figures of the base and of the two ECO revisions, each with its run
and commit. Run R20 is the pass from a clean checkout of 310cab6 to detailed
route, and R20a its route repair stage, fill and sign-off with the stage of
commit 3055f7e (`runs/r20_release_pass.rst`).

| Target | Specification | Base | ECO 1 | ECO 2 | Run |
|---|---|---|---|---|---|
| Engine clock | 75 MHz at ss, 1.60 V, 100 C | setup -0.091 ns, 12 endpoints in the peak sorter, sign-off extraction | not routed | not routed | R20a, 3055f7e |
| Hold | no violation at ff, -40 C | +0.055 ns | - | - | R20a, 3055f7e |
| PSS search time | at most 16,000 cycles | 14,237 cycles | bench passes | bench passes | R20a sign-off; ECO benches, ddf523f |
| Cells | about 36,000 (ceiling 72,000) | 70,054 instances after synthesis | - | - | R20a, 3055f7e |
| Outline | rectangle 1.5:1, 44% starting utilization, die at most 3,780,000 um2 | core 1.501:1, die 3,779,068 um2, 44.21% | - | - | R20a, 3055f7e |
| Coverage | 90% lines and branches | 99.4% of lines, 99.3% of branches | - | - | R20a sign-off |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 17 of 20 | - | - | R20a sign-off |
| Scan | 16 chains, 0 to 14 on clk within 10%, 15 on hclk | 15 x 718 to 719 flops, 111 on hclk; flush passes on the final netlist | - | - | R20a, 3055f7e |
| Clock insertion and skew | at most 3.5 ns and 0.7 ns, slow corner | 2.881 ns and 0.511 ns, routed, sign-off extraction | - | - | R20a, 3055f7e |
| ECO readiness | 1.5 ns of loop stage slack | 1.331 ns in engine 0 (fails) | - | - | R20a, 3055f7e |
| Global route | no overflow | 0 edges | - | - | R20, 310cab6 |
| Detailed route | no violation | router clean after 22 rounds and 3 antenna calls; the route repair stage left the clock trunk open (routing, LVS and DRC fail on it) | - | - | R20, 310cab6; R20a, 3055f7e |
| Antenna | no violation | 5 nets | - | - | R20a, 3055f7e |
| Electrical | Liberty and SDC limits | 369 slews and 11 capacitances over at ss | - | - | R20a, 3055f7e |
| IR drop | at most 3% per rail | 0.49% on VDD, 0.50% on VSS (static, slow corner, 5 mW per SRAM) | - | - | R20a sign-off |
| ECO size | at most 300 cells added, moved or resized | - | 131 added, 89 removed before routing | 85 added (4 flops), 64 removed before routing | ECO stages on R20a, 5c478ab |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL (routing, drc, lvs, parasitics, clocks failed; antenna, slack, electrical open) | not run | not run | R20a, 3055f7e |

## Status

Closed, with the run that shows it:

- The RTL is complete at LAGS = 4 and frozen at 07f2a00. Every testbench
  run passes bit for bit against the reference model (R20a sign-off).
- Global route has no overflow, and the detailed router converges to no
  marker from a clean checkout in about 2 hours at 14 threads (R20).
- The cluster-level clock tree meets insertion and skew on the routed,
  extracted design (R20a, check-clock), and sign-off's clocks check fails
  only on a pending row of an older tree, now removed.
- Hold, IR drop, power, equivalence, gate-level simulation, coverage and
  mutants pass sign-off (R20a).
- Both ECO patches pass their bench runs, and the ECO 2 bench now fails the
  flag that ignores the engines' write qualification (DR-05, ddf523f).

Open:

- The route repair stage leaves the clock trunk `clock_entry_clk` open:
  its router takes up both ends of the trunk and leaves the 464 um met4 run
  as a point (R20a, and R20b without any jumper or diode on the net). R20b
  stopped on it in its second round. Routed whole from its guides, the
  trunk stayed in one piece in a probe, so the routers now route the nets
  with a non-default rule whole before each call (5ba0cd2, design review
  RV-12). With it, R20c kept the trunk whole after its first router call,
  read setup -0.025 ns and hold 0.054 ns after one round by its own
  extraction, and stopped in its second round on RSZ-0074 (a global route
  of `u_sort/net4270` that reaches 6 of 7 pins). No figure above comes
  from the current stage.
- Setup misses by 0.091 ns in the peak sorter and 369 slews are over their
  limit at ss (R20a), because that stage judged them with one nominal
  extraction. The stage now extracts each corner with the kit's RC rules
  (3067318), and its first round in R20b took setup from -0.379 ns to
  -0.028 ns by its own extraction, not yet signed off.
- Antennas: 5 nets after the stage's three repair calls (R20a).
- ECO readiness: engine 0's loop stage has 1.331 ns of slack against
  1.5 ns with extracted wires (R20a).
- ECOs: both stages ran on R20a up to detailed route, within the 300-cell
  limit, and stopped on the base's open trunk (DRT-0206). No ECO revision
  is routed or signed off, and `make signoff`, which now builds and signs
  off the base and both ECOs, has not run whole. Release 1.0 is not made.
- Hand-off: `make handoff` built the base's views from R20a with
  sign-off's extraction, and `check-handoff` passed on them; their slow
  setup and fast hold equal sign-off's. They are not for hand-off, since
  R20a is not signed off, and no ECO revision has views. The integration
  notes are in `doc/integration.rst`, and their 1.0% IR share per rail is
  an allocation (R20a measured 0.50%).
- Mutant 23 is equivalent only while firmware holds the trajectories during
  a search, which the interface leaves undefined (verification document,
  section 5).
- The size is about twice the planned 36,000 cells (see below).
- CI: `.ci/run` on a clean clone passed in 28 minutes on this machine
  (2a7857c) against the aim of 20; the flow half sets the time. It was not
  run again on the commits of R20, which change no stage that CI runs.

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
