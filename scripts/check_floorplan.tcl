# ============================================================================
# check_floorplan.tcl  -  placed design against the floorplan and scan targets
# ============================================================================

# Run by openroad from the project root; CHECK_ODB names the database
read_db $::env(CHECK_ODB)

set block [ord::get_db_block]
set dbu   [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]

set failures 0
proc verdict {item passed detail} {
  global failures
  if {$passed} {
    puts [format "PASS  %-22s %s" $item $detail]
  } else {
    puts [format "FAIL  %-22s %s" $item $detail]
    incr failures
  }
}

proc um {value} {
  global dbu
  return [expr {$value / $dbu}]
}

set core [$block getCoreArea]
set die  [$block getDieArea]

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set target_utilization 44.0
set utilization_tolerance 0.5
set target_aspect 1.5
set aspect_tolerance 0.01
set halo_x 10.0
set halo_y 5.44
set clock_corner_reach 50.0
set min_mouth 90.0

set orientations {
  u_buf0/u_sram   MY
  u_buf1/u_sram   R0
  u_buf2/u_sram   R180
  u_buf3/u_sram   MX
  u_met0/u_sram   R0
  u_met1/u_sram   MX
  u_met2/u_sram   R0
  u_fftmem/u_sram R0
}

set interfaces {
  "front end" west  {fe_i* fe_q* fe_valid fe_strobe}
  test        west  {scan_en test_mode scan_in* scan_out*}
  AHB-Lite    south {hclk hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready hrdata* hreadyout hresp irq}
  clock       north {clk rst_n}
}

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

set core_width  [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr {$core_width / $core_height}]
verdict "aspect ratio" [expr {abs($aspect - $target_aspect) <= $aspect_tolerance}] \
  [format "%.3f, target %.2f +- %.2f" $aspect $target_aspect $aspect_tolerance]

set macros {}
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + [um [[$inst getBBox] getDX]] * [um [[$inst getBBox] getDY]]}]
  }
}

# The floorplan stage keeps the synthesized cell area on the block
set property [odb::dbDoubleProperty_find $block synth_cell_area]
if {$property eq "NULL"} {
  verdict "utilization" 0 "the database does not carry the synthesized cell area"
} else {
  set utilization [expr {100.0 * [$property getValue] / ($core_width * $core_height - $macro_area)}]
  verdict "utilization" [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
    [format "%.2f %% of the core less the SRAMs, target %.1f +- %.1f" $utilization $target_utilization $utilization_tolerance]
}

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

foreach {name orientation} $orientations {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    verdict "orientation" 0 "$name is missing"
    continue
  }
  verdict "orientation" [expr {[$inst getOrient] eq $orientation}] "$name [$inst getOrient], planned $orientation"
}

# Halos: no row within the halo of an SRAM. Global placement leaves some
# cells over the halos until legalization, so cells there are only counted.
set halo_x_dbu [expr {round($halo_x * $dbu)}]
set halo_y_dbu [expr {round($halo_y * $dbu)}]
set rows_in_halo 0
set cells_in_halo 0
foreach macro $macros {
  set box [$macro getBBox]
  set lx [expr {[$box xMin] - $halo_x_dbu + 1}]
  set ly [expr {[$box yMin] - $halo_y_dbu + 1}]
  set ux [expr {[$box xMax] + $halo_x_dbu - 1}]
  set uy [expr {[$box yMax] + $halo_y_dbu - 1}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $ux && [$row_box xMax] > $lx && [$row_box yMin] < $uy && [$row_box yMax] > $ly} {
      incr rows_in_halo
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set inst_box [$inst getBBox]
    set x [expr {([$inst_box xMin] + [$inst_box xMax]) / 2}]
    set y [expr {([$inst_box yMin] + [$inst_box yMax]) / 2}]
    if {$x > $lx && $x < $ux && $y > $ly && $y < $uy} {
      incr cells_in_halo
    }
  }
}
verdict "halos" [expr {$rows_in_halo == 0}] \
  "$rows_in_halo rows within $halo_x um beside or $halo_y um above or below an SRAM ($cells_in_halo cell centres there)"

