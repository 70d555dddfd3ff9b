# ============================================================================
# route_eco_repair.tcl  -  one timing repair round on the routed design
# ============================================================================

set stage_input $::env(REPAIR_IN)
set ::clock_tree_built 1
source flow/load.tcl
source flow/guides_kept.tcl

set block [ord::get_db_block]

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

refresh_guides_kept

# Repair estimates the nets that it changes by placement, because the
# routed database's guides no longer match every net (RSZ-0074)
estimate_parasitics -placement
read_spef -corner slow $::env(REPAIR_SLOW_SPEF)
read_spef -corner fast $::env(REPAIR_FAST_SPEF)
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 2

# Sign-off extracts with rules of its own: with one nominal extraction R20a
# read +0.072 ns here and -0.091 ns in sign-off, so setup is repaired to
# 0.1 ns, and slew and capacitance to 20% under their limits (R20a: 369 pins
# over the slew limit at ss in sign-off; R20c's repair found 70 nets over
# in round 1 and 12 still over in round 2)
set setup_margin 0.1
set hold_margin  0.05
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack  [sta::time_sta_ui [sta::worst_slack_cmd min]]

# The loop stage of each combiner engine keeps 1.5 ns of slack for the
# rounding that ECO 1 adds to it (check-eco). R20a's repair, which knew no
# such target, left engine 0 at 1.331 ns in sign-off's extraction, and
# R20c's round 1 at 1.308 ns in the stage's own. Repair therefore sees
# these endpoints under a maximum delay of the period less 1.6 ns, which
# reads as the clock check with 1.6 ns taken off its slack (a probe on
# R20c's round-1 database: 1.308 ns becomes -0.242 ns with 1.55 ns taken
# off). The constraint lives in this session only; sign-off and the
# hand-off views keep the project's constraints.
set loop_pins   [get_pins {u_comb/g_engine[*].write_*/D}]
set loop_target 1.6
if {[llength $loop_pins] == 0} {
  error "no loop stage endpoints found"
}
set loop_slack 1e9
foreach pin $loop_pins {
  set loop_slack [expr {min($loop_slack, [get_property $pin slack_max])}]
}
puts [format "round %s: setup %.3f ns, hold %.3f ns, loop stage %.3f ns" $::env(REPAIR_ROUND) \
        $setup_slack $hold_slack $loop_slack]

proc result {changed rerouted} {
  set output [open $::env(REPAIR_RESULT) w]
  puts $output [list $::setup_slack $::hold_slack $changed $rerouted $::loop_slack]
  close $output
}

# Later rounds run only while a margin is missed, and at most three
if {$::env(REPAIR_ROUND) > 3 ||
    ($::env(REPAIR_ROUND) > 1 && $setup_slack >= $setup_margin && $hold_slack >= $hold_margin &&
     $loop_slack >= $loop_target)} {
  result 0 0
  exit
}

# Instances with their master, and each signal net's pins with their cell,
# master and place
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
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
set nets_before [net_state]

# Repair
set period [get_property [get_clocks clk] period]
set_max_delay [expr {$period - $loop_target}] -to $loop_pins
global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -match_cell_footprint -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin

# Only new and resized cells move in legalization, and they keep a site
# from their neighbours, whose pins would otherwise lose their access
set changed 0
set changed_insts {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    incr changed
    lappend changed_insts $inst
    dpl::set_padding_inst $inst 1 1
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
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

# A cell beside a changed one gets new access points, which its old wires
# may not reach, and the router then stops on DRT-1231 when it takes one of
# those nets up (R20: reset pins of the sorter's flops). The signal nets of
# every unchanged cell within two sites of a changed one are routed again.
# Clock nets keep their wires.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set bucket     [expr {20 * $site_width}]
set rows       [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend rows "[$box yMin] [expr {[$box xMin] / $bucket}]" $inst
}
set released 0
foreach inst $changed_insts {
  set box [$inst getBBox]
  set column [expr {[$box xMin] / $bucket}]
  foreach offset {-1 0 1} {
    set key "[$box yMin] [expr {$column + $offset}]"
    if {![dict exists $rows $key]} {
      continue
    }
    foreach other [dict get $rows $key] {
      set other_box [$other getBBox]
      if {[$other_box xMax] + 2 * $site_width < [$box xMin] || [$other_box xMin] > [$box xMax] + 2 * $site_width} {
        continue
      }
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr released
        }
      }
    }
  }
}
puts "round $::env(REPAIR_ROUND): $released nets of neighbouring cells routed again"
puts "round $::env(REPAIR_ROUND): $changed cells added or resized, $rerouted nets routed again"

# The nets keep the global router's guides, detours round the sorter's spot
# included (RV-30). Guides over the pins' box for the detoured nets
# (guides_direct.tcl) slowed this stage's router too much: R25's first call
# with 51 such nets stood at 3,299 markers after ten rounds, and a probe
# with the 22 nets of the closer bounds at 1,259 after seven, where R24's
# call without them had 435. The closing stage gives the box to the few
# nets still over the slew limit then.
global_route -end_incremental -allow_congestion -congestion_iterations 10
write_db $::env(REPAIR_OUT)
result $changed $rerouted
