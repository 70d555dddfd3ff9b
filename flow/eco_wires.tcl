# ============================================================================
# eco_wires.tcl  -  length of an ECO's nets against their pins' span
# ============================================================================

# In R23, ECO 2's new nets were routed 5 to 13 times their pins'
# half-perimeter (RV-23), and whether the global route or the detailed
# router made the detours was not read. These procedures measure each
# listed net three ways: the half-perimeter of its pins, the length of its
# guides (the global route, from the database) and the length of its
# detailed wires. The report lists every net, so that a stage's record can
# name where the detours arise.

# Half-perimeter of the net's pins, in database units
proc net_hpwl {net} {
  set first 1
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$first} {
      lassign [list $x $x $y $y] x0 x1 y0 y1
      set first 0
    } else {
      set x0 [expr {min($x0, $x)}]
      set x1 [expr {max($x1, $x)}]
      set y0 [expr {min($y0, $y)}]
      set y1 [expr {max($y1, $y)}]
    }
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      set box [$pin getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$first} {
        lassign [list $x $x $y $y] x0 x1 y0 y1
        set first 0
      } else {
        set x0 [expr {min($x0, $x)}]
        set x1 [expr {max($x1, $x)}]
        set y0 [expr {min($y0, $y)}]
        set y1 [expr {max($y1, $y)}]
      }
    }
  }
  if {$first} {
    return 0
  }
  return [expr {($x1 - $x0) + ($y1 - $y0)}]
}

# Length of the net's guides on routing layers: each guide box spans one
# global-route cell across and its length along, so a box adds its longer
# side less one cell
proc net_guide_length {net gcell} {
  set length 0
  foreach guide [$net getGuides] {
    set layer [$guide getLayer]
    if {[$layer getRoutingLevel] < 2} {
      continue
    }
    set box [$guide getBox]
    set span [expr {max([$box xMax] - [$box xMin], [$box yMax] - [$box yMin]) - $gcell}]
    if {$span > 0} {
      incr length $span
    }
  }
  return $length
}

# Length of the net's detailed wires, in database units: the sum of the
# centre-line lengths of its segments. dbWire's getLength returns an
# unconverted uint64_t pointer in OpenROAD's Tcl binding, not a number, so
# that every routed net stopped report_eco_wires at its format (a probe on
# R24's 5_2_route.odb). Summed over every signal net of that database, the
# segments give 3,462,067 um against the router's 3,462,356 um. The
# iterator is made once a session: deleting one after use corrupted the
# heap in the same probe.
proc net_wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  if {![info exists ::wire_path_iterator]} {
    set ::wire_path_iterator [odb::dbWirePathItr]
    set ::wire_path          [odb::dbWirePath]
    set ::wire_path_shape    [odb::dbWirePathShape]
  }
  $::wire_path_iterator begin $wire
  set length 0
  while {[$::wire_path_iterator getNextPath $::wire_path]} {
    while {[$::wire_path_iterator getNextShape $::wire_path_shape]} {
      set shape [$::wire_path_shape cget -shape]
      if {![$shape isVia]} {
        incr length [$shape getLength]
      }
    }
  }
  return $length
}

# The global-route cell's size, from the guides of any net with a guide
proc guide_cell_size {block} {
  set sizes {}
  foreach net [$block getNets] {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend sizes [expr {min([$box xMax] - [$box xMin], [$box yMax] - [$box yMin])}]
    }
    if {[llength $sizes] >= 100} {
      break
    }
  }
  if {[llength $sizes] == 0} {
    error "no net has a guide, so the guide cell size is not known"
  }
  return [lindex [lsort -integer $sizes] 0]
}

# Writes one line per net that exists and returns the count of nets whose
# guides or wires exceed twice the half-perimeter plus 100 um
proc report_eco_wires {names report title} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set gcell [guide_cell_size $block]
  set output [open $report w]
  puts $output "# $title"
  puts $output [format "%-48s %6s %10s %10s %10s %s" net pins hpwl_um guide_um wire_um flag]
  set long 0
  set total 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
      continue
    }
    incr total
    set hpwl  [net_hpwl $net]
    set guide [net_guide_length $net $gcell]
    set wire  [net_wire_length $net]
    set limit [expr {2 * $hpwl + 100 * $dbu}]
    set flag ""
    if {$guide > $limit} {
      append flag " guide"
    }
    if {$wire > $limit} {
      append flag " wire"
    }
    if {$flag ne ""} {
      incr long
    }
    puts $output [format "%-48s %6d %10.1f %10.1f %10.1f%s" $name \
      [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}] \
      [expr {$hpwl / double($dbu)}] [expr {$guide / double($dbu)}] [expr {$wire / double($dbu)}] $flag]
  }
  close $output
  puts "wires ($title): $total nets, $long with guides or wires over twice the half-perimeter plus 100 um (report [file tail $report])"
  return $long
}
