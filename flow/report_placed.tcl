# ============================================================================
# report_placed.tcl  -  timing, density, congestion and picture of a placement
# ============================================================================

set stage_input 3_5_place_dp.odb
source flow/load.tcl

set block [ord::get_db_block]
set dbu   [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]

source $platform/fastroute.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

set report [open $reports/placed.txt w]

set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
puts $report "Timing with placement parasitics, scan flops, clock gates, 5 % OCV and 0.4 ns setup uncertainty"
puts $report [format "%-26s %10.3f ns" "setup WNS (slow)" [sta::time_sta_ui [sta::worst_slack_scene $slow max]]]
puts $report [format "%-26s %10.1f ns" "setup TNS (slow)" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]]
puts $report [format "%-26s %10.3f ns" "hold WNS (fast)" [sta::time_sta_ui [sta::worst_slack_scene $fast min]]]
puts $report ""

# Failing endpoints and the worst path of each unit, by the first level of hierarchy
set path_ends [find_timing_paths -path_delay max -scenes slow -group_path_count 20000 -endpoint_path_count 1 -slack_max 0.0]
set units [dict create]
foreach path_end $path_ends {
  set endpoint [get_full_name [$path_end pin]]
  set unit [lindex [split $endpoint /] 0]
  if {[llength [split $endpoint /]] == 1} {
    set unit "(ports)"
  }
  set slack [sta::time_sta_ui [$path_end slack]]
  if {![dict exists $units $unit]} {
    set start [get_full_name [lindex [[$path_end path] pins] end]]
    dict set units $unit [list 0 0.0 $slack $start $endpoint]
  }
  lassign [dict get $units $unit] count total worst start end
  dict set units $unit [list [incr count] [expr {$total + $slack}] $worst $start $end]
}
puts $report [format "%-22s %8s %10s %9s  %s" unit failing "TNS (ns)" "WNS (ns)" "worst path"]
foreach {unit values} [lsort -stride 2 -index {1 2} -real $units] {
  lassign $values count total worst start end
  puts $report [format "%-22s %8d %10.1f %9.3f  %s -> %s" $unit $count $total $worst $start $end]
}
puts $report ""
close $report

report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded -digits 3 > $reports/placed_paths.txt

# ----------------------------------------------------------------------------
# Regions of the floorplan
# ----------------------------------------------------------------------------

foreach name {u_buf0 u_buf1 u_buf2 u_buf3 u_met0 u_met1 u_met2 u_fftmem} {
  set box [[$block findInst $name/u_sram] getBBox]
  set left($name)   [expr {[$box xMin] / $dbu}]
  set bottom($name) [expr {[$box yMin] / $dbu}]
  set right($name)  [expr {[$box xMax] / $dbu}]
  set top($name)    [expr {[$box yMax] / $dbu}]
}
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / $dbu}]
set core_ly [expr {[$core yMin] / $dbu}]
set core_ux [expr {[$core xMax] / $dbu}]
set core_uy [expr {[$core yMax] / $dbu}]

# Each region by its west, south, east and north edge
set regions [list \
  "whole core"            $core_lx                    $core_ly        $core_ux                    $core_uy \
  "band"                  $core_lx                    $top(u_buf2)    $left(u_met1)               $bottom(u_buf0) \
  "strip north of FFT"    $left(u_fftmem)             $top(u_fftmem)  $right(u_fftmem)            $bottom(u_buf1) \
  "strip south of FFT"    $left(u_fftmem)             $top(u_buf3)    $right(u_fftmem)            $bottom(u_fftmem) \
  "channel buf0-buf1"     $right(u_buf0)              $bottom(u_buf0) $left(u_buf1)               $core_uy \
  "channel buf2-buf3"     $right(u_buf2)              $core_ly        $left(u_buf3)               $top(u_buf2) \
  "trunk channel"         $right(u_buf1)              $bottom(u_buf1) $left(u_met0)               $core_uy \
  "AHB-Lite mouth"        $right(u_buf3)              $core_ly        $left(u_met2)               $top(u_buf3) \
  "pin strip, AHB-Lite"   $right(u_buf3)              $core_ly        $left(u_met2)               [expr {$core_ly + 40}] \
  "pin strip, west"       $core_lx                    $top(u_buf2)    [expr {$core_lx + 40}]      $bottom(u_buf0) \
  "gap 1"                 $left(u_met0)               $top(u_met1)    $right(u_met0)              $bottom(u_met0) \
  "gap 1 west mouth"      [expr {$left(u_met0) - 30}] $top(u_met1)    [expr {$left(u_met0) + 30}] $bottom(u_met0) \
  "gap 2"                 $left(u_met1)               $top(u_met2)    $right(u_met1)              $bottom(u_met1) \
  "gap 2 west mouth"      [expr {$left(u_met1) - 30}] $top(u_met2)    [expr {$left(u_met1) + 30}] $bottom(u_met1) \
  "column north channel"  $left(u_met0)               $top(u_met0)    $core_ux                    $core_uy \
  "column south channel"  $left(u_met2)               $core_ly        $core_ux                    $bottom(u_met2) \
  "column east channel"   $right(u_met0)              $core_ly        $core_ux                    $core_uy]

