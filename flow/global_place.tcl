# ============================================================================
# global_place.tcl  -  routability- and timing-driven global placement
# ============================================================================

set stage_input 2_4_grid.odb
source flow/load.tcl

source $platform/fastroute.tcl

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# Each timing-driven step repairs the whole netlist, which takes about 25
# minutes at this size, and keeps the buffers that it adds
global_placement -routability_driven -timing_driven -density $::env(PLACE_DENSITY)

# Repair buffers join the supply nets
global_connect
check_supplies

# ----------------------------------------------------------------------------
# Estimate
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 1

write_db $results/3_3_place_gp.odb
