# ============================================================================
# shift.sdc  -  scan shift timing
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk  -period 40.000 [get_ports clk]
create_clock -name hclk -period 40.000 [get_ports hclk]

set_clock_uncertainty -setup 0.40 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ----------------------------------------------------------------------------
# Case analysis
# ----------------------------------------------------------------------------

# Scan enable and test mode are held high through the whole shift
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# The tester holds rst_n high while the chains shift. With test_mode high it
# bypasses the reset synchronizers and would otherwise be timed to every
# reset pin within one cycle.
set_case_analysis 1 [get_ports rst_n]

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.015 [all_inputs]
set_load 0.015 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have only a typical view, so they get twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */sky130_sram_*]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set engine [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# rst_n is bounded as an asynchronous input, and this delay only gives its
# paths a start
set_input_delay {*}$engine 0.0 [get_ports rst_n]

# Front end
set front_end [get_ports {fe_i[*] fe_q[*] fe_valid fe_strobe}]
set_input_delay {*}$engine -max 10.0 $front_end
set_input_delay {*}$engine -min 0.0 $front_end

# AHB-Lite, hresetn included
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hresetn}]
set_input_delay {*}$fabric -max 10.0 $ahb_inputs
set_input_delay {*}$fabric -min 0.0  $ahb_inputs

set ahb_outputs [get_ports {hrdata[*] hreadyout hresp irq}]
set_output_delay {*}$fabric -max 10.0 $ahb_outputs
set_output_delay {*}$fabric -min 0.0 $ahb_outputs

# Scan chains 0 to 14 shift on clk and chain 15 on hclk
set engine_scan_in  [get_ports {scan_in[0]  scan_in[1]  scan_in[2]  scan_in[3]  scan_in[4]
                                scan_in[5]  scan_in[6]  scan_in[7]  scan_in[8]  scan_in[9]
                                scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set engine_scan_out [get_ports {scan_out[0]  scan_out[1]  scan_out[2]  scan_out[3]  scan_out[4]
                                scan_out[5]  scan_out[6]  scan_out[7]  scan_out[8]  scan_out[9]
                                scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay  {*}$engine -max 10.0 $engine_scan_in
set_input_delay  {*}$engine -min 0.0  $engine_scan_in
set_output_delay {*}$engine -max 10.0 $engine_scan_out
set_output_delay {*}$engine -min 0.0  $engine_scan_out
set_input_delay  {*}$fabric -max 10.0 [get_ports {scan_in[15]}]
set_input_delay  {*}$fabric -min 0.0  [get_ports {scan_in[15]}]
set_output_delay {*}$fabric -max 10.0 [get_ports {scan_out[15]}]
set_output_delay {*}$fabric -min 0.0  [get_ports {scan_out[15]}]

# Test controls
set_input_delay {*}$engine -max 10.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$engine -min 0.0  [get_ports {scan_en test_mode}]
set_input_delay {*}$fabric -max 10.0 -add_delay [get_ports scan_en]
set_input_delay {*}$fabric -min 0.0  -add_delay [get_ports scan_en]
