# ============================================================================
# eco_close.tcl  -  split of antenna nets with diodes after an ECO's route
# ============================================================================

# repair_antennas passes over a net that already carries diodes (GRT-0243).
# An ECO's router session can leave such nets over the ratio: ECO 1 on
# R21's base ended with two nets on met5 in the combiner, each a placement
# buffer driving a mux input some 400 um away with diodes beside the mux.
# Each such net is split by a buffer halfway along it. The loads and the
# diodes, which lie beside the loads, go to the buffer's output, so that the
# loads see half the wire with all the diodes; the driver's half is a new
# net without diodes, which the next router session's antenna passes repair
# if needed. No base cell is removed, moved or renamed, so that the frozen
# placement holds; the buffers count among the ECO's added cells.
#
# The edit is made with the database's own calls, since the names of nets
# and pins with escaped brackets do not pass through the timer's patterns.
# The session writes CLOSE_OUT only if it splits a net, and the number of
# splits to CLOSE_RESULT.

set stage_input [file tail $::env(CLOSE_IN)]
set ::clock_tree_built 1
source flow/load.tcl
source [file join [file dirname [file normalize [info script]]] guides_kept.tcl]
source [file join [file dirname [file normalize [info script]]] eco_wires.tcl]
source [file join [file dirname [file normalize [info script]]] guides_direct.tcl]

set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set eco_name $::env(ECO_NAME)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment met1 0.30
set_global_routing_layer_adjustment met2 0.25
set_global_routing_layer_adjustment met3-met5 0.10
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Checked before the guides are refreshed, which hides nets with diodes
# from check_antennas in the same session (route_close_fix.tcl)
set report $::env(FLOW_DIR)/reports/6_eco_close_antennas.txt
check_antennas -report_file $report
set names {}
set input [open $report]
foreach line [split [read $input] "\n"] {
  if {[regexp {^Net: (\S+)} $line -> name]} {
    lappend names $name
  }
}
close $input

set splits {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "antenna report names net $name, which the design lacks"
  }
  set driver ""
  set loads {}
  set sinks {}
  set diodes 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      continue
    }
    lappend loads $iterm
    if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
      incr diodes
    } else {
      lappend sinks $iterm
    }
  }
  if {$diodes == 0} {
    puts "antenna: $name has no diode; the router's passes repair it"
    continue
  }
  if {$driver eq "" || [[[$driver getInst] getMaster] isBlock] || [llength $sinks] == 0 ||
      [llength [$net getBTerms]] > 0} {
    puts "antenna: $name has $diodes diodes and no cell driver to split from; left as it is"
    continue
  }
  lassign [centre [$driver getInst]] dx dy
  set lx 0.0
  set ly 0.0
  foreach iterm $sinks {
    lassign [centre [$iterm getInst]] x y
    set lx [expr {$lx + $x}]
    set ly [expr {$ly + $y}]
  }
  set lx [expr {$lx / [llength $sinks]}]
  set ly [expr {$ly / [llength $sinks]}]
  set x [expr {round(($dx + $lx) / 2.0)}]
  set y [expr {round(($dy + $ly) / 2.0)}]
  puts [format "antenna: %s, driven by %s over %.0f um, with %d diodes, split at (%.1f, %.1f)" \
          $name [[$driver getInst] getName] [expr {(abs($lx - $dx) + abs($ly - $dy)) / $dbu}] $diodes \
          [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  lappend splits [list $net $loads $x $y]
}

set output [open $::env(CLOSE_RESULT) w]
puts $output [llength $splits]
close $output
if {[llength $splits] == 0} {
  puts "antenna: no net to split"
  exit
}

refresh_guides_kept
global_route -start_incremental

set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] 1
}

# The buffer is the driver's own master where the driver is a buffer, since
# it takes over the driver's loads and half its wire: in R22's ECO 1 a
# buf_4 in place of a buf_16 (load_slew9632, 703 um) left 28 pins of the
# SSS unit's test enable at 1.642 ns against 1.5 ns in sign-off
set default_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
set count 0
set changed_nets {}
foreach split $splits {
  lassign $split net loads x y
  incr count
  set master $default_master
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] &&
        [regexp {^sky130_fd_sc_hd__(buf|clkbuf)_[0-9]+$} [[[$iterm getInst] getMaster] getName]]} {
      set master [[$iterm getInst] getMaster]
    }
  }
  set buffer [odb::dbInst_create $block $master "${eco_name}_split_$count"]
  set half   [odb::dbNet_create $block "${eco_name}_split_net_$count"]
  $half setSigType SIGNAL
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $half
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $half
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend changed_nets $net $half
}
global_connect

# Only the new buffers move in legalization, and they keep a site from
# their neighbours
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    dpl::set_padding_inst $inst 1 1
  }
}
detailed_placement -max_displacement {300 100}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

foreach net $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion -congestion_iterations 10
# Nets that the incremental global route sent the long way round get
# their pins' box as guides (guides_direct.tcl)
set names {}
foreach net $changed_nets {
  lappend names [$net getName]
}
direct_guides $names
puts "antenna: $count nets split by a buffer"
write_db $::env(CLOSE_OUT)
