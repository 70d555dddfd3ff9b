#!/usr/bin/env bash
# ==============================================================================
# prove.sh  -  equivalence proof of one surviving mutant
# ==============================================================================

# The original and the mutant each sit in a harness that shows what the rest
# of the engine can take from them. SBY proves by induction, from a start of
# zeros, that the two harnesses give the same outputs and the same value in
# every register left exposed. Registers that may rightly differ are kept out
# of the comparison, and the harness shows them only where they are used.
#
# The mutation is written as a sed edit of a copy of the RTL, and every edit
# must change exactly the number of lines given, so that an edit which no
# longer matches the RTL stops the proof instead of proving the original.

set -euo pipefail

usage="usage: prove.sh MUTANT FOLDER (MUTANT: 5, 6, 13, 23, 23-free, 91, 92, 94)"
mutant=${1:?$usage}
folder=${2:?$usage}
proofs=scripts/mutant_proofs

# Clock gates as enables: the gated flops are clocked on clk and loaded only
# when the gate's enable is set, which is the latch gate's function with
# test_mode low and an enable driven by flops.
lane_gate="s/^      always_ff @(posedge accumulator_clk) begin/      always_ff @(posedge clk) if (accumulator_clear || step_valid) begin/"
sss_gate="s/^  always_ff @(posedge datapath_clk) begin/  always_ff @(posedge clk) if ((state == FFT) || (state == CORR)) begin/"

# ==============================================================================
# Mutants
# ==============================================================================

# harness, its parameters, RTL read unchanged, RTL edited in both copies
# (file, edit, lines), RTL edited in the mutant alone (file, edit, lines),
# macro outputs cut into shared inputs, registers cut into shared inputs,
# registers left out of the comparison, and the expected verdict.
#
# A macro's read data can be shared because both copies write the same words
# and read the same address whenever the original reads. The SSS unit's
# partial products can be shared because both copies multiply operand and
# weight registers that the proof holds equal, and the SAT solver does not
# finish with the two multipliers in place.
hold=0
depth=4
expect=PASS
cut=""
shared=""
common_file=""
case "$mutant" in
  5)
    harness=capture_buffer
    rtl="rtl/mem_buffer.sv"
    mutant_file=rtl/capture_writer.sv
    mutant_edit="s/^      buf_waddr <= 9'd0;\$//"
    mutant_lines=1
    cut="u_buf0.macro_dout0 u_buf1.macro_dout0 u_buf2.macro_dout0 u_buf3.macro_dout0"
    hidden="u_capture.buf_waddr buf_waddr"
    ;;
  6)
    harness=buffer_lane
    rtl="rtl/ssb_tables_pkg.sv rtl/clock_gate.sv"
    common_file=rtl/search_lane.sv; common_edit=$lane_gate; common_lines=1
    mutant_file=rtl/mem_buffer.sv
    mutant_edit="s/^      select_n <= !(wr_en || rd_en);/      select_n <= 1'b0;/"
    mutant_lines=1
    cut="u_buf.macro_dout0"
    hidden="u_buf.select_n u_buf.read_in_flight u_buf.rd_data u_lane.sample_i u_lane.sample_q
            u_lane.product_* u_lane.mix_i u_lane.mix_q u_lane.tap_sum u_lane.tap_difference"
    depth=3
    ;;
  13)
    harness=sss_store
    rtl="rtl/ssb_tables_pkg.sv rtl/clock_gate.sv"
    common_file=rtl/sss_unit.sv; common_edit=$sss_gate; common_lines=6
    mutant_file=rtl/mem_fft.sv
    mutant_edit="s/^    if (read_in_flight) begin/    if (1'b1) begin/"
    mutant_lines=1
    cut="u_fftmem.macro_dout1"
    shared="u_sss.partial_*"
    hidden="u_fftmem.rd_data u_fftmem.read_in_flight u_sss.partial_*"
    depth=3
    ;;
  23|23-free)
    harness=sequencer_taken
    [ "$mutant" = 23 ] && hold=1
    if [ "$mutant" = 23-free ]; then
      expect=FAIL
      depth=8
    fi
    rtl="rtl/ssb_tables_pkg.sv"
    mutant_file=rtl/search_sequencer.sv
    mutant_edit="s/^            par_rate <= traj_rate;/            par_rate <= par_rate;/;
s/^      par_load <= 4'd0;/      par_load <= 4'd0; if ((state == STATE_CALC) \&\& !abort \&\& (calc_step == 5'd1)) par_rate <= traj_rate;/"
    mutant_lines=2
    ;;
  91)
    harness=sequencer_taken
    rtl="rtl/ssb_tables_pkg.sv"
    mutant_file=rtl/search_sequencer.sv
    mutant_edit="s/^      first_round  <= 1'b1;/      first_round  <= 1'b1; calc_step <= {calc_step[4:3], 1'b0, calc_step[1:0]};/"
    mutant_lines=1
    ;;
  92)
    harness=sequencer_taken
    rtl="rtl/ssb_tables_pkg.sv"
    mutant_file=rtl/search_sequencer.sv
    mutant_edit="s/^      par_load <= 4'd0;/      par_load <= 4'd0; if ((calc_step == 5'd3) \&\& !abort) par_addr <= calc_offset + {5'd0, start_offset};/"
    mutant_lines=1
    ;;
  94)
    harness=lane_observed
    rtl="rtl/ssb_tables_pkg.sv rtl/clock_gate.sv"
    mutant_file=rtl/search_lane.sv
    mutant_edit="$lane_gate;
