# ============================================================================
# route_eco_check.tcl  -  checks of the repaired, routed design
# ============================================================================

set stage_input [file tail $::env(CHECK_IN)]
source flow/load.tcl

utl::teeStringBegin
check_placement -verbose
set placement_messages [utl::teeStringEnd]
if {[regexp {ERROR|violation} $placement_messages]} {
  error "the placement is not legal"
}

check_antennas -report_file $::env(FLOW_DIR)/reports/5_3_antennas.txt
global_connect
check_supplies
if {![design_is_routed]} {
  puts "the design has unrouted nets"
}
report_design_area
write_db $::env(CHECK_OUT)