set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  }
}
verdict "keep-outs" [expr {$soft > 0}] "$soft soft blockages at pin strips and channel mouths"

# Rows held for the ECOs beside each combiner engine's loop stage, by fixed
# decap cells that detailed placement puts there
set reserve_area [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^eco_reserve_([0-9]+)_} [$inst getName] -> engine]} {
    set box [$inst getBBox]
    dict set reserve_area $engine [expr {([dict exists $reserve_area $engine] ? [dict get $reserve_area $engine] : 0.0) + [um [$box getDX]] * [um [$box getDY]]}]
  }
}
if {[dict size $reserve_area] == 0} {
  puts [format "SKIP  %-22s %s" "ECO reserve" "held at detailed placement, not in this database yet"]
} else {
  set sizes {}
  set sized 1
  dict for {engine area} $reserve_area {
    lappend sizes [format "engine %s %.0f um2" $engine $area]
    if {$area < 800.0 || $area > 1200.0} {
      set sized 0
    }
  }
  verdict "ECO reserve" [expr {[dict size $reserve_area] == 3 && $sized}] "[join $sizes {, }], target about 1,000 um2 each"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc pin_box {bterm} {
  return [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
}

proc pin_edge {bterm} {
  global die
  set box [pin_box $bterm]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}

foreach {interface edge patterns} $interfaces {
  set misplaced {}
  set count 0
  foreach bterm [$block getBTerms] {
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        set matched 1
      }
    }
    if {!$matched} {
      continue
    }
    incr count
    if {[llength [$bterm getBPins]] == 0 || [pin_edge $bterm] ne $edge} {
      lappend misplaced [$bterm getName]
    }
  }
  verdict "pin side" [expr {$count > 0 && [llength $misplaced] == 0}] \
    "$interface: $count pins on the $edge edge[expr {[llength $misplaced] ? ", not [lrange $misplaced 0 4]" : ""}]"
}

# AHB-Lite pins inside the mouth between u_buf3 and u_met2
set mouth_lx [[[$block findInst u_buf3/u_sram] getBBox] xMax]
set mouth_ux [[[$block findInst u_met2/u_sram] getBBox] xMin]
set outside_mouth {}
foreach {interface edge patterns} $interfaces {
  if {$interface ne "AHB-Lite"} {
    continue
  }
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]] && [llength [$bterm getBPins]]} {
        set box [pin_box $bterm]
        if {[$box xMin] < $mouth_lx || [$box xMax] > $mouth_ux} {
          lappend outside_mouth [$bterm getName]
        }
      }
    }
  }
}
set mouth [um [expr {$mouth_ux - $mouth_lx}]]
verdict "AHB-Lite mouth" [expr {$mouth >= $min_mouth && [llength $outside_mouth] == 0}] \
  [format "%.1f um wide, %d pins outside it" $mouth [llength $outside_mouth]]

# clk and rst_n near the northeast corner
set farthest 0.0
foreach name {clk rst_n} {
  set box [pin_box [$block findBTerm $name]]
  set farthest [expr {max($farthest, [um [expr {[$die xMax] - [$box xMin]}]])}]
}
verdict "clock pins" [expr {$farthest <= $clock_corner_reach}] \
  [format "within %.1f um of the northeast corner, target %.0f" $farthest $clock_corner_reach]

