#!/usr/bin/env bash
# ==============================================================================
# sim_lags.sh  -  RTL simulation of one case at another LAGS
# ==============================================================================

# The sign-off bench runs the design as it stands (LAGS = 4). This builds a
# copy of the bench whose instance sets LAGS, and replays the case made for
# it, so that dropping lags above 15 is seen in RTL.

set -euo pipefail

lags=${1:?usage: sim_lags.sh LAGS CASE [FOLDER]}
case_name=${2:?usage: sim_lags.sh LAGS CASE [FOLDER]}
folder=${3:-build/lags${lags}}

mkdir -p "$folder"

# Bench copy with the parameter set
sed "s/^  ssb_search dut (/  ssb_search #(.LAGS(${lags})) dut (/" tb/ssb_search_tb.sv > "$folder/lags_tb.sv"
if ! grep -q "LAGS(${lags})" "$folder/lags_tb.sv"; then
  echo "sim_lags: the bench's instance of ssb_search was not found" >&2
  exit 1
fi

# Kit clock gate, as a latch model for simulation
cat > "$folder/clock_gate_cell.sv" <<'CELL'
module sky130_fd_sc_hd__sdlclkp_1 (output GCLK, input SCE, input GATE, input CLK);
  logic enable_latch;
  always_latch if (!CLK) enable_latch = GATE | SCE;
  assign GCLK = CLK & enable_latch;
endmodule
CELL

files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  --top-module ssb_search_tb --Mdir "$folder/obj" -j 4 -CFLAGS -O0 -o bench \
  $files "$folder/clock_gate_cell.sv" tb/models/*.v "$folder/lags_tb.sv" > "$folder/build.log" 2>&1

"$folder/obj/bench" "+test=${case_name}" +period_ns=13.333 | tee "$folder/run.log"

last=$(grep -v '^-' "$folder/run.log" | grep -v '^$' | tail -1)
if [ "$last" != "BENCH PASS" ]; then
  echo "sim_lags: LAGS ${lags}, case ${case_name}: ${last}" >&2
  exit 1
fi
echo "sim_lags: LAGS ${lags}, case ${case_name}: PASS"
