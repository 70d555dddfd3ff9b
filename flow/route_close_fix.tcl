# ============================================================================
# route_close_fix.tcl  -  edits of one round of the closing stage
# ============================================================================

# The route repair stage leaves two kinds of miss that its repair commands
# pass over (R21):
# - nets over the antenna ratio that already carry diodes, which
#   repair_antennas does not touch (GRT-0243): in R21 two placement buffers
#   in the combiner each drove a mux input about 400 um away on met5;
# - pins over their slew limit on nets whose driver has no arrival, which
#   repair_design passes over: in R21 an a41oi_1 in the SSS unit drove
#   35 fF at 1.817 ns against 1.492 ns.
# This session splits each net of the first kind with a buffer halfway
# along it, in place of its diodes, and sizes the drivers of the second
# kind up within their family. Nets over the ratio without a diode are left
# to the router session's antenna passes. Every net whose pins changed loses
# its wires, and the result goes to the router session.

set stage_input [file tail $::env(CLOSE_IN)]
set ::clock_tree_built 1
source flow/load.tcl
source flow/guides_kept.tcl
source flow/eco_wires.tcl
source flow/guides_direct.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set round $::env(CLOSE_ROUND)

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

proc is_diode {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# ----------------------------------------------------------------------------
# Antenna nets
# ----------------------------------------------------------------------------

# Checked before the guides are refreshed: in the session that refreshes
# them, check_antennas no longer counts the nets whose diode pins were
# connected again (a probe on R21's database: 4 nets before, 2 after, where
# sign-off reads 4)
set antenna_report $reports/5_4_close_antennas_$round.txt
check_antennas -report_file $antenna_report
set antenna_names {}
set input [open $antenna_report]
foreach line [split [read $input] "\n"] {
  if {[regexp {^Net: (\S+)} $line -> name]} {
    lappend antenna_names $name
  }
}
close $input

set splits {}
set left_to_router 0
foreach name $antenna_names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "antenna report names net $name, which the design lacks"
  }
  set driver ""
  set loads {}
  set diodes {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[is_diode $inst]} {
      lappend diodes $inst
    } elseif {[$iterm isOutputSignal]} {
      set driver $inst
    } else {
      lappend loads $iterm
    }
  }
  if {[llength $diodes] == 0} {
    puts "antenna: $name has no diode and is left to the router's passes"
    incr left_to_router
    continue
  }
  if {$driver eq "" || [[$driver getMaster] isBlock] || [llength $loads] == 0} {
    puts "antenna: $name has [llength $diodes] diodes and no cell driver to split from; left as it is"
    continue
  }
  # A net into a macro pin is split beside that pin, so that the buffer
  # drives a short stub into it: R24 split u_fftmem/net7806 halfway, 300 um
  # from u_fftmem/u_sram/addr0[2], which then read 1.19 ns against 0.5 ns.
  # Any other net is split halfway between the driver and the middle of
  # its loads.
  set macro_pin ""
  foreach iterm $loads {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set macro_pin $iterm
      break
    }
  }
  if {$macro_pin ne ""} {
    set box [$macro_pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set pins {}
    foreach iterm $loads {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    puts [format "antenna: %s, driven by %s, with %d diodes, split beside macro pin %s at (%.1f, %.1f)" \
            $name [$driver getName] [llength $diodes] "[[$macro_pin getInst] getName]/[[$macro_pin getMTerm] getName]" $x $y]
    lappend splits [list $name $pins $diodes $x $y]
    continue
  }
  lassign [centre $driver] dx dy
  set lx 0.0
  set ly 0.0
  set pins {}
  foreach iterm $loads {
    lassign [centre [$iterm getInst]] x y
    set lx [expr {$lx + $x}]
    set ly [expr {$ly + $y}]
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  set lx [expr {$lx / [llength $loads]}]
  set ly [expr {$ly / [llength $loads]}]
  set x [expr {($dx + $lx) / 2.0 / $dbu}]
  set y [expr {($dy + $ly) / 2.0 / $dbu}]
  puts [format "antenna: %s, driven by %s over %.0f um, with %d diodes, split at (%.1f, %.1f)" \
          $name [$driver getName] [expr {(abs($lx - $dx) + abs($ly - $dy)) / $dbu}] [llength $diodes] $x $y]
  lappend splits [list $name $pins $diodes $x $y]
}

# ----------------------------------------------------------------------------
# State before the edits
# ----------------------------------------------------------------------------

refresh_guides_kept
global_route -start_incremental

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

# ----------------------------------------------------------------------------
# Splits
# ----------------------------------------------------------------------------

# The diodes go first: cells removed after the parasitics are estimated
# stop insert_buffer on EST-0104. Each half of a split net is then a new
# net without diodes, which the router's antenna passes repair if needed.
set removed_diodes 0
set gaps {}
foreach split $splits {
  foreach diode [lindex $split 2] {
    if {[regexp {^ANTENNA_([0-9]+)$} [$diode getName] -> index]} {
      lappend gaps $index
    }
    odb::dbInst_destroy $diode
    incr removed_diodes
  }
}

# repair_antennas names its diodes ANTENNA_1, ANTENNA_2 and so on from the
# first free number, and crashes (signal 11 in setDiodeLoc) when a later
# number is taken, as the first closing run did once the removed diodes
# had left gaps. The diodes with the highest numbers take the gaps' names.
set taken {}
foreach inst [$block getInsts] {
  if {[regexp {^ANTENNA_([0-9]+)$} [$inst getName] -> index]} {
    lappend taken $index
  }
}
set taken [lsort -integer -decreasing $taken]
set renamed 0
foreach gap [lsort -integer $gaps] {
  if {[llength $taken] == 0 || [lindex $taken 0] < $gap} {
    break
  }
  set top [lindex $taken 0]
  set taken [lrange $taken 1 end]
  [$block findInst ANTENNA_$top] rename ANTENNA_$gap
  incr renamed
}
puts "antenna: $renamed diodes renamed into the numbers of removed ones"
estimate_parasitics -placement
foreach split $splits {
  lassign $split name pins diodes x y
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [get_nets $name] -load_pins [get_pins $pins] \
    -location [list $x $y] -buffer_name close_split
}
puts "antenna: [llength $splits] nets split, $removed_diodes diodes removed, $left_to_router nets left to the router"

# ----------------------------------------------------------------------------
# Slew
# ----------------------------------------------------------------------------

# The last extraction of the routed wires; the split nets keep their old
# parasitics until the next extraction
suppress_message STA 1651
read_spef -corner slow $::env(CLOSE_SLOW_SPEF)
read_spef -corner fast $::env(CLOSE_FAST_SPEF)
unsuppress_message STA 1651
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Pins over 90% of the design's slew limit, in this session only, and the
# SRAM address and mask pins over the run-time views' 0.5 ns
set slew_limit [expr {0.9 * 1.5}]
set_max_transition $slew_limit [current_design]

# The pins over the limit, each as a list of the pin, its limit and slew
proc slew_violators {} {
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set text [utl::teeStringEnd]
  set found {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)} $line -> pin limit slew slack]} {
      continue
    }
    # The report prints a name without escapes: a macro's bus bit matches
    # as it stands, and a register's name with brackets once they are
    # escaped
    set sink [get_pins -quiet $pin]
    if {[llength $sink] != 1} {
      set sink [get_pins -quiet [string map {[ \\[ ] \\]} $pin]]
    }
    if {[llength $sink] != 1} {
      error "slew report names pin $pin, which the design lacks"
    }
    lappend found [list $sink $pin $slew]
  }
  return $found
}
proc slew_pins {} {
  set pins {}
  foreach violator [slew_violators] {
    lappend pins [lindex $violator 0]
  }
  return $pins
}
proc slew_drivers {} {
  set drivers [dict create]
  foreach violator [slew_violators] {
    lassign $violator sink pin slew
    set driver_pins [get_pins -of_objects [get_nets -of_objects $sink] -filter "direction == output"]
    foreach driver_pin $driver_pins {
      set cell [get_cells -of_objects $driver_pin]
      set inst [sta::sta_to_db_inst $cell]
      if {![[$inst getMaster] isBlock]} {
        dict set drivers [$inst getName] [list $pin $slew $cell]
      }
    }
  }
  return $drivers
}