s/^      accumulator_clear <= pass_start \&\& !pass_sss;/      accumulator_clear <= pass_start;/"
    mutant_lines=2
    common_file=rtl/search_lane.sv; common_edit=$lane_gate; common_lines=1
    hidden="u_lane.accumulator_i u_lane.accumulator_q u_lane.accumulator_clear"
    ;;
  *)
    echo "$usage" >&2
    exit 2
    ;;
esac

if [ "$harness" = sequencer_taken ]; then
  hidden="u_seq.calc_step u_seq.multiplicand u_seq.digits u_seq.partial u_seq.sum_high u_seq.sum_low
          u_seq.par_addr u_seq.par_rate"
fi

# ==============================================================================
# Proof copies
# ==============================================================================

rm -rf "$folder"
mkdir -p "$folder/gold" "$folder/gate"
folder=$(cd "$folder" && pwd)

# file, edit, expected lines, output
edit_copy() {
  sed -e "$2" "$1" > "$4"
  local changed
  changed=$(diff "$1" "$4" | grep -c '^>' || true)
  if [ "$changed" -ne "$3" ]; then
    echo "FAIL mutant-proof-$mutant the edit of $1 changes $changed lines, not $3" >&2
    exit 2
  fi
}

gold_files=""
gate_files=""
files_section=""
for file in $rtl; do
  name=$(basename "$file")
  files_section+="$name $PWD/$file"$'\n'
  gold_files+=" $name"
  gate_files+=" $name"
done

if [ -n "$common_file" ]; then
  name=$(basename "$common_file")
  edit_copy "$common_file" "$common_edit" "$common_lines" "$folder/gold/$name"
  files_section+="gold_$name $folder/gold/$name"$'\n'
  gold_files+=" gold_$name"
  if [ "$common_file" != "$mutant_file" ]; then
    cp "$folder/gold/$name" "$folder/gate/$name"
    files_section+="gate_$name $folder/gate/$name"$'\n'
    gate_files+=" gate_$name"
  fi
fi

name=$(basename "$mutant_file")
if [ "$common_file" != "$mutant_file" ]; then
  cp "$mutant_file" "$folder/gold/$name"
  files_section+="gold_$name $folder/gold/$name"$'\n'
  gold_files+=" gold_$name"
fi
edit_copy "$mutant_file" "$mutant_edit" "$mutant_lines" "$folder/gate/$name"
files_section+="gate_$name $folder/gate/$name"$'\n'
gate_files+=" gate_$name"
diff "$mutant_file" "$folder/gate/$name" > "$folder/mutant.diff" || true

files_section+="$harness.sv $PWD/$proofs/$harness.sv"$'\n'

# ==============================================================================
# SBY task
# ==============================================================================

exclude() {
  local selection="$1/w:*"
  for wire in $hidden; do
    selection+=" $1/w:$wire %d"
  done
  echo "$selection"
}

parameters=""
[ "$harness" = sequencer_taken ] && parameters="-G HOLD_TRAJECTORIES=$hold"

{
  echo "[options]"
  echo "mode prove"
  echo "depth $depth"
  echo
  echo "[engines]"
  echo "smtbmc yices"
  echo
  echo "[script]"
  for copy in gold gate; do
    if [ $copy = gold ]; then sources=$gold_files; else sources=$gate_files; fi
    echo "read_slang --top $harness $parameters --single-unit$sources $harness.sv"
    echo "hierarchy -top $harness"
    echo "proc"
    echo "memory_map"
    echo "flatten"
    echo "rename $harness $copy"
    echo "hierarchy -top $copy"
    echo "design -stash $copy"
  done
  echo "design -copy-from gold -as gold gold"
  echo "design -copy-from gate -as gate gate"
  for wire in $cut; do
    echo "expose -input gold/w:$wire"
    echo "expose -input gate/w:$wire"
  done
  for wire in $shared; do
    echo "expose -cut gold/w:$wire"
    echo "expose -cut gate/w:$wire"
    echo "delete -port gold/o:$wire"
    echo "delete -port gate/o:$wire"
  done
  echo "expose -dff $(exclude gold)"
  echo "expose -dff $(exclude gate)"
  echo "miter -equiv -flatten -make_assert gold gate miter"
  echo "hierarchy -top miter"
  echo "setundef -zero -init"
  echo
  echo "[files]"
  printf "%s" "$files_section"
} > "$folder/proof.sby"

# ==============================================================================
# Proof
# ==============================================================================

timeout "${PROOF_SECONDS:-3600}" sby -f "$folder/proof.sby" > "$folder/sby.log" 2>&1 || true
grep -E 'summary|DONE' "$folder/sby.log" || true

verdict=$(grep -oE 'DONE \((PASS|FAIL|UNKNOWN|ERROR|TIMEOUT)' "$folder/sby.log" | tail -1 | cut -d'(' -f2)
verdict=${verdict:-TIMEOUT}
if [ "$verdict" = "$expect" ]; then
  echo "PASS mutant-proof-$mutant SBY says $verdict, as expected"
  exit 0
fi
echo "FAIL mutant-proof-$mutant SBY says $verdict, expected $expect, see $folder/sby.log"
exit 1
