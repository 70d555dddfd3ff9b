# ============================================================================
# eco_patch.tcl  -  the patch, placement, first repair and global route of a
#                   functional ECO on the routed database
# ============================================================================

# The first session of the ECO stage (eco.tcl). It writes 6_1_eco_grt.odb,
# the list of the ECO's nets (6_eco_nets.txt) and the start state
# (6_eco_start.tcl) for the sessions after it.

# The base database is linked into the ECO's results folder by make
set stage_input 6_0_base.odb
set ::clock_tree_built 1
source flow/load.tcl
source [file join [file dirname [file normalize [info script]]] guides_kept.tcl]
source [file join [file dirname [file normalize [info script]]] eco_wires.tcl]
source [file join [file dirname [file normalize [info script]]] guides_direct.tcl]

set block     [ord::get_db_block]
set dbu       [[ord::get_db_tech] getDbUnitsPerMicron]
set eco_name  $::env(ECO_NAME)
set final     $::env(FLOW_DIR)/final
file mkdir $final

set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment met1 0.30
set_global_routing_layer_adjustment met2 0.25
set_global_routing_layer_adjustment met3-met5 0.10
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

if {![grt::have_routes]} {
  error "the base database has no global route"
}

refresh_guides_kept

# ----------------------------------------------------------------------------
# Parasitics of the base
# ----------------------------------------------------------------------------

# Nets that the ECO changes are estimated by placement, the rest keep the
# sign-off extraction of the base when it is given
estimate_parasitics -placement
if {[info exists ::env(ECO_SLOW_SPEF)] && $::env(ECO_SLOW_SPEF) ne ""} {
  read_spef -corner slow $::env(ECO_SLOW_SPEF)
  read_spef -corner fast $::env(ECO_FAST_SPEF)
}
puts "base timing"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 2

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------

remove_fillers

proc placement_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $state
}

set start_state [placement_state]
set start_nets [dict create]
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}
global_route -start_incremental

# ----------------------------------------------------------------------------
# Patch procedures
# ----------------------------------------------------------------------------

# Nets whose pins change, nets left without loads, and the cells added
set touched    [dict create]
set sweep_nets {}
set new_cells  {}
set registers  [dict create]
set peer_pins  [dict create]
set removed    {}
set net_count  0
set tie_count  0

proc signal_pin {iterm} {
  return [expr {[[$iterm getMTerm] getSigType] ni {POWER GROUND}}]
}

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

# The netlists name brackets plainly, the database escapes them
proc find_inst {name} {
  set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    set inst [$::block findInst $name]
  }
  if {$inst eq "NULL"} {
    error "the database has no instance $name"
  }
  return $inst
}

proc pin_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  return $iterm
}

proc attach {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL" && [$old getName] eq [$net getName]} {
    return
  }
  if {$old ne "NULL"} {
    touch $old
    lappend ::sweep_nets [$old getName]
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

proc new_net {} {
  return [odb::dbNet_create $::block "${::eco_name}_net_[incr ::net_count]"]
}

proc eco_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

proc eco_driver_net {name pin} {
  set iterm [pin_of [find_inst $name] $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [new_net]
    $iterm connect $net
  }
  return $net
}

# Connected once the register has its place
proc eco_peer_connect {name pin peers} {
  dict set ::peer_pins $name $pin $peers
}

# Logic behind an input port hangs on the port's own buffer
proc eco_port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "the database has no port $name"
  }
  set net [$bterm getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1 && [string match *buf* [[[lindex $loads 0] getInst] getMaster] getName]]} {
    return [eco_driver_net [[[lindex $loads 0] getInst] getName] X]
  }
  return $net
}

proc eco_constant {value} {
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1]
  set tie [odb::dbInst_create $::block $master "${::eco_name}_tie_[incr ::tie_count]"]
  lappend ::new_cells $tie
  set net [new_net]
  [$tie findITerm [expr {$value ? "HI" : "LO"}]] connect $net
  touch $net
  return $net
}

