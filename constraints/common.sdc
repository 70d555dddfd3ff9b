# ============================================================================
# common.sdc  -  crossings, asynchronous inputs and SRAM pins
# ============================================================================

# Every bound here is the limit for a crossing or an asynchronous input. Each
# one comes with a false hold path, because the receiving side never samples
# the signal in the cycle in which it changes.
set crossing_bound 10.0

# ----------------------------------------------------------------------------
# Asynchronous reset
# ----------------------------------------------------------------------------

# rst_n is asynchronous to both clocks. It reaches the engine synchronizer,
# and every engine register when test_mode bypasses that synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# hresetn is an AHB-Lite input. The engine side of the bridge sees it only
# through a register on hclk, which clears the bridge's reset synchronizer on
# clk, or the bridge's engine registers directly when test_mode bypasses it.
# hresetn clears that register at once and releases it on hclk, so only the
# release starts a timed path into clk, at the register's clock pin. The
# bound ends at clk registers only: the register's scan link and the fabric
# side's own paths stay timed on hclk.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_pins hresetn_sampled*/CLK] -to [get_clocks clk]
set_false_path -hold -from [get_pins hresetn_sampled*/CLK] -to [get_clocks clk]

# ----------------------------------------------------------------------------
# Register bridge, hclk to clk
# ----------------------------------------------------------------------------

# Request into its synchronizer
set_max_delay $crossing_bound -ignore_clock_latency -to [get_pins u_bridge/u_request_sync/stage1*/D]
set_false_path -hold -to [get_pins u_bridge/u_request_sync/stage1*/D]

# Direction, address and write data are held while the request is open.
# Synthesis names these registers after the ports that they drive. The
# bound ends at clk registers only, so that their scan links keep a hold
# check on hclk.
set held_request [get_pins {u_bridge/reg_write*/CLK u_bridge/reg_addr*/CLK u_bridge/reg_wdata*/CLK}]
set_max_delay $crossing_bound -ignore_clock_latency -from $held_request -to [get_clocks clk]
set_false_path -hold -from $held_request -to [get_clocks clk]

# ----------------------------------------------------------------------------
# Register bridge, clk to hclk
# ----------------------------------------------------------------------------

# Acknowledge and engine_ready into their synchronizer
set_max_delay $crossing_bound -ignore_clock_latency -to [get_pins u_bridge/u_fabric_sync/stage1*/D]
set_false_path -hold -to [get_pins u_bridge/u_fabric_sync/stage1*/D]

# engine_alive into its synchronizer
set_max_delay $crossing_bound -ignore_clock_latency -to [get_pins u_bridge/u_alive_sync/stage1*/D]
set_false_path -hold -to [get_pins u_bridge/u_alive_sync/stage1*/D]

# Status flags into their synchronizer
set_max_delay $crossing_bound -ignore_clock_latency -to [get_pins u_bridge/u_flag_sync/stage1*/D]
set_false_path -hold -to [get_pins u_bridge/u_flag_sync/stage1*/D]

# Read data is held while the acknowledge is high. The bound ends at hclk
# registers only, so that the scan links keep a hold check on clk.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_pins u_bridge/bus_rdata*/CLK] -to [get_clocks hclk]
set_false_path -hold -from [get_pins u_bridge/bus_rdata*/CLK] -to [get_clocks hclk]

# ----------------------------------------------------------------------------
# Slew
# ----------------------------------------------------------------------------

# The SRAM views limit address and mask slew to 0.04 ns, the end of their
# tables, which no cell meets. The flow reads run-time views that hold those
# pins to 0.5 ns instead. The timer takes no pin in set_max_transition
# (STA-0100), so check-sram-slew holds them to 0.5 ns after sign-off. The
# rest of the design keeps the standard-cell library's 1.5 ns: a
# design-wide 0.5 ns put 14,800 slew repairs, 6,900 buffers and 164,000 um2
# into the first timing-driven placement (run R08), which overfilled the
# band and congested the strips beside the FFT store.
set_max_transition 1.5 [current_design]
