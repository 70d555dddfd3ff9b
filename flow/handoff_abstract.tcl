# ============================================================================
# handoff_abstract.tcl  -  LEF abstract and netlist of a revision
# ============================================================================

read_db $::env(HANDOFF_ODB)

set block [ord::get_db_block]
if {[$block getName] ne $::env(DESIGN_NAME)} {
  error "the database holds [$block getName], not $::env(DESIGN_NAME)"
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# Each layer that the block uses is blocked over the whole outline, and the
# top joins the block only at its pins and at the strap ends on its edges
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# Fill, decap and tap cells have no function. Antenna diodes stay, so that
# the netlist matches the layout for LVS at the top.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {__(fill|decap|tapvpwrvgnd)_} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $::env(HANDOFF_NETLIST)