# Front end above the test pins on the west edge
set lowest_front_end [$die yMax]
set highest_test [$die yMin]
foreach bterm [$block getBTerms] {
  set box [pin_box $bterm]
  if {[string match fe_* [$bterm getName]]} {
    set lowest_front_end [expr {min($lowest_front_end, [$box yMin])}]
  }
  if {[string match scan_* [$bterm getName]] || [$bterm getName] eq "test_mode"} {
    set highest_test [expr {max($highest_test, [$box yMax])}]
  }
}
verdict "west pin order" [expr {$lowest_front_end > $highest_test}] "front end above the test pins"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set allowed {met1 met2 met3 met4 met5}
set settings_ok [expr {$::env(MIN_ROUTING_LAYER) eq "met1" && $::env(MAX_ROUTING_LAYER) eq "met5"}]
set stray {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni $allowed} {
        lappend stray "[$bterm getName] on $layer"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      # Pads of the via stacks are short; straps run along their layer
      set length [um [expr {max([$wire getDX], [$wire getDY])}]]
      if {![$wire isVia] && $length > 10.0 && [[$wire getTechLayer] getName] ni {met1 met4 met5}} {
        lappend stray "[$net getName] strap on [[$wire getTechLayer] getName]"
      }
    }
  }
}
verdict "routing layers" [expr {$settings_ok && [llength $stray] == 0}] \
  "flow $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), pins on met1 to met5, grid on met1, met4 and met5[expr {[llength $stray] ? ", [lrange $stray 0 3]" : ""}]"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# The instance that a net's signal reaches through buffers and inverters
proc chain_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[regexp {__(buf|inv|clkbuf|dlygate)} [$master getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[chain_sinks [$output getNet]]
        }
      }
    } else {
      lappend sinks $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend sinks $bterm
    }
  }
  return $sinks
}

# The port that clocks a register, back through the tree and clock gates
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set next "NULL"
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
        set next [$input getNet]
      }
    }
    set net $next
  }
  return ""
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr scan_flops
  }
}

set stitched 0
for {set chain 0} {$chain < 16} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port ne "NULL" && [$port getNet] ne "NULL" && [llength [[$port getNet] getITerms]] > 0} {
    incr stitched
  }
}

if {$stitched == 0} {
  puts [format "SKIP  %-22s %s" "scan chains" "not stitched yet: the scan inputs drive nothing ($scan_flops scan flops placed)"]
} else {
  set lengths {}
  set mixed {}
  set broken {}
  set seen 0
  for {set chain 0} {$chain < 16} {incr chain} {
    set expected [expr {$chain == 15 ? "hclk" : "clk"}]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set last ""
    while {1} {
      set sinks [chain_sinks $net]
      set next ""
      foreach sink $sinks {
        if {[string match "*dbITerm*" $sink] && [[$sink getMTerm] getName] eq "SCD"} {
          set next [$sink getInst]
        } elseif {[string match "*dbBTerm*" $sink] && [$sink getName] eq "scan_out\[$chain\]"} {
          set next done
        }
      }
      if {$next eq "" || $length > 100000} {
        lappend broken $chain
        break
      }
      if {$next eq "done"} {
        break
      }
      incr length
      set last $next
      if {[clock_source $next] ne $expected} {
        lappend mixed "$chain:[$next getName]"
      }
      set net [[$next findITerm Q] getNet]
    }
    lappend lengths $length
    incr seen $length
    if {$last ne "" && [string match "*stage1*" [$last getName]]} {
      lappend broken "$chain ends on [$last getName]"
    }
  }
  set engine_lengths [lrange $lengths 0 14]
  set longest  [tcl::mathfunc::max {*}$engine_lengths]
  set shortest [tcl::mathfunc::min {*}$engine_lengths]
  set balance  [expr {$longest > 0 ? 100.0 * ($longest - $shortest) / $longest : 100.0}]
  verdict "scan chains" [expr {[llength $broken] == 0 && [llength $mixed] == 0 && $seen == $scan_flops && $balance <= 10.0}] \
    [format "16 chains, %d of %d scan flops, engine chains %d to %d (%.1f %%), %d mixed, broken: %s" \
      $seen $scan_flops $shortest $longest $balance [llength $mixed] [expr {[llength $broken] ? $broken : "none"}]]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures > 0} {
  puts "check_floorplan: $failures items fail"
  exit 1
}
puts "check_floorplan: every item passes"
