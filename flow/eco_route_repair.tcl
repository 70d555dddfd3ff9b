# ============================================================================
# eco_route_repair.tcl  -  repair of an ECO's nets on its own extraction
# ============================================================================

# The ECO stage repairs before routing, on placement estimates, which take a
# net's length from its pins. In R23 ECO 2's routed nets ran up to 13 times
# their pins' span, and sign-off found 63 pins over the slew limit, 8 over
# capacitance and a setup miss of 1.109 ns on the STATUS read path (RV-23).
# This session reads the routed ECO database with its own extraction at
# both corners (REPAIR_SLOW_SPEF, REPAIR_FAST_SPEF), measures the ECO's nets
# (eco_wires.tcl), and repairs slew, capacitance, setup and hold with the
# same freedom as the stage's first repair: cells on nets that the ECO
# created may be resized and buffered, and base cells stay as they are.
# A base net that the ECO gave new pins (a reset or enable net with a new
# register on it) and that now breaks a slew or capacitance limit is freed
# for repair_design as well, with its driver and loads, since its wire is
# the ECO's doing (R23: the reset buffer place6545 from 162.7 fF in the
# base to 609.7 fF).
#
# It writes REPAIR_OUT with the changed nets' wires removed and their
# guides refreshed, for the router session, and REPAIR_RESULT with the
# worst setup and hold slack before repair, the cells changed and the nets
# to route again. With nothing to repair it writes no database.

set stage_input [file tail $::env(REPAIR_IN)]
set ::clock_tree_built 1
source flow/load.tcl
set eco_scripts [file dirname [file normalize [info script]]]
source [file join $eco_scripts guides_kept.tcl]
source [file join $eco_scripts eco_wires.tcl]
source [file join $eco_scripts guides_direct.tcl]
source $::env(ECO_START)

set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set eco_name $::env(ECO_NAME)
set round    $::env(REPAIR_ROUND)
set reports  $::env(FLOW_DIR)/reports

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

# Guides of the nets with a diode, before any parasitics are estimated or
# read (guides_kept.tcl: an incremental round opened after that stops on
# EST-0104)
refresh_guides_kept

# The ECO's nets, as the stage listed them
set eco_nets [dict create]
set input [open $::env(ECO_NETS)]
foreach name [split [string trim [read $input]] "\n"] {
  dict set eco_nets $name 1
}
close $input
report_eco_wires [dict keys $eco_nets] $reports/6_eco_wires_routed_$round.txt "ECO nets routed, round $round"

# ----------------------------------------------------------------------------
# Timing on the ECO's own extraction
# ----------------------------------------------------------------------------

# Nets that repair changes are estimated by placement; the rest read the
# extraction of this database, which names every net
estimate_parasitics -placement
read_spef -corner slow $::env(REPAIR_SLOW_SPEF)
read_spef -corner fast $::env(REPAIR_FAST_SPEF)
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack  [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "ECO repair round %s: setup %.3f ns, hold %.3f ns on the stage's extraction" $round $setup_slack $hold_slack]

# Pins over a slew or capacitance limit, at either corner
proc limit_misses {file} {
  sta::redirect_file_begin $file
  report_check_types -max_slew -max_capacitance -violators
  sta::redirect_file_end
  set pins {}
  set input [open $file]
  foreach line [split [read $input] "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> pin]} {
      lappend pins $pin
    } elseif {[string match *VIOLATED* $line]} {
      error "limit report line not understood: $line"
    }
  }
  close $input
  return [lsort -unique $pins]
}
set misses [limit_misses $reports/6_eco_limits_$round.txt]
puts "ECO repair round $round: [llength $misses] pins over a slew or capacitance limit"

set hold_margin  0.05
set setup_margin 0.05
if {[llength $misses] == 0 && $setup_slack >= $setup_margin && $hold_slack >= $hold_margin} {
  set output [open $::env(REPAIR_RESULT) w]
  puts $output [list $setup_slack $hold_slack 0 0]
  close $output
  puts "ECO repair round $round: nothing to repair"
  exit
}

# ----------------------------------------------------------------------------
# Freedom of repair
# ----------------------------------------------------------------------------

# Cells on nets that the ECO created are free, as in the stage's first
# repair; base cells and base nets are held
set free [dict create]
foreach net [$block getNets] {
  if {![dict exists $start_nets [$net getName]]} {
    foreach iterm [$net getITerms] {
      dict set free [[$iterm getInst] getName] 1
    }
  }
}

