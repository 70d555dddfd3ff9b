# ============================================================================
# route_eco.tcl  -  timing repair on the routed, extracted design
# ============================================================================

set stage_input 5_2_route.odb
set ::clock_tree_built 1
source flow/load.tcl

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment met1 0.30
set_global_routing_layer_adjustment met2 0.25
set_global_routing_layer_adjustment met3-met5 0.10
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

if {![grt::have_routes]} {
  error "the database has no global route"
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# Extraction runs in a session of its own on the saved database, because it
# reorders the wires in memory and the detailed router then cannot read some
# of them back (DRT-1010). Both corners read the one extraction, and the
# repair margins below cover the difference to sign-off's own.
proc extract_routed {round} {
  global results reports
  set database $results/5_3_eco_$round.odb
  write_db $database
  exec env EXTRACT_ODB=$database EXTRACT_SPEF=$reports/5_3_eco_$round.spef \
    openroad -no_init -no_splash -threads [thread_count] -exit flow/extract_spef.tcl >@ stdout 2>@ stderr
  file delete $database

  # Repair estimates the nets that it changes by placement, because the
  # routed database's guides no longer match every net (RSZ-0074)
  estimate_parasitics -placement
  read_spef -corner slow $reports/5_3_eco_$round.spef
  read_spef -corner fast $reports/5_3_eco_$round.spef
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 2
}

# Instances by name with their master and location, to find what repair
# added or resized
proc placement_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [[$inst getMaster] getName]
  }
  return $state
}

# Each signal net's pins with their cell, master and place, to find the
# nets whose wires no longer meet their pins
proc net_state {} {
  set state [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    dict set state [$net getName] [lsort $pins]
  }
  return $state
}

# A routed design's pins can lose their access points, on nets that were not
# touched (DRT-1231). Those nets lose their wires and the route is run again.
proc route_changed {} {
  global route_arguments block
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_arguments}]
    set messages [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set count 0
    foreach {match name} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have} $messages] {
      set separator [string last / $name]
      set inst [$block findInst [string range $name 0 [expr {$separator - 1}]]]
      if {$inst eq "NULL"} {
        continue
      }
      set net [[$inst findITerm [string range $name [expr {$separator + 1}] end]] getNet]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr count
      }
    }
    if {$count == 0} {
      error "detailed route failed"
    }
    puts "$count nets whose pins lost their access routed again"
  }
  error "detailed route failed four times"
}

# ----------------------------------------------------------------------------
# Repair rounds
# ----------------------------------------------------------------------------

# The first round always runs, for the slew and capacitance that the routed
# wire adds. Later rounds run only while a margin is missed.

set setup_margin 0.05
set hold_margin  0.05
set route_arguments [list -output_drc $reports/5_3_eco_drc.rpt -verbose 1]

extract_routed 0
set changed_total 0
for {set round 1} {$round <= 3} {incr round} {
  set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold_slack  [sta::time_sta_ui [sta::worst_slack_cmd min]]
  if {$round > 1 && $setup_slack >= $setup_margin && $hold_slack >= $hold_margin} {
    break
  }
  puts [format "round %d: setup %.3f ns, hold %.3f ns" $round $setup_slack $hold_slack]

  set before [placement_state]
  set nets_before [net_state]
  global_route -start_incremental
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design -match_cell_footprint
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
  repair_timing -hold -hold_margin $hold_margin

  # Only new and resized cells move in legalization
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
      incr changed
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
    }
  }

  # Every net whose pins changed is routed again
  set rerouted 0
  dict for {name pins} [net_state] {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr rerouted
    }
  }
  puts "round $round: $changed cells added or resized, $rerouted nets routed again"
  if {$rerouted == 0} {
    global_route -end_incremental -allow_congestion
    break
  }
  incr changed_total $changed
  global_route -end_incremental -allow_congestion -congestion_iterations 10
  route_changed

  # As after the first route: repair again while antenna nets remain and
  # their count falls, at most three times
  set previous -1
  for {set pass 1} {$pass <= 3} {incr pass} {
    set violations [check_antennas]
    puts "round $round antenna pass $pass: $violations violations before repair"
    if {$violations == 0 || ($previous >= 0 && $violations >= $previous)} {
      break
    }
    set previous $violations
    repair_antennas -iterations 5 -ratio_margin 10 -allow_congestion
    route_changed
  }
  extract_routed $round
}
puts "$changed_total cells added or resized on the routed design"

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

utl::teeStringBegin
check_placement -verbose
set placement_messages [utl::teeStringEnd]
if {[regexp {ERROR|violation} $placement_messages]} {
  error "the placement is not legal"
}
check_antennas -report_file $reports/5_3_antennas.txt
global_connect
check_supplies
if {![design_is_routed]} {
  puts "the design has unrouted nets"
}
report_design_area
write_db $results/5_3_eco.odb
