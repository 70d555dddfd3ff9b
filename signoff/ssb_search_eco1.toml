# ==============================================================================
# ssb_search_eco1.toml  -  sign-off configuration of ECO 1, rounding
# ==============================================================================

# Run from the patched copy (build/eco/eco1/src), whose design, bench and
# cases are the ECO's
include = ["signoff/ssb_search.limits.toml", "signoff/ssb_search.sources.toml"]
design  = "design.json"
name    = "ssb_search_eco1"

patience = 2

# ------------------------------------------------------------------------------
# Built files
# ------------------------------------------------------------------------------

# The patched RTL's own synthesis, with the base's names for the registers
# that it numbers afresh, and the routed database after the ECO stage
[files]
synth = "../flow/results/1_synth_named.v"
odb   = "../flow/final/6_final.odb"
gds   = "../flow/final/6_final.gds"

# ------------------------------------------------------------------------------
# Frozen layout
# ------------------------------------------------------------------------------

# The start is the base database that the stage read, linked beside its results
[frozen]
start  = "../flow/results/6_0_base.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_comb/_*", "u_comb/place4430"]
reason = "ECO 1 replaces the loop adder and its saturation in each combiner engine, whose gates synthesis names u_comb/_N_, and with them the placement buffer u_comb/place4430, whose only load in the base is the D input of u_comb/g_engine[1].partial_i[41]; the new gates are added cells (eco1_cell_N) and no register is added."

# ------------------------------------------------------------------------------
# ECO size
# ------------------------------------------------------------------------------

# Cells added, moved and resized together, from the statement of work
[[goal]]
figure = "eco_cells"
value  = "cells_added + cells_moved + cells_resized"
max    = 300

# ------------------------------------------------------------------------------
# Memories
# ------------------------------------------------------------------------------

# The flow reads run-time copies of the LEFs with antenna gate areas on the
# input pins, written by flow/macro_views.py
[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef   = "../flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef   = "../flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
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
reason = "the SRAM views limit these pins to 0.04 ns, the end of their tables, which no cell meets; the flow's run-time views and check-sram-slew hold them to 0.5 ns, since the timer takes no pin in set_max_transition, and sign-off holds them to the SDC's 1.5 ns"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# In function nothing samples the scan outputs and SCE deselects the scan
# inputs, but the timer still times both. They get 2 ns, so that a chain can
# start and end anywhere in the core.
[[timing.port]]
name     = ["scan_in"]
modes    = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name      = ["scan_out"]
modes     = ["func"]
output_ns = [0.0, 2.0]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow replaces every register with a mux flop at the floorplan and stitches the chains after placement"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

# Resets
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "rst_n is asynchronous to both clocks and is released into the clk domain through u_rst_sync"

[[crossing]]
scheme = "reset"
from   = ["hresetn_sampled"]
modes  = ["func"]
reason = "hresetn, registered on hclk with an asynchronous clear, clears the engine side of the bridge through u_hrst_sync on clk"

# Register bridge, hclk to clk
[[crossing]]
scheme = "synchroniser"
from   = ["u_bridge.request"]
reason = "four-phase request of the register bridge, into u_request_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_bridge.reg_write", "u_bridge.reg_addr", "u_bridge.reg_wdata"]
reason = "direction, address and write data are held by the fabric side while the request is open, and the engine samples them only on reg_strobe, which follows the synchronized request"

# Register bridge, clk to hclk
[[crossing]]
scheme = "synchroniser"
from   = ["u_bridge.acknowledge", "u_bridge.armed"]
reason = "acknowledge and engine_ready levels of the register bridge, into u_fabric_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_bridge.engine_alive"]
reason = "engine_alive level, low only while the engine domain is in reset, into u_alive_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.status_cand_ready", "u_regs.status_done", "u_regs.status_error"]
reason = "sticky status flags, each a level until firmware clears it, into u_flag_sync for the interrupt"

[[crossing]]
scheme = "qualified"
from   = ["u_bridge.bus_rdata"]
reason = "read data is held by the engine side while the acknowledge is high, and the slave returns it only once the synchronized acknowledge has risen"

# ------------------------------------------------------------------------------
# Netlist structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["htrans[0]"]
reason = "IDLE and BUSY get the same response and NONSEQ and SEQ are served alike, so the slave decodes only htrans[1]"
