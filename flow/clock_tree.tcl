# ============================================================================
# clock_tree.tcl  -  clk trunk, clock trees and timing repair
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
set sinks {}
foreach iterm [$clock_net getITerms] {
  lappend sinks $iterm
}

set buffer_master [$db findMaster sky130_fd_sc_hd__clkbuf_16]
proc add_clock_buffer {name input_net x y} {
  global block buffer_master
  set buffer [odb::dbInst_create $block $buffer_master $name]
  [$buffer findITerm A] connect $input_net
  set output_net [odb::dbNet_create $block ${name}_clk]
  $output_net setSigType CLOCK
  [$buffer findITerm X] connect $output_net
  $buffer setLocation [expr {$x - [$buffer_master getWidth] / 2}] $y
  $buffer setPlacementStatus PLACED
  return $output_net
}

# One clkbuf_16 beside the pin drives the 1 mm of trunk to the root. A second
# one at the north end of the trunk channel added a 0.42 ns level (run R07).
set entry_net  [add_clock_buffer clock_entry $clock_net [expr {min($pin_x, [$core xMax] - [um_to_dbu 12])}] $north_y]

# The root drives three trees: registers, SRAM clock pins and clock gates.
# On one net the tree builder would put the gates and SRAMs on a separate
# early tree and the gated registers would come out over 1 ns late.
set root_net  [add_clock_buffer clock_root $entry_net $trunk_x $root_y]
set macro_net [add_clock_buffer clock_macro_feed $entry_net $trunk_x [expr {$root_y + [um_to_dbu 5.44]}]]
set gate_net  [add_clock_buffer clock_gate_feed $entry_net $trunk_x [expr {$root_y - [um_to_dbu 5.44]}]]

foreach iterm $sinks {
  $iterm disconnect
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    $iterm connect $macro_net
  } elseif {[string match *sdlclkp* [$master getName]]} {
    $iterm connect $gate_net
  } else {
    $iterm connect $root_net
  }
}

# Trunk buffers join the rows, then stay
detailed_placement
set trunk_buffers {clock_entry clock_root clock_macro_feed clock_gate_feed}
foreach name $trunk_buffers {
  [$block findInst $name] setPlacementStatus FIRM
}

# Double width and spacing on the trunk
create_ndr -name trunk_2w2s -width {li1:met5 *2} -spacing {li1:met5 *2}
foreach net [list $clock_net $entry_net] {
  assign_ndr -ndr trunk_2w2s -net [$net getName]
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

set tree_nets [list [$root_net getName] [$macro_net getName] [$gate_net getName] hclk]
foreach inst [$block getInsts] {
  if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Large clusters keep the register tree shallow
clock_tree_synthesis \
  -clk_nets [join $tree_nets " "] \
  -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -sink_clustering_enable \
  -sink_clustering_size 50 \
  -sink_clustering_max_diameter 120 \
  -repair_clock_nets

detailed_placement

# ----------------------------------------------------------------------------
# Branch balance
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
    set inst [$iterm getInst]
    if {[string match *clkbuf* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        lappend sinks {*}[tree_sinks $output]
      }
    } else {
      lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $sinks
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

set register_pins [tree_sinks $root_net]
set gated_pins {}
foreach inst [$block getInsts] {
  if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
    lappend gated_pins {*}[tree_sinks [[$inst findITerm GCLK] getNet]]
  }
}
set macro_pins [tree_sinks $macro_net]
set target [mean_arrival $register_pins]
puts [format "mean arrival of %d registers below the root %.3f ns" [llength $register_pins] $target]

# Delay buffers ahead of the SRAM and gate branches bring their mean arrival
# to within 0.15 ns before the registers' mean
foreach {branch pins} [list clock_macro_feed $macro_pins clock_gate_feed $gated_pins] {
  for {set step 1} {$step <= 16} {incr step} {
    set mean [mean_arrival $pins]
    puts [format "%-18s %5d clock pins, mean arrival %.3f ns" $branch [llength $pins] $mean]
    if {$target - $mean < 0.15} {
      break
    }
    set feed [$block findInst $branch]
    set location [$feed getLocation]
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_2 \
      -net [[[$feed findITerm A] getNet] getName] \
      -load_pins [get_pins $branch/A] \
      -location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]] \
      -buffer_name ${branch}_delay_$step
    estimate_parasitics -placement
  }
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

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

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
