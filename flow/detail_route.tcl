# ============================================================================
# detail_route.tcl  -  detailed route and antenna repair
# ============================================================================

set stage_input 5_1_grt.odb
set ::clock_tree_built 1
source flow/load.tcl

if {![grt::have_routes]} {
  error "the database has no global route"
}

set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Both routers take their layers from set_routing_layers (the detailed
# router's own layer options stop it with DRT-0509)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment met1 0.30
set_global_routing_layer_adjustment met2 0.25
set_global_routing_layer_adjustment met3-met5 0.10

# ----------------------------------------------------------------------------
# Scan link hold
# ----------------------------------------------------------------------------

# Repair leaves hold misses on scan data pins, where a buffer at the driver
# would slow the functional path too. Each such pin gets a delay cell of its
# own in front of it.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
estimate_parasitics -global_routing
global_route -start_incremental

set delay_master [[ord::get_db] findMaster sky130_fd_sc_hd__dlygate4sd3_1]
set inserted 0
for {set round 1} {$round <= 3} {incr round} {
  set pins {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.05] {
    set pin [$path_end pin]
    if {[string match */SCD [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  puts "round $round: [llength $pins] scan data pins within 0.05 ns of a hold miss"
  if {[llength $pins] == 0} {
    break
  }
  foreach pin $pins {
    set iterm  [sta::sta_to_db_pin $pin]
    set source [$iterm getNet]
    set name   scan_hold_[incr inserted]
    set delay  [odb::dbInst_create $block $delay_master $name]
    set net    [odb::dbNet_create $block ${name}_net]
    $iterm disconnect
    $iterm connect $net
    [$delay findITerm A] connect $source
    [$delay findITerm X] connect $net
    set location [[$iterm getInst] getLocation]
    $delay setLocation [lindex $location 0] [lindex $location 1]
    $delay setPlacementStatus PLACED
  }
  detailed_placement -max_displacement {1200 800}
  estimate_parasitics -global_routing
}
puts "$inserted delay cells on scan links"

# Without -allow_congestion this route stops the stage on overflow
# (GRT-0232), but it judges the grid only when the delay cells above changed
# some net. The antenna stage stops on any congested route before it writes
# the database that this stage reads.
global_route -end_incremental -congestion_iterations 10
global_connect
check_supplies
report_worst_slack -min -digits 3

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# The router runs to its own end. A run that stops converging is stopped by
# hand and its cause found at global route.
set route_arguments [list \
  -output_drc           $reports/5_2_route_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1]

detailed_route {*}$route_arguments

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The diodes need another pass of the router, whose new wires can break the
# ratio on other nets (R15: 208 nets after the first route, 50 after one
# repair). Repair runs again while nets remain and their count falls, at
# most three times. Repair is allowed to reroute through the global route's
# leftover overflow, as in the stage before.
set previous -1
for {set round 1} {$round <= 3} {incr round} {
  set violations [check_antennas]
  puts "antenna round $round: $violations violations before repair"
  if {$violations == 0 || ($previous >= 0 && $violations >= $previous)} {
    break
  }
  set previous $violations
  repair_antennas -iterations 5 -ratio_margin 10 -allow_congestion
  detailed_route {*}$route_arguments
}
check_antennas -report_file $reports/5_2_antennas.txt

# A route that is not clean is kept, so that sign-off shows what remains
if {![design_is_routed]} {
  puts "the design has unrouted nets"
}

report_design_area

write_db $results/5_2_route.odb