# Each copy is listed with the synthesized gate that it stands for
proc eco_gate {name master original} {
  set cell [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  if {$cell eq "NULL"} {
    error "cannot create $name ($master)"
  }
  lappend ::new_cells $cell
  puts $::copies "$name $master $original"
}

proc eco_connect {name pin net} {
  attach [pin_of [find_inst $name] $pin] $net
}

proc eco_rewire {name pin net} {
  attach [pin_of [find_inst $name] $pin] $net
}

# An output port is driven through its port buffer
proc eco_rewire_port {name net} {
  set port_net [[$::block findBTerm $name] getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal] && [string match *buf* [[[$iterm getInst] getMaster] getName]]} {
      attach [pin_of [$iterm getInst] A] $net
      return
    }
  }
  error "output port $name has no port buffer"
}

# A register whose cell changes keeps its place, clock, outputs and chain
# position. A new one waits for its place before it gets a clock and a link.
proc eco_register {name master clock neighbours} {
  set escaped [string map {[ \\[ ] \\]} $name]
  set old [$::block findInst $escaped]
  if {$old ne "NULL"} {
    # Only a register is replaced: a gate of the same name is another cell
    set base_master [$old getMaster]
    set clocked 0
    foreach pin {CLK CLK_N GATE GATE_N} {
      if {[$base_master findMTerm $pin] ne "NULL"} {
        set clocked 1
      }
    }
    if {!$clocked} {
      error "eco_register: $name is a [$base_master getName] in the database, not a register"
    }
    $old rename "${escaped}_replaced"
  }
  set cell [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $escaped]
  lappend ::new_cells $cell
  if {$old eq "NULL"} {
    dict set ::registers $name [list $clock $neighbours]
    return
  }
  lassign [$old getLocation] x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  foreach iterm [$old getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net eq "NULL" || ![signal_pin $iterm]} {
      continue
    }
    if {[$iterm isOutputSignal] || $pin in [list SCD SCE $clock]} {
      if {[$cell findITerm $pin] ne "NULL"} {
        $iterm disconnect
        attach [$cell findITerm $pin] $net
      }
    }
  }
  remove_cell $old
}

proc remove_cell {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [signal_pin $iterm]} {
      touch $net
      lappend ::sweep_nets [$net getName]
      $iterm disconnect
    }
  }
  lappend ::removed [$inst getName]
  odb::dbInst_destroy $inst
}

# Scan pins reached from a net through buffers and delay cells
proc chain_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD"} {
      lappend sinks $iterm
    } elseif {[regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)} [[$inst getMaster] getName]]} {
      set output [$inst findITerm X]
      if {[llength [[$output getNet] getBTerms]] > 0} {
        lappend sinks $iterm
      } else {
        lappend sinks {*}[chain_sinks [$output getNet]]
      }
    }
  }
  return $sinks
}

# A register that goes hands its chain link on to the next one
proc eco_remove_register {name} {
  set inst [find_inst $name]
  set scan_in [[pin_of $inst SCD] getNet]
  foreach output {Q Q_N} {
    set iterm [$inst findITerm $output]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach sink [chain_sinks [$iterm getNet]] {
      attach $sink $scan_in
    }
  }
  remove_cell $inst
}

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

set copies [open $reports/6_eco_copies.txt w]
source $::env(ECO_PATCH)
close $copies
puts "patch: [llength $new_cells] cells created, [dict size $registers] new registers, [llength $removed] registers removed"

# ----------------------------------------------------------------------------
# Dead logic
# ----------------------------------------------------------------------------

# Gates whose outputs drive nothing go, with the antenna diodes on their
# nets, back to the first net that still has a load
proc is_logic {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isDoNotTouch] || [regexp {__(tapvpwrvgnd|decap|fill|diode)} [$master getName]]} {
    return 0
  }
  foreach pin {CLK GATE GATE_N} {
    if {[$master findMTerm $pin] ne "NULL"} {
      return 0
    }
  }
  return 1
}

set swept 0
while {[llength $sweep_nets] > 0} {
  set name [lindex $sweep_nets end]
  set sweep_nets [lrange $sweep_nets 0 end-1]
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || [$net isSpecial]} {
    continue
  }
  set driver ""
  set loads 0
  set diodes {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[string match *__diode* [[[$iterm getInst] getMaster] getName]]} {
      lappend diodes [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 0 || ($driver ne "" && ![is_logic $driver])} {
    continue
  }
  foreach diode $diodes {
    remove_cell $diode
  }
  if {$driver ne ""} {
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] ne $name} {
        set other [$iterm getNet]
        set busy 0
        foreach load [$other getITerms] {
          if {[$load isInputSignal]} {
            set busy 1
          }
        }
        if {$busy || [llength [$other getBTerms]] > 0} {
          set driver ""
          break
        }
      }
    }
  }
  if {$driver ne ""} {
    remove_cell $driver
    incr swept
  }
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0} {
    dict unset touched $name
    odb::dbNet_destroy $net
  }
}
puts "dead logic: $swept gates removed"