# The next drive of the same family: sky130_fd_sc_hd__a41oi_1 to _2, _4
proc larger_cell {master} {
  if {![regexp {^(.*)_([0-9]+)$} $master -> family drive]} {
    return ""
  }
  set best ""
  set best_drive 1000
  foreach cell [get_lib_cells -quiet ${family}_*] {
    set name [get_name $cell]
    if {[regexp {^.*_([0-9]+)$} $name -> size] && $size > $drive && $size < $best_drive} {
      set best $name
      set best_drive $size
    }
  }
  return $best
}

set resized 0
for {set pass 1} {$pass <= 3} {incr pass} {
  set drivers [slew_drivers]
  puts "slew pass $pass: [dict size $drivers] drivers of pins over [format %.2f $slew_limit] ns"
  if {[dict size $drivers] == 0} {
    break
  }
  set changed_pass 0
  dict for {name entry} $drivers {
    lassign $entry pin slew cell
    set master [get_name [get_lib_cells -of_objects $cell]]
    set larger [larger_cell $master]
    if {$larger eq ""} {
      puts "slew: $name ($master) drives $pin at $slew ns and has no larger drive"
      continue
    }
    puts "slew: $name $master -> $larger, for $pin at $slew ns"
    replace_cell $cell $larger
    incr resized
    incr changed_pass
  }
  if {$changed_pass == 0} {
    break
  }
}
# An SRAM address or mask pin over 90% of the run-time views' 0.5 ns once
# the drivers are sized (the margin of the design's limit above) gets a
# repeater beside it, which leaves the long wire to the repeater's input,
# held to the design's 1.5 ns. R24: the port-0 address pins of
# u_fftmem/u_sram face the die's west edge and their drivers lie about 600
# um east round the macro; buf_16 drivers left addr0[3] and addr0[5] at
# 0.61 and 0.56 ns against 0.5 ns in sign-off, where this session had read
# 0.59 and 0.51 ns.
set sram_slew_limit [expr {0.9 * 0.5}]
set sram_pins {}
foreach sram [get_cells -hierarchical u_*/u_sram] {
  set inst [sta::sta_to_db_inst $sram]
  foreach pattern {addr0[*] addr1[*] wmask0[*]} {
    foreach pin [get_pins -quiet [get_full_name $sram]/$pattern] {
      set slew [get_property $pin slew_max]
      if {$slew <= $sram_slew_limit} {
        continue
      }
      set pin_name [get_full_name $pin]
      set iterm [$inst findITerm [string range $pin_name [expr {[string last / $pin_name] + 1}] end]]
      if {$iterm eq "NULL"} {
        error "SRAM pin $pin_name is not in the database"
      }
      set box [$iterm getBBox]
      lappend sram_pins [list $pin $pin_name $slew \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
  }
}

# The nets still over the limit go to direct_guides after the global
# route: one that an earlier incremental global route sent round the
# sorter's spot is given its pins' box and routed again (R24:
# u_comb/g_engine[2].rotated_q[4], 2,757 um of wire for 383 um of pins,
# 2.38 ns from the largest flop of its family)
set slew_nets {}
foreach pin [slew_pins] {
  lappend slew_nets [[sta::sta_to_db_net [get_nets -of_objects $pin]] getName]
}
set slew_nets [lsort -unique $slew_nets]
set_max_transition 1.5 [current_design]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# insert_buffer stops on EST-0104 (inconsistent parasitics state) with the
# parasitics read from SPEF (R26), so the repeaters go in on placement
# estimates, after the pins and nets above were judged on the extraction
estimate_parasitics -placement
set repeaters 0
foreach entry $sram_pins {
  lassign $entry pin pin_name slew x y
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [get_nets -of_objects $pin] -load_pins $pin \
    -location [list $x $y] -buffer_name close_repeater
  puts [format "slew: %s at %.3f ns, repeater beside it at (%.1f, %.1f)" $pin_name $slew $x $y]
  incr repeaters
}

# ----------------------------------------------------------------------------
# Legalization and released nets
# ----------------------------------------------------------------------------

# Only new and resized cells move, and they keep a site from their
# neighbours, as in the route repair stage
set changed 0
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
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

set rerouted 0
set rerouted_names {}
dict for {name pins} [net_state] {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted_names $name
    incr rerouted
  }
}
global_route -end_incremental -allow_congestion -congestion_iterations 10
set guided [direct_guides [lsort -unique [concat $rerouted_names $slew_nets]]]
puts "round $round: $changed cells added or resized ($resized resized, $repeaters macro pin repeaters),\
 $removed_diodes diodes removed, $rerouted nets routed again, $guided nets given their pins' box,\
 [llength $antenna_names] nets over the antenna ratio before"
write_db $::env(CLOSE_OUT)

# The first figure counts every change that needs the router
set output [open $::env(CLOSE_RESULT) w]
puts $output [list [expr {$changed + $removed_diodes + $guided}] [llength $antenna_names] $left_to_router]
close $output
