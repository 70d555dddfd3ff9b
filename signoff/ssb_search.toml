# ==============================================================================
# ssb_search.toml  -  sign-off configuration of the SSB search engine
# ==============================================================================

include = ["signoff/ssb_search.limits.toml", "signoff/ssb_search.sources.toml"]
design  = "design.json"

# ------------------------------------------------------------------------------
# Built files
# ------------------------------------------------------------------------------

[files]
synth = "build/flow/results/1_synth.v"
odb   = "build/flow/final/6_final.odb"
gds   = "build/flow/final/6_final.gds"

# ------------------------------------------------------------------------------
# Memories
# ------------------------------------------------------------------------------

# The flow reads run-time copies of the LEFs with antenna gate areas on the
# input pins, written by flow/macro_views.py
[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef   = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef   = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc", "constraints/ssb_search.sdc", "constraints/common.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc", "constraints/common.sdc"]

# ------------------------------------------------------------------------------
# Timing exceptions of the implementation
# ------------------------------------------------------------------------------

[[timing.macro_pin]]
name   = ["u_*/u_sram/addr0", "u_*/u_sram/addr1", "u_*/u_sram/wmask0"]
reason = "the SRAM views limit these pins to 0.04 ns, the end of their tables; the SDC holds them to 0.5 ns like the other SRAM inputs"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow replaces every register with a mux flop at the floorplan and stitches the chains after placement"
