# ============================================================================
# route_antennas.tcl  -  legalization after repair, incremental route and
#                        antenna repair
# ============================================================================

set stage_input 5_1_grt_repaired.odb
set ::clock_tree_built 1
source flow/load.tcl

# The same layers and reserve as the global route
set_global_routing_layer_adjustment met1 0.30
set_global_routing_layer_adjustment met2 0.25
set_global_routing_layer_adjustment met3-met5 0.10
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_propagated_clock [all_clocks]

if {![grt::have_routes]} {
  error "the database has no global route"
}

# Repair puts buffers on wires across an SRAM over the SRAM itself, or in
# the margin beyond it, up to 433 um from the nearest row. Those over an
# SRAM are moved to its nearest edge first, and the legalizer may move a cell
# 1,200 um across and 800 um up or down.
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  lassign [$inst getLocation] x y
  foreach box $macro_boxes {
    if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} {
      continue
    }
    set margin [expr {5 * $dbu}]
    set moves [list \
      [expr {$x - [$box xMin]}] [expr {[$box xMin] - $margin - [[$inst getMaster] getWidth]}] $y \
      [expr {[$box xMax] - $x}] [expr {[$box xMax] + $margin}] $y \
      [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $margin - [[$inst getMaster] getHeight]}] \
      [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $margin}]]
    set best ""
    foreach {distance new_x new_y} $moves {
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $new_x $new_y]
      }
    }
    $inst setLocation [lindex $best 1] [lindex $best 2]
    incr moved
    break
  }
}
puts "$moved cells moved off the SRAMs"

# Under overflow the incremental route drops the tree builder's rules from
# the trees' root nets one net at a time, with its rounds again after each,
# so those rules are taken off first. The trunk keeps its own.
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] ne "trunk_2w2s"} {
    $net setNonDefaultRule NULL
  }
}

# Detailed routing starts only from a route without overflow. The routes of
# this stage may end congested (the antenna repair's reroutes among them), and
# the stage then stops on the router's warning that a route ended with
# congestion (GRT-0115), before it writes the database. The detailed-route
# stage's own incremental route judges the grid only when one of its nets
# changes, so this is the guard (route-guard-broken shows it stop).
proc stop_on_congestion {messages step} {
  set congested [regexp -all {GRT-0115} $messages]
  puts "$step: $congested routes ended with congestion"
  if {$congested > 0} {
    error "the global route has overflow after $step; detailed routing does not start from it"
  }
}

utl::teeStringBegin
global_route -start_incremental
detailed_placement -max_displacement {1200 800}
global_route -end_incremental -allow_congestion -congestion_iterations 10 \
  -congestion_report_file $reports/5_1_congestion_repair.rpt
stop_on_congestion [utl::teeStringEnd] "the incremental route"

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The repair reroutes the nets that it changes, and stops on any overflow
# left by the global route unless it is allowed (GRT-0232, run R09). At a
# margin of 30% the detailed router's longer met3 runs broke the rule again
# on 346 nets in R13, so the margin is 50%.
utl::teeStringBegin
repair_antennas -iterations 5 -ratio_margin 50 -allow_congestion
stop_on_congestion [utl::teeStringEnd] "antenna repair"

utl::teeStringBegin
check_placement -verbose
set placement_messages [utl::teeStringEnd]
if {[regexp {ERROR|violation} $placement_messages]} {
  error "the placement is not legal"
}
check_antennas -report_file $reports/5_1_antennas.txt

global_connect
check_supplies

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 1
report_design_area

write_guides $results/route.guide
write_db $results/5_1_grt.odb