# ----------------------------------------------------------------------------
# Places of new cells
# ----------------------------------------------------------------------------

# Each new cell starts at the mean of the placed cells that it drives or
# that drive it, repeated so that chains of new cells follow their ends
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set located [dict create]
foreach inst $new_cells {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set located [$inst getName] [center $inst]
  }
}
for {set pass 0} {$pass < 20 && [dict size $located] < [llength $new_cells]} {incr pass} {
  foreach inst $new_cells {
    if {[dict exists $located [$inst getName]]} {
      continue
    }
    set x_sum 0
    set y_sum 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![signal_pin $iterm] || $net eq "NULL" || [$net getSigType] eq "CLOCK"} {
        continue
      }
      foreach other [$net getITerms] {
        if {$other eq $iterm || [$other isOutputSignal] == [$iterm isOutputSignal]} {
          continue
        }
        set neighbour [$other getInst]
        if {[dict exists $located [$neighbour getName]]} {
          lassign [dict get $located [$neighbour getName]] x y
        } elseif {[lsearch -exact $new_cells $neighbour] < 0 && [$neighbour isPlaced]} {
          lassign [center $neighbour] x y
        } else {
          continue
        }
        incr x_sum $x
        incr y_sum $y
        incr count
      }
    }
    if {$count > 0} {
      dict set located [$inst getName] [list [expr {$x_sum / $count}] [expr {$y_sum / $count}]]
    }
  }
}
foreach inst $new_cells {
  if {![dict exists $located [$inst getName]]} {
    error "[$inst getName] has no placed cell on its nets"
  }
  lassign [dict get $located [$inst getName]] x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Clock leaves and scan chains of new registers
# ----------------------------------------------------------------------------

proc nearest {inst candidates} {
  lassign [center $inst] x y
  set best ""
  set best_distance 0
  foreach candidate $candidates {
    lassign [center $candidate] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  return $best
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Half-perimeter of a net with a pin added at a point
proc span_with {net point} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [center [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  lassign $point x y
  set low_x [expr {min([lindex $xs 0], $x)}]
  set high_x [expr {max([lindex $xs end], $x)}]
  set low_y [expr {min([lindex $ys 0], $y)}]
  set high_y [expr {max([lindex $ys end], $y)}]
  return [expr {($high_x - $low_x) + ($high_y - $low_y)}]
}

# Chain and clock of each register of the base's chains
set chain_clock [dict create]
if {[file exists $::env(ECO_BASE_CHAINS)]} {
  set input [open $::env(ECO_BASE_CHAINS)]
  foreach line [split [read $input] "\n"] {
    if {[regexp {^chain \S+ (\S+)} $line -> clock]} {
      set domain $clock
    } elseif {[string trim $line] ne ""} {
      dict set chain_clock [string trim $line] $domain
    }
  }
  close $input
}

# A new register joins a chain of its clock's domain where it adds the
# least link length.
# A synchronizer's second stage keeps its first stage right ahead of it.
set chain_edits [dict create]
dict for {name entry} $registers {
  lassign $entry clock neighbours
  set flop [find_inst $name]
  set peers {}
  foreach peer_name $neighbours {
    set peer [find_inst $peer_name]
    if {[lsearch -exact $new_cells $peer] < 0} {
      lappend peers $peer
    }
  }
  set clock_peer [nearest $flop $peers]
  if {$clock_peer eq ""} {
    error "$name has no placed neighbour on its clock"
  }
  attach [pin_of $flop $clock] [[pin_of $clock_peer CLK] getNet]
  if {[dict exists $peer_pins $name]} {
    dict for {pin candidates} [dict get $peer_pins $name] {
      set peer [nearest $flop [lmap candidate $candidates {find_inst $candidate}]]
      attach [pin_of $flop $pin] [[pin_of $peer $pin] getNet]
    }
  }

  if {[$flop findITerm SCD] eq "NULL"} {
    continue
  }
  # Links are taken among the nearest registers of the chains of the clock
  # peer's domain, which need not be logical neighbours
  if {![dict exists $chain_clock [$clock_peer getName]]} {
    error "$name: its clock peer [$clock_peer getName] is in no scan chain"
  }
  set domain [dict get $chain_clock [$clock_peer getName]]
  set here [center $flop]
  set ranked {}
  dict for {member clock} $chain_clock {
    if {$clock ne $domain || [regexp {_sync/q} $member]} {
      continue
    }
    set peer [$::block findInst $member]
    if {$peer eq "NULL" || [lsearch -exact $new_cells $peer] >= 0 ||
        [$peer findITerm SCD] eq "NULL" || [[$peer findITerm SCD] getNet] eq "NULL"} {
      continue
    }
    lappend ranked [list [distance [center $peer] $here] $peer]
  }
  set links [lmap entry [lrange [lsort -integer -index 0 $ranked] 0 39] {lindex $entry 1}]
  if {![llength $links]} {
    error "$name has no scan neighbour"
  }

  # The link that adds the least length: ahead of a neighbour, in its
  # incoming link, or behind it, in its outgoing one, since a neighbour's
  # link can be a long hop between two rows of its chain
  set best_cost ""
  foreach peer $links {
    set there [center $peer]
    set scd_net [[pin_of $peer SCD] getNet]
    set before $there
    foreach iterm [$scd_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set before [center [$iterm getInst]]
      }
    }
    set cost [expr {[distance $before $here] + [distance $here $there] - [distance $before $there]}]
    if {$best_cost eq "" || $cost < $best_cost} {
      lassign [list $cost ahead $peer ""] best_cost placement next after
    }
    if {[$peer findITerm Q] eq "NULL" || [regexp {_sync/} [$peer getName]]} {
      continue
    }
    set q_net [[pin_of $peer Q] getNet]
    set sinks [chain_sinks $q_net]
    if {[llength $sinks] == 1 && [[lindex $sinks 0] getNet] eq $q_net &&
        [[[lindex $sinks 0] getMTerm] getName] eq "SCD" &&
        ![regexp {_sync/} [[[lindex $sinks 0] getInst] getName]] &&
        [lsearch -exact $new_cells [[lindex $sinks 0] getInst]] < 0} {
      set following [center [[lindex $sinks 0] getInst]]
      set cost [expr {[distance $there $here] + [distance $here $following] - [distance $there $following]}]
      if {$cost < $best_cost} {
        lassign [list $cost behind $peer [lindex $sinks 0]] best_cost placement next after
      }
    }
  }
  if {$placement eq "ahead"} {
    set next_scd [pin_of $next SCD]
    attach [pin_of $flop SCD] [$next_scd getNet]
    attach $next_scd [eco_driver_net [$flop getName] Q]
    dict lappend chain_edits [$next getName] [$flop getName]
  } else {
    attach [pin_of $flop SCD] [eco_driver_net [$next getName] Q]
    attach $after [eco_driver_net [$flop getName] Q]
    dict lappend chain_edits [[$after getInst] getName] [$flop getName]
  }

  # Scan enable from the neighbours' leaf that spans least with the new pin,
  # since a base net that gains a pin is routed again whole, and a long one
  # can come back the long way round
  set best_span ""
  foreach peer $links {
    set net [[pin_of $peer SCE] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set span [span_with $net $here]
    if {$best_span eq "" || $span < $best_span} {
      set best_span $span
      set enable_net $net
    }
  }
  attach [pin_of $flop SCE] $enable_net
  puts "scan: [$flop getName] on the clock of [$clock_peer getName], $placement [$next getName]\
 ([format %.1f [expr {$best_cost / 1000.0}]] um of link added), scan enable [$enable_net getName] ([format %.1f [expr {$best_span / 1000.0}]] um)"
}

# The chain list of the base with each new register ahead of its successor
set chain_list $::env(ECO_BASE_CHAINS)
if {[file exists $chain_list]} {
  set input [open $chain_list]
  set lines [split [string trimright [read $input] "\n"] "\n"]
  close $input
  set output [open $reports/3_6_scan_chains.txt w]
  set chain_lines {}
  set header ""
  foreach line [concat $lines [list "chain end"]] {
    if {[regexp {^chain } $line]} {
      if {$header ne ""} {
        lassign $header - number clock count
        puts $output "chain $number $clock [llength $chain_lines]"
        foreach member $chain_lines {
          puts $output "  $member"
        }
      }
      set header $line
      set chain_lines {}
      continue
    }
    set member [string trim $line]
    if {[dict exists $chain_edits $member]} {
      lappend chain_lines {*}[dict get $chain_edits $member]
    }
    if {$member ni $removed} {
      lappend chain_lines $member
    }
  }
  close $output
}

# ----------------------------------------------------------------------------
# Legalization of new cells
# ----------------------------------------------------------------------------

# The ECO reserve near new cells is given up to them
set radius [expr {$::env(ECO_RESERVE_RADIUS) * $dbu}]
set freed 0
set freed_reserve {}
foreach inst [$block getInsts] {
  if {![string match eco_reserve_* [$inst getName]]} {
    continue
  }
  lassign [center $inst] x y
  foreach cell $new_cells {
    lassign [center $cell] cx cy
    if {abs($cx - $x) < $radius && abs($cy - $y) < $radius} {
      lappend freed_reserve [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] \
                               [$inst getOrient] [$inst getPlacementStatus]]
      remove_cell $inst
      incr freed
      break
    }
  }
}
puts "ECO reserve: $freed decap cells removed"

# Only cells that are new or changed move. They keep a site from their
# neighbours, because a new cell abutting a routed one can leave that one's
# pins without an access point (DRT-1231).
proc legalize {} {
  global block start_state
  set locked {}
  set moving {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    if {[dict exists $start_state $name] && [lindex [dict get $start_state $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    } else {
      lappend moving $inst
    }
  }
  foreach inst $moving {
    dpl::set_padding_inst $inst 1 1
  }
  detailed_placement -max_displacement {300 100}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

legalize

# ----------------------------------------------------------------------------
# Tap buffers
# ----------------------------------------------------------------------------

# A base net that the patch gives new data loads far from its driver would
# carry their wire on a base path that repair may not touch: in a probe of
# ECO 2 on R20a's database the write qualification of engine 1 took its
# forward_loop register to 0.102 pF and 1.7 ns, and the loop stage from
# 1.516 ns to 0.678 ns. Such loads hang on a new buffer at the driver,
# which repair may then size and buffer on. Clock, reset and scan pins keep
# their nets.
set tap_limit [expr {40 * $dbu}]
# Buffers go in under the placement estimate alone: with the base's read
# extraction loaded, insert_buffer stops on EST-0104
estimate_parasitics -placement
set taps 0
set new_names [dict create]
foreach inst $new_cells {
  dict set new_names [$inst getName] 1
}
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
foreach net [$block getNets] {
  if {![dict exists $start_nets [$net getName]] || [$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
    continue
  }
  set driver ""
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[dict exists $new_names [[$iterm getInst] getName]] &&
              [[$iterm getMTerm] getName] ni {CLK GATE RESET_B SET_B SCE SCD}} {
      lappend far $iterm
    }
  }
  if {$driver eq "" || [llength $far] == 0 || [dict exists $new_names [$driver getName]]} {
    continue
  }
  lassign [centre $driver] dx dy
  set loads {}
  set first ""
  foreach iterm $far {
    lassign [centre [$iterm getInst]] lx ly
    if {abs($lx - $dx) + abs($ly - $dy) > $tap_limit} {
      lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {$first eq ""} {
        set first $iterm
      }
    }
  }
  if {[llength $loads] == 0} {
    continue
  }
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 -net [get_nets [$net getName]] -load_pins $loads \
    -location [list [expr {$dx / double($dbu)}] [expr {$dy / double($dbu)}]] -buffer_name ${eco_name}_tap
  set tap_net [$first getNet]
  foreach iterm [$tap_net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend new_cells [$iterm getInst]
      dict set new_names [[$iterm getInst] getName] 1
    }
  }
  touch $net
  touch $tap_net
  incr taps
}
puts "ECO taps: $taps base nets give their far new loads to a buffer"
if {$taps > 0} {
  legalize
}

# ----------------------------------------------------------------------------
# Timing repair of the changed logic
# ----------------------------------------------------------------------------

# Repair may resize and buffer only the nets that the ECO created and the
# cells on them. Nets that only gained or lost a pin (clock leaves, resets,
# scan enables, reused signals) stay as they are. Repair stops with RSZ-3006
# when it buffers a net with a held load, so every load of a new net is free.
set free [dict create]
foreach net [$block getNets] {
  if {![dict exists $start_nets [$net getName]]} {
    foreach iterm [$net getITerms] {
      dict set free [[$iterm getInst] getName] 1
    }
  }
}
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_state $name] && ![dict exists $free $name] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
foreach net [$block getNets] {
  if {[dict exists $start_nets [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}

# The base extraction names the removed cells and nets, which are passed over
estimate_parasitics -placement
if {[info exists ::env(ECO_SLOW_SPEF)] && $::env(ECO_SLOW_SPEF) ne ""} {
  suppress_message STA 1648
  suppress_message STA 1650
  read_spef -corner slow $::env(ECO_SLOW_SPEF)
  read_spef -corner fast $::env(ECO_FAST_SPEF)
  unsuppress_message STA 1648
  unsuppress_message STA 1650
  # read_spef drops the placement estimate of every net that the base's
  # extraction does not hold, so that the ECO's new nets read as pin
  # capacitance alone and repair passed over them: R22's ECO 2 left
  # eco2_cell_39 at 116.3 fF and a new saturation register at 186.9 fF in
  # sign-off (a probe on R23's global route read 0.113 pF by estimate and
  # 0.004 pF after read_spef on eco2_net_2). New nets and the base nets
  # whose pins changed are estimated again, net by net.
  set estimated 0
  set unnamed {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} ||
        ([dict exists $start_nets $name] && ![dict exists $touched $name])} {
      continue
    }
    set sta_net [get_nets -quiet $name]
    if {[llength $sta_net] != 1} {
      set sta_net [get_nets -quiet [string map {\\ ""} $name]]
    }
    if {[llength $sta_net] != 1} {
      lappend unnamed $name
      continue
    }
    est::estimate_parasitic_net $sta_net
    incr estimated
  }
  if {[llength $unnamed] > 0} {
    error "[llength $unnamed] changed nets not found for their estimate, for example [lindex $unnamed 0]"
  }
  puts "ECO parasitics: $estimated new or changed nets estimated by placement over the base's extraction"
}
# The loop stage of each engine is repaired to 1.6 ns of slack, as in the
# base's route repair stage, so that the revision keeps the 1.5 ns that
# check-eco asks of it where its new cells allow (a maximum delay of the
# period less 1.6 ns reads as the clock check less 1.6 ns; this session only)
set loop_pins [get_pins {u_comb/g_engine[*].write_*/D}]
if {[llength $loop_pins] == 0} {
  error "no loop stage endpoints found"
}
set_max_delay [expr {[get_property [get_clocks clk] period] - 1.6}] -to $loop_pins
set repair_state [placement_state]
# Slew and capacitance are repaired to 20% under their limits, as in the
# base's route repair stage: ECO 1 on R21's base left eco1_cell_99 at
# 27.09 fF against 26.56 fF in sign-off's extraction
repair_design -match_cell_footprint -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.05 -skip_pin_swap
repair_timing -hold -hold_margin 0.05
puts "timing after repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
unset_path_exceptions -setup -to $loop_pins
puts "timing after repair without the loop stage target"
report_worst_slack -max -digits 3

# Repair does not size a driver whose net it may not touch, and the
# weakest cells have the lowest capacitance limits: in R22's ECO 1 a new
# o21ai_0 (eco1_cell_99) drove 27.08 fF against its 26.56 fF in sign-off.
# Every new cell of drive 0 therefore takes drive 1 of its family.
set weakest 0
foreach inst [$block getInsts] {
  if {[dict exists $start_state [$inst getName]] ||
      ![regexp {^(sky130_fd_sc_hd__.*)_0$} [[$inst getMaster] getName] -> family]} {
    continue
  }
  set larger [[ord::get_db] findMaster ${family}_1]
  if {$larger ne "NULL"} {
    $inst swapMaster $larger
    incr weakest
  }
}
puts "ECO repair: $weakest new cells of drive 0 take drive 1"
foreach object $held {
  $object setDoNotTouch 0
}
foreach inst [$block getInsts] {
  if {![dict exists $repair_state [$inst getName]] ||
      [lindex [dict get $repair_state [$inst getName]] 0] ne [[$inst getMaster] getName]} {
    foreach iterm [$inst getITerms] {
      if {[signal_pin $iterm]} {
        touch [$iterm getNet]
      }
    }
  }
}
legalize

# Reserve cells whose sites no new or moved cell took go back in place, with
# their base names, so that the revision keeps that room for the other ECO
set taken {}
foreach inst [$block getInsts] {
  if {[dict exists $start_state [$inst getName]] && [dict get $start_state [$inst getName]] eq
      [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    continue
  }
  set box [$inst getBBox]
  lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set restored 0
foreach entry $freed_reserve {
  lassign $entry name master_name location orient status
  set master [[ord::get_db] findMaster $master_name]
  lassign $location x y
  set x_max [expr {$x + [$master getWidth]}]
  set y_max [expr {$y + [$master getHeight]}]
  set free 1
  foreach box $taken {
    lassign $box bx by bx_max by_max
    if {$x < $bx_max && $bx < $x_max && $y < $by_max && $by < $y_max} {
      set free 0
      break
    }
  }
  if {!$free} {
    continue
  }
  set decap [odb::dbInst_create $block $master $name]
  $decap setOrient $orient
  $decap setLocation $x $y
  $decap setPlacementStatus $status
  set removed [lsearch -all -inline -not -exact $removed $name]
  incr restored
}
if {$restored > 0} {
  global_connect
}
puts "ECO reserve: $restored of [llength $freed_reserve] decap cells put back"

# ----------------------------------------------------------------------------
# Cell count
# ----------------------------------------------------------------------------

proc cell_changes {report} {
  global block start_state removed
  set added 0
  set moved 0
  set resized 0
  set output [open $report w]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match *__fill_* $master]} {
      continue
    }
    if {![dict exists $start_state $name]} {
      incr added
      puts $output "added    $name $master"
      continue
    }
    lassign [dict get $start_state $name] start_master location orient
    if {$start_master ne $master} {
      incr resized
      puts $output "resized  $name $start_master $master"
    }
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
      incr moved
      puts $output "moved    $name"
    }
  }
  foreach name $removed {
    puts $output "removed  $name"
  }
  close $output
  return [list $added $moved $resized [llength $removed]]
}

proc check_cell_limit {stage} {
  lassign [cell_changes $::reports/6_eco_cells.txt] added moved resized removed_count
  set total [expr {$added + $moved + $resized}]
  puts [format "cells %s: %d added, %d moved, %d resized, %d removed, %d of %d allowed" \
    $stage $added $moved $resized $removed_count $total $::env(ECO_CELL_LIMIT)]
  if {$total > $::env(ECO_CELL_LIMIT)} {
    error "the ECO adds, moves or resizes $total cells, more than $::env(ECO_CELL_LIMIT)"
  }
}

check_cell_limit "before routing"

# ----------------------------------------------------------------------------
# Routing of changed nets
# ----------------------------------------------------------------------------

set changed_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_state $name] &&
      [dict get $start_state $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    continue
  }
  lappend changed_insts $inst
  foreach iterm [$inst getITerms] {
    if {[signal_pin $iterm]} {
      touch [$iterm getNet]
    }
  }
}

