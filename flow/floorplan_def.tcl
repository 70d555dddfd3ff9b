# ============================================================================
# floorplan_def.tcl  -  DEF of the floorplan for its picture
# ============================================================================

read_db $::env(FLOW_DIR)/results/2_4_grid.odb
write_def $::env(FLOW_DIR)/results/2_4_grid.def
