# ============================================================================
# synth_keep_names.tcl  -  register arrays to flip-flops before synthesis
# ============================================================================

# Yosys widens small register arrays whose ports are all used together (the
# SSS unit's eight 25-bit sums became four of 50 bits), and the flip-flops
# then take the names of other RTL registers. Each array is mapped word by
# word here, so every register keeps its RTL name for the sign-off
# comparison with the RTL.
yosys proc
yosys memory_collect
yosys memory_map
yosys opt_clean
