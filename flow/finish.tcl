# ============================================================================
# finish.tcl  -  fill cells and the final database
# ============================================================================

set stage_input 5_4_close.odb
set ::clock_tree_built 1
source flow/load.tcl

set final $::env(FLOW_DIR)/final
file mkdir $final

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

utl::teeStringBegin
check_placement -verbose
set placement_messages [utl::teeStringEnd]
if {[regexp {ERROR|violation} $placement_messages]} {
  error "the placement is not legal"
}

global_connect
check_supplies
check_power_grid -net VDD -dont_require_terminals
check_power_grid -net VSS -dont_require_terminals

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

write_db $final/6_final.odb
write_def $final/6_final.def
# Fill, decap and tap cells have no function
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {__(fill|decap|tapvpwrvgnd)_} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog $final/6_final.v -remove_cells $physical_only