# A cell beside a changed one can get new access points that its old wires
# do not reach (DRT-1231). The neighbours' nets keep their wires all the
# same: released up front (every unchanged cell within two sites), they were
# 294 of ECO 2's 590 rerouted nets on R21's base, and rerouted whole they
# broke the antenna rule on 21 nets, which with the ECO's own 16 took 161
# diodes and the stage to 324 cells against 300. The router's session
# releases instead just the nets of a pin that lost its access, and starts
# again (route_session.tcl).
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "$rerouted nets routed again"
global_route -end_incremental -allow_congestion -congestion_iterations 10
# Nets that the incremental global route sent the long way round get
# their pins' box as guides (guides_direct.tcl)
direct_guides [dict keys $touched]
write_db $results/6_1_eco_grt.odb
report_eco_wires [dict keys $touched] $reports/6_1_eco_grt_wires.txt "ECO nets after the incremental global route"

# The router and everything after it run in sessions of their own, because
# a detailed_route that stopped on DRT-1231 cannot go on in its session
# (route_session.tcl). The ECO's nets and the start state go with them.
set output [open $reports/6_eco_nets.txt w]
puts $output [join [dict keys $touched] "\n"]
close $output
set output [open $reports/6_eco_start.tcl w]
puts $output [list set start_state $start_state]
puts $output [list set removed $removed]
puts $output [list set start_nets $start_nets]
close $output
