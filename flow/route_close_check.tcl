# ============================================================================
# route_close_check.tcl  -  checks of the closing stage's result
# ============================================================================

# Placement, antennas, supplies and routing of the last database, and its
# timing and slew with the stage's own extraction, for the run record.
# Sign-off judges the same database again with its own.

set stage_input [file tail $::env(CHECK_IN)]
set ::clock_tree_built 1
source flow/load.tcl

utl::teeStringBegin
check_placement -verbose
set placement_messages [utl::teeStringEnd]
if {[regexp {ERROR|violation} $placement_messages]} {
  error "the placement is not legal"
}

check_antennas -report_file $::env(FLOW_DIR)/reports/5_4_antennas.txt
global_connect
check_supplies
if {![design_is_routed]} {
  puts "the design has unrouted nets"
}

set_propagated_clock [all_clocks]
read_spef -corner slow $::env(CHECK_SLOW_SPEF)
read_spef -corner fast $::env(CHECK_FAST_SPEF)
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 2
report_check_types -max_slew -max_capacitance -violators
report_design_area
write_db $::env(CHECK_OUT)