# ----------------------------------------------------------------------------
# Density
# ----------------------------------------------------------------------------

# Cell area over row area, by region and in 100 um bins, taps and ties included
set bin 100.0
set columns [expr {int(ceil(($core_ux - $core_lx) / $bin))}]
set lines   [expr {int(ceil(($core_uy - $core_ly) / $bin))}]
foreach {name lx ly ux uy} $regions {
  set region_cells($name) 0.0
  set region_rows($name)  0.0
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box  [$inst getBBox]
  set area [expr {[$box getDX] * [$box getDY] / $dbu / $dbu}]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set key [expr {int(($x - $core_lx) / $bin)}],[expr {int(($y - $core_ly) / $bin)}]
  set bin_cells($key) [expr {[info exists bin_cells($key)] ? $bin_cells($key) + $area : $area}]
  foreach {name lx ly ux uy} $regions {
    if {$x >= $lx && $x < $ux && $y >= $ly && $y < $uy} {
      set region_cells($name) [expr {$region_cells($name) + $area}]
    }
  }
}

foreach row [$block getRows] {
  set box [$row getBBox]
  set row_lx [expr {[$box xMin] / $dbu}]
  set row_ux [expr {[$box xMax] / $dbu}]
  set height [expr {[$box dy] / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set line [expr {int(($y - $core_ly) / $bin)}]
  for {set column 0} {$column < $columns} {incr column} {
    set width [expr {min($row_ux, $core_lx + ($column + 1) * $bin) - max($row_lx, $core_lx + $column * $bin)}]
    if {$width > 0} {
      set key $column,$line
      set bin_rows($key) [expr {[info exists bin_rows($key)] ? $bin_rows($key) + $width * $height : $width * $height}]
    }
  }
  foreach {name lx ly ux uy} $regions {
    set width [expr {min($row_ux, $ux) - max($row_lx, $lx)}]
    if {$width > 0 && $y >= $ly && $y < $uy} {
      set region_rows($name) [expr {$region_rows($name) + $width * $height}]
    }
  }
}

set density_report [open $reports/placed_density.txt w]
puts $density_report [format "%-24s %12s %12s %8s" region "cells (um2)" "rows (um2)" density]
foreach {name lx ly ux uy} $regions {
  puts $density_report [format "%-24s %12.0f %12.0f %7.1f%%" $name $region_cells($name) $region_rows($name) \
    [expr {$region_rows($name) > 0 ? 100.0 * $region_cells($name) / $region_rows($name) : 0.0}]]
}

# Bins with less than a tenth of their area in rows show as a dot
puts $density_report ""
puts $density_report "Density in [expr {int($bin)}] um bins, percent, north up"
for {set line [expr {$lines - 1}]} {$line >= 0} {incr line -1} {
  set text ""
  for {set column 0} {$column < $columns} {incr column} {
    set key $column,$line
    if {[info exists bin_rows($key)] && $bin_rows($key) > 0.1 * $bin * $bin} {
      set cells [expr {[info exists bin_cells($key)] ? $bin_cells($key) : 0.0}]
      append text [format "%4.0f" [expr {100.0 * $cells / $bin_rows($key)}]]
    } else {
      append text "   ."
    }
  }
  puts $density_report $text
}
close $density_report

# ----------------------------------------------------------------------------
# Global-route congestion
# ----------------------------------------------------------------------------

# A quick global route for the congestion figure only. The clock nets wait
# for their tree, so nets of over 300 pins are left out.
file delete -force $reports/placed_congestion.rpt
utl::teeStringBegin
global_route -allow_congestion -verbose -congestion_iterations 10 -skip_large_fanout_nets 300 \
  -congestion_report_file $reports/placed_congestion.rpt
set route_messages [utl::teeStringEnd]

# Overflowed edges of the global-route grid, and their overflow, by region.
# The router writes no report when nothing overflows, which its own total
# must then confirm.
set edges {}
if {[file exists $reports/placed_congestion.rpt]} {
  set rpt [open $reports/placed_congestion.rpt]
  while {[gets $rpt line] >= 0} {
    if {[regexp {overflow:([0-9]+)} $line -> overflow]} {
      set edge_overflow $overflow
    }
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      lappend edges [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}] $edge_overflow]
    }
  }
  close $rpt
} elseif {![regexp {\nTotal\s+[0-9]+\s+[0-9]+\s+[0-9.]+%\s+[0-9]+ /\s+[0-9]+ /\s+0\s*\n} $route_messages]} {
  error "the global route wrote no congestion report and does not state a total overflow of 0"
}

set congestion_report [open $reports/placed_congestion.txt w]
puts $congestion_report [format "%-24s %10s %10s" region "edges" "overflow"]
foreach {name lx ly ux uy} $regions {
  set count 0
  set total 0
  foreach edge $edges {
    lassign $edge x y overflow
    if {$x >= $lx && $x < $ux && $y >= $ly && $y < $uy} {
      incr count
      incr total $overflow
    }
  }
  puts $congestion_report [format "%-24s %10d %10d" $name $count $total]
}
close $congestion_report

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

write_def $results/3_5_place_dp.def

foreach name {placed.txt placed_density.txt placed_congestion.txt} {
  puts [exec cat $reports/$name]
}
