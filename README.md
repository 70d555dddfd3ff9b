# GADFLY-SSE SSB search engine

`ssb_search` is the SSB search engine of an NR-NTN RedCap satellite-terminal
modem: one flat sky130hd block at 75 MHz with eight SRAM macros. It captures
the PSS and SSS windows of 12 bursts, searches 8 trajectories, 16 lags, 3 PSS
roots and 4 residual-rate hypotheses for coherent PSS sums, keeps the best
four candidates and finds the cell group of each with an SSS correlation.
Firmware drives it over a 32-bit AHB-Lite slave. The behaviour is specified in
`doc/spec.rst` and `doc/interface.rst`.

## Status

The RTL, the reference model and the testbench are being brought up. No
figure has been measured yet, and nothing is signed off.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Engine clock | 75 MHz at ss, 1.60 V, 100 C | not yet run | |
| PSS search time | at most 16,000 cycles | not yet run | |
| Cells | about 36,000 | not yet run | |
| Outline | rectangle 1.5:1, 44% starting utilization | not yet run | |
| Clock insertion and skew | at most 3.5 ns and 0.7 ns | not yet run | |
| IR drop | at most 3% per rail | not yet run | |

## Use

The test command is `make ci`, which `.ci/run` calls.

## Tools

The project needs the machine's `signoff` command (its sign-off), OpenROAD
with OpenROAD-flow-scripts, Yosys with read_slang, Verilator 5, Icarus
Verilog, KLayout, Magic, Netgen and Python 3 with pytest, and the sky130A kit
(sky130_fd_sc_hd and sky130_sram_macros) under `$PDK_ROOT`.
