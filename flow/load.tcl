# ============================================================================
# load.tcl  -  views, database and constraints of a stage
# ============================================================================

set_thread_count $::env(NUM_CORES)

set platform $::env(PLATFORM_DIR)
set results  $::env(FLOW_DIR)/results
set reports  $::env(FLOW_DIR)/reports
file mkdir $results $reports

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}

if {[file extension $stage_input] eq ".odb"} {
  read_db $results/$stage_input
} else {
  read_lef $platform/lef/sky130_fd_sc_hd.tlef
  read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_verilog $results/$stage_input
  link_design $::env(DESIGN_NAME)
}

# A constraint that matches nothing stops the stage
utl::teeStringBegin
foreach sdc $::env(FLOW_SDC) {
  read_sdc $sdc
}
set sdc_messages [utl::teeStringEnd]
if {[regexp {WARNING STA-[0-9]+} $sdc_messages]} {
  error "the constraints name objects that the design lacks"
}

source $platform/setRC.tcl

# Every supply pin of every instance on its net
proc check_supplies {} {
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        error "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
      }
    }
  }
}

# Probe cells and the low-power family stay out of repair, as out of synthesis
set_dont_use {sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*}
