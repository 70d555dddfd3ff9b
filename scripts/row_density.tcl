# ============================================================================
# row_density.tcl  -  cell area in the rows of a database, by cell kind
# ============================================================================
#
# Reads REPORT_ODB and prints the area of every standard cell (taps, diodes
# and buffers included, fill and SRAMs not) over the area of the rows, the
# area and count of each kind of cell, and the densest 50 um squares. It is
# a report for the run records, not a check.

if {![info exists ::env(REPORT_ODB)] || ![file exists $::env(REPORT_ODB)]} {
  error "row_density: no database in REPORT_ODB"
}
read_db $::env(REPORT_ODB)
set block [ord::get_db_block]
set dbu   [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set bin   50.0

# Row area, by 50 um square
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y  [expr {[$box yMin] / $dbu}]
  set h  [expr {([$box yMax] - [$box yMin]) / $dbu}]
  set x1 [expr {[$box xMax] / $dbu}]
  for {set x [expr {[$box xMin] / $dbu}]} {$x < $x1} {set x [expr {$x + $bin}]} {
    set w   [expr {min($bin, $x1 - $x)}]
    set key "[expr {int($x / $bin)}],[expr {int($y / $bin)}]"
    if {![info exists rows($key)]} {
      set rows($key) 0.0
      set cells($key) 0.0
    }
    set rows($key) [expr {$rows($key) + $w * $h}]
    set row_area   [expr {$row_area + $w * $h}]
  }
}

# Cell area, by kind (the master's name without its drive strength)
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {__fill_} [$master getName]]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  regsub {^sky130_fd_sc_hd__} [$master getName] "" kind
  regsub {_[0-9]+$} $kind "" kind
  if {![info exists kind_area($kind)]} {
    set kind_area($kind)  0.0
    set kind_count($kind) 0
  }
  set kind_area($kind)  [expr {$kind_area($kind) + $area}]
  incr kind_count($kind)
  set cell_area [expr {$cell_area + $area}]
  set box [$inst getBBox]
  set key "[expr {int([$box xMin] / $dbu / $bin)}],[expr {int([$box yMin] / $dbu / $bin)}]"
  if {[info exists cells($key)]} {
    set cells($key) [expr {$cells($key) + $area}]
  }
}

puts [format "database   %s" $::env(REPORT_ODB)]
puts [format "cells      %.0f um2 in rows of %.0f um2, density %.1f%%" $cell_area $row_area [expr {100.0 * $cell_area / $row_area}]]
puts ""
puts "largest kinds"
set kinds {}
foreach kind [array names kind_area] {
  lappend kinds [list $kind $kind_area($kind) $kind_count($kind)]
}
foreach entry [lrange [lsort -real -decreasing -index 1 $kinds] 0 14] {
  puts [format "  %-14s %10.0f um2 %7d cells" {*}$entry]
}

puts ""
puts [format "densest %.0f um squares with at least half their area in rows (x, y of the lower-left corner)" $bin]
set squares {}
foreach key [array names rows] {
  if {$rows($key) >= 0.5 * $bin * $bin} {
    lassign [split $key ,] i j
    lappend squares [list [expr {$cells($key) / $rows($key)}] [expr {$i * $bin}] [expr {$j * $bin}]]
  }
}
set crowded 0
foreach square $squares {
  if {[lindex $square 0] > 0.75} {
    incr crowded
  }
}
foreach square [lrange [lsort -real -decreasing -index 0 $squares] 0 9] {
  puts [format "  %5.1f%%  at %6.0f %6.0f" [expr {100.0 * [lindex $square 0]}] [lindex $square 1] [lindex $square 2]]
}
puts [format "%d of %d squares above 75%%" $crowded [llength $squares]]