# Base nets with new pins that break a limit are freed, with their cells
# The report names pins as the timer does, with plain brackets, and the
# database escapes the brackets of instance names
proc miss_net {pin_name} {
  set separator [string last / $pin_name]
  if {$separator < 0} {
    set bterm [$::block findBTerm $pin_name]
    if {$bterm eq "NULL"} {
      error "the limit report names port $pin_name, which the database lacks"
    }
    return [$bterm getNet]
  }
  set inst_name [string range $pin_name 0 [expr {$separator - 1}]]
  set inst [$::block findInst [string map {[ \\[ ] \\]} $inst_name]]
  if {$inst eq "NULL"} {
    set inst [$::block findInst $inst_name]
  }
  if {$inst eq "NULL"} {
    error "the limit report names pin $pin_name, whose instance the database lacks"
  }
  set iterm [$inst findITerm [string range $pin_name [expr {$separator + 1}] end]]
  if {$iterm eq "NULL"} {
    error "the limit report names pin $pin_name, which the database lacks"
  }
  return [$iterm getNet]
}
set freed_nets [dict create]
foreach pin_name $misses {
  set net [miss_net $pin_name]
  if {$net eq "NULL"} {
    continue
  }
  set name [$net getName]
  if {[dict exists $start_nets $name] && [dict exists $eco_nets $name] && [$net getSigType] eq "SIGNAL"} {
    dict set freed_nets $name 1
    foreach iterm [$net getITerms] {
      dict set free [[$iterm getInst] getName] 1
    }
  }
}
puts "ECO repair round $round: [dict size $freed_nets] base nets with new pins freed: [join [dict keys $freed_nets] { }]"

set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_state $name] && ![dict exists $free $name] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $start_nets $name] && ![dict exists $freed_nets $name] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

proc placement_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $state
}
proc net_state {} {
  set state [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
    dict set state [$net getName] [lsort $pins]
  }
  return $state
}
set before      [placement_state]
set nets_before [net_state]

# The loop stage target of the stage's first repair
set loop_pins [get_pins {u_comb/g_engine[*].write_*/D}]
if {[llength $loop_pins] == 0} {
  error "no loop stage endpoints found"
}
set_max_delay [expr {[get_property [get_clocks clk] period] - 1.6}] -to $loop_pins

# The base's cells other than the freed ones are held, and no buffer is
# removed: on R24's base, ECO 1's first round crashed in the unbuffering move
# (SIGSEGV in Resizer::stitchTrees, from UnbufferMove) on its one endpoint
# under the loop stage target
global_route -start_incremental
repair_design -match_cell_footprint -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin
unset_path_exceptions -setup -to $loop_pins

# New cells of drive 0 take drive 1, as in the stage's first repair
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] ||
      ![regexp {^(sky130_fd_sc_hd__.*)_0$} [[$inst getMaster] getName] -> family]} {
    continue
  }
  set larger [[ord::get_db] findMaster ${family}_1]
  if {$larger ne "NULL"} {
    $inst swapMaster $larger
  }
}
foreach object $held {
  $object setDoNotTouch 0
}

# Only new and resized cells move, and they keep a site from their
# neighbours
set changed 0
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    incr changed
    dpl::set_padding_inst $inst 1 1
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if {$changed > 0} {
  detailed_placement -max_displacement {300 100}
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Every net whose pins changed, or whose cells moved, is routed again
set moved_insts [dict create]
dict for {name state} [placement_state] {
  if {[dict exists $before $name] && [lrange [dict get $before $name] 1 2] ne [lrange $state 1 2]} {
    dict set moved_insts $name 1
  }
}
set rerouted 0
set rerouted_names {}
dict for {name pins} [net_state] {
  set reroute [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins}]
  if {!$reroute} {
    foreach pin $pins {
      if {[dict exists $moved_insts [lindex $pin 0]]} {
        set reroute 1
        break
      }
    }
  }
  if {$reroute} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted_names $name
    incr rerouted
  }
}
global_route -end_incremental -allow_congestion -congestion_iterations 10
# Nets that the incremental global route sent the long way round get
# their pins' box as guides (guides_direct.tcl)
direct_guides $rerouted_names
puts "ECO repair round $round: $changed cells added or resized, $rerouted nets routed again"

# The nets routed again join the stage's list, for its antenna passes and
# its next measurement
set output [open $::env(ECO_NETS) a]
foreach name $rerouted_names {
  if {![dict exists $eco_nets $name]} {
    puts $output $name
  }
}
close $output

write_db $::env(REPAIR_OUT)
set output [open $::env(REPAIR_RESULT) w]
puts $output [list $setup_slack $hold_slack $changed $rerouted]
close $output
