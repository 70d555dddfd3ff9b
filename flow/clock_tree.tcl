# ============================================================================
# clock_tree.tcl  -  clk trunk and tree, hclk tree, timing repair
# ============================================================================

set stage_input 3_6_scan.odb
source flow/load.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

source $platform/fastroute.tcl

proc um_to_dbu {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

proc add_clock_cell {name master input_pin output_pin input_net x y} {
  global block
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm $input_pin] connect $input_net
  set output_net [odb::dbNet_create $block ${name}_clk]
  $output_net setSigType CLOCK
  [$inst findITerm $output_pin] connect $output_net
  $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  return $output_net
}

set clkbuf_16 [$db findMaster sky130_fd_sc_hd__clkbuf_16]

# ----------------------------------------------------------------------------
# clk trunk
# ----------------------------------------------------------------------------

# The trunk runs from the clock pin near the NE corner west along the north
# edge to the trunk channel, then south to the root at the west mouth of gap 1,
# between u_met0 and u_met1
set clock_port [$block findBTerm clk]
set pin_box    [[lindex [$clock_port getBPins] 0] getBBox]
set pin_x      [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set core       [$block getCoreArea]
set met0       [[$block findInst u_met0/u_sram] getBBox]
set met1       [[$block findInst u_met1/u_sram] getBBox]

set trunk_x    [expr {[$met0 xMin] - [um_to_dbu 30]}]
set north_y    [expr {[$core yMax] - [um_to_dbu 12]}]
set root_y     [expr {([$met1 yMax] + [$met0 yMin]) / 2}]

set clock_net [$clock_port getNet]
set sinks     [$clock_net getITerms]

# One clkbuf_16 beside the pin drives the 1 mm of trunk. A second one at the
# north end of the trunk channel added a 0.42 ns level (run R07).
set entry_x   [expr {min($pin_x, [$core xMax] - [um_to_dbu 12])}]
set entry_net [add_clock_cell clock_entry $clkbuf_16 A X $clock_net $entry_x $north_y]

# The root is four clkbuf_16 side by side. A single root cell driving all
# the branch cells took 0.64 ns, four take 0.47 ns.
set root_nets {}
for {set index 0} {$index < 4} {incr index} {
  lappend root_nets [add_clock_cell clock_root_$index $clkbuf_16 A X $entry_net $trunk_x \
    [expr {$root_y + $index * [um_to_dbu 2.72]}]]
}

# ----------------------------------------------------------------------------
# Grouping
# ----------------------------------------------------------------------------

# Splits {object x y} points at the median of the longer side of their box
# until no group holds more than size points or has a box whose half
# perimeter exceeds span
proc split_group {points size span} {
  set count  [llength $points]
  set xs     [lmap point $points {lindex $point 1}]
  set ys     [lmap point $points {lindex $point 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$count == 1 || ($count <= $size && $width + $height <= $span)} {
    return [list $points]
  }
  set axis   [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $points]
  set groups [expr {max(2, ($count + $size - 1) / $size)}]
  set cut    [expr {max(1, round($count * double($groups / 2) / $groups))}]
  return [concat \
    [split_group [lrange $sorted 0 [expr {$cut - 1}]] $size $span] \
    [split_group [lrange $sorted $cut end] $size $span]]
}

proc inst_point {object inst} {
  set box [$inst getBBox]
  return [list $object [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centroid {points} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
               [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

proc move_loads {points net} {
  foreach point $points {
    set iterm [lindex $point 0]
    $iterm disconnect
    $iterm connect $net
  }
}

# ----------------------------------------------------------------------------
# Leaves
# ----------------------------------------------------------------------------

# Every sink hangs on a leaf cell, which is the fourth cell below the trunk
# after a root, a branch and a cluster cell. The leaves hang on the first
# root net until the clusters are built.
set register_points {}
set macro_pins {}
set gates {}
foreach iterm $sinks {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    lappend macro_pins $iterm
  } elseif {[string match *sdlclkp* [$master getName]]} {
    lappend gates [$iterm getInst]
  } else {
    lappend register_points [inst_point $iterm [$iterm getInst]]
  }
}

set start_net [lindex $root_nets 0]
set leaves {}

# Free-running registers, 32 to a clkbuf_16 within 150 um (about 0.12 pF)
set index 0
foreach group [split_group $register_points 32 [um_to_dbu 150]] {
  lassign [centroid $group] x y
  move_loads $group [add_clock_cell clock_leaf_$index $clkbuf_16 A X $start_net $x $y]
  lappend leaves [$block findInst clock_leaf_$index]
  incr index
}
puts "[llength $register_points] free-running registers on $index leaf cells"

# SRAM clock pins, one clkbuf_8 beside each
set clkbuf_8 [$db findMaster sky130_fd_sc_hd__clkbuf_8]
foreach iterm $macro_pins {
  set box  [$iterm getBBox]
  set name clock_leaf_[string map {/ _} [[$iterm getInst] getName]]_[[$iterm getMTerm] getName]
  set leaf_net [add_clock_cell $name $clkbuf_8 A X $start_net \
    [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  $iterm disconnect
  $iterm connect $leaf_net
  lappend leaves [$block findInst $name]
}

# Each clock gate is cloned into leaves of its own registers, so that gated
# and free-running registers are equally deep. A clone keeps the gate's GATE
# and SCE nets. The sdlclkp_4 delay rises by about 3 ns per pF, so a clone
# takes 10 registers within 150 um (about 0.05 pF, 0.5 ns).
set sdlclkp_4 [$db findMaster sky130_fd_sc_hd__sdlclkp_4]
foreach gate $gates {
  set gated_net  [[$gate findITerm GCLK] getNet]
  set enable_net [[$gate findITerm GATE] getNet]
  set test_net   [[$gate findITerm SCE] getNet]
  set points {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend points [inst_point $iterm [$iterm getInst]]
    }
  }

  [$gate findITerm CLK] disconnect
  $gate swapMaster $sdlclkp_4
  set index 0
  foreach group [split_group $points 10 [um_to_dbu 150]] {
    lassign [centroid $group] x y
    if {$index == 0} {
      set clone $gate
      [$clone findITerm CLK] connect $start_net
      $clone setLocation [expr {$x - [$sdlclkp_4 getWidth] / 2}] $y
    } else {
      set name "[$gate getName]_$index"
      move_loads $group [add_clock_cell $name $sdlclkp_4 CLK GCLK $start_net $x $y]
      set clone [$block findInst $name]
      [$clone findITerm GATE] connect $enable_net
      [$clone findITerm SCE] connect $test_net
    }
    lappend leaves $clone
    incr index
  }
  puts "[$gate getName]: [llength $points] registers on $index gates"
}

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# ----------------------------------------------------------------------------
# Clusters and branches
# ----------------------------------------------------------------------------

proc input_of {inst} {
  set iterm [$inst findITerm A]
  if {$iterm eq "NULL"} {
    set iterm [$inst findITerm CLK]
  }
  return $iterm
}

# Eight leaves to a clkbuf_16 within 500 um
set clusters {}
set index 0
foreach group [split_group [lmap leaf $leaves {inst_point [input_of $leaf] $leaf}] 8 [um_to_dbu 500]] {
  lassign [centroid $group] x y
  move_loads $group [add_clock_cell clock_cluster_$index $clkbuf_16 A X $start_net $x $y]
  lappend clusters [$block findInst clock_cluster_$index]
  incr index
}
puts "[llength $leaves] leaves on $index clusters"

# Branch cells stand beside the root and each drives one group of four
# clusters. The far branches carry up to 2 mm of wire, which costs less than
# a level of repeaters.
set branches {}
set index 0
foreach group [split_group [lmap cluster $clusters {inst_point [$cluster findITerm A] $cluster}] 4 [um_to_dbu 1e6]] {
  set branch_y [expr {$root_y + ($index % 2 ? 1 : -1) * (($index + 1) / 2) * [um_to_dbu 2.72]}]
  set root_net [lindex $root_nets [expr {$index % [llength $root_nets]}]]
  move_loads $group [add_clock_cell clock_branch_$index $clkbuf_16 A X $root_net $trunk_x $branch_y]
  lappend branches [$block findInst clock_branch_$index]
  incr index
}
puts "[llength $clusters] clusters on $index branches"

detailed_placement
foreach name [concat clock_entry [lmap net $root_nets {[[$net getFirstOutput] getInst] getName}]] {
  [$block findInst $name] setPlacementStatus FIRM
}
foreach branch $branches {
  $branch setPlacementStatus FIRM
}

# Double width and spacing on the trunk
create_ndr -name trunk_2w2s -width {li1:met5 *2} -spacing {li1:met5 *2}
foreach net [list $clock_net $entry_net] {
  assign_ndr -ndr trunk_2w2s -net [$net getName]
}

# ----------------------------------------------------------------------------
# hclk tree
# ----------------------------------------------------------------------------

clock_tree_synthesis \
  -clk_nets hclk \
  -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -sink_clustering_enable \
  -sink_clustering_size 50 \
  -sink_clustering_max_diameter 120

detailed_placement

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock pins at the leaves of the tree below a net
proc tree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set output [$inst findITerm X]
    if {$output eq "NULL"} {
      set output [$inst findITerm GCLK]
    }
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend sinks {*}[tree_sinks [$output getNet]]
    } else {
      lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $sinks
}

# A leaf with few registers takes 0.27 ns, against 0.42 ns for a full one.
# Such leaves step down to a smaller cell until they take 0.36 ns or more.
set smaller [dict create \
  sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 \
  sky130_fd_sc_hd__clkbuf_8  sky130_fd_sc_hd__clkbuf_4 \
  sky130_fd_sc_hd__sdlclkp_4 sky130_fd_sc_hd__sdlclkp_2]
for {set pass 1} {$pass <= 2} {incr pass} {
  set resized 0
  foreach leaf $leaves {
    set master [[$leaf getMaster] getName]
    if {![dict exists $smaller $master]} {
      continue
    }
    set name   [$leaf getName]
    set output [expr {[string match *sdlclkp* $master] ? "GCLK" : "X"}]
    set input  [[input_of $leaf] getMTerm]
    set delay  [expr {[get_property [get_pins $name/$output] arrival_max_rise] \
                    - [get_property [get_pins $name/[$input getName]] arrival_max_rise]}]
    if {$delay < 0.36} {
      $leaf swapMaster [$db findMaster [dict get $smaller $master]]
      incr resized
    }
  }
  puts "leaf sizing pass $pass: $resized leaves made smaller"
  estimate_parasitics -placement
}

set cluster_pins [dict create]
foreach cluster $clusters {
  dict set cluster_pins [$cluster getName] [lmap name [tree_sinks [[$cluster findITerm X] getNet]] {get_pins $name}]
}

# Clusters near the root come out up to 0.75 ns early. Each pass puts one
# clkbuf_2 (0.2 to 0.36 ns) ahead of every cluster whose earliest pin is
# more than 0.3 ns before the latest pin of the unbalanced tree, unless that
# would take the cluster's own latest pin past it. The window is well inside
# the skew limit because the branch nets that pass the macros route longer
# than their estimate, which widened the spread by up to 0.25 ns with
# global-route parasitics.
set window 0.3
set reference ""
for {set pass 1} {$pass <= 6} {incr pass} {
  set early {}
  set cluster_times [dict create]
  dict for {name pins} $cluster_pins {
    dict set cluster_times $name [lmap pin $pins {get_property $pin arrival_max_rise}]
  }
  if {$reference eq ""} {
    set reference [tcl::mathfunc::max {*}[concat {*}[dict values $cluster_times]]]
  }
  dict for {name times} $cluster_times {
    if {[tcl::mathfunc::min {*}$times] < $reference - $window
        && [tcl::mathfunc::max {*}$times] + 0.3 <= $reference} {
      lappend early $name
    }
  }
  puts [format "balance pass %d: %d clusters start before %.3f ns" $pass [llength $early] [expr {$reference - $window}]]
  if {![llength $early]} {
    break
  }

  foreach name $early {
    lassign [[$block findInst $name] getLocation] x y
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_2 \
      -load_pins [get_pins $name/A] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name ${name}_delay_$pass
  }
  estimate_parasitics -placement
}

detailed_placement

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# The port budgets count from the tree's mean arrival once it is built
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC) {
  read_sdc $sdc
}
estimate_parasitics -placement

# Each gate's enable now drives up to 83 clones
repair_design -match_cell_footprint

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 1

repair_timing -setup -setup_margin 0.05 -verbose
repair_timing -hold -hold_margin 0.05 -verbose

detailed_placement
optimize_mirroring

utl::teeStringBegin
check_placement -verbose
set placement_messages [utl::teeStringEnd]
if {[regexp {ERROR|violation} $placement_messages]} {
  error "the placement is not legal"
}

global_connect
check_supplies

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 1
report_clock_skew -digits 3
report_design_area

write_db $results/4_cts.odb
