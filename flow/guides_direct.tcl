# ============================================================================
# guides_direct.tcl  -  guides over the pins' box for detoured nets
# ============================================================================

# After detailed routing, the incremental global router sees the sorter's
# spot full, since the first global route filled it to its capacity, and
# sends a net that must cross it the long way round. In R24's route repair
# stage, u_sort/net9474 (4 pins within 335 x 29 um) got 2,663 um of guides
# that ran down to the core's bottom edge, along it to the east edge and
# back, and the detailed router followed them (2,646 um of wire). Five such
# nets read 4.7 to 8.4 times their pins' half-perimeter, two of them the
# outputs of long-wire buffers that the repair had put in for slew, and one
# a register output that no larger cell could drive (2.38 ns against the
# limit of 1.5 ns after the closing stage).
#
# A net whose pins span at most 600 um of half-perimeter and whose new
# guides, or wires where it has them, exceed three times that plus 100 um
# is given guides over its pins' bounding box, one global-route cell wider
# on each side, on every layer from li1 to the top routing layer, and loses
# its wires. The detailed router, which sees the real tracks rather than
# the global router's estimate of them, then routes it inside that box. A
# probe on R24's route repair result gave four such nets these guides and
# routed them in one router call of 19 minutes at 4 threads, to 399, 392,
# 574 and 425 um of wire (from 2,757, 2,646, 2,330 and 2,666 um), with no
# marker and no net over the antenna ratio left. With the first bound,
# twice the half-perimeter plus 100 um and no bound on the span, R25's first
# route repair round gave 51 nets their box, trees 1.6 mm wide among them,
# and its router stood at 3,299 markers after ten rounds where R24's had
# 312; the bounds above take 22 of those nets.
#
# Needs eco_wires.tcl (net_hpwl, net_guide_length, guide_cell_size).

# Nets whose pins span more than this (um of half-perimeter) keep their
# guides
set ::direct_guides_span 600

proc direct_guides {names} {
  set block [ord::get_db_block]
  set tech  [[ord::get_db] getTech]
  set dbu   [$block getDbUnitsPerMicron]
  set gcell [guide_cell_size $block]
  set die   [$block getDieArea]
  set top   [$tech findLayer $::env(MAX_ROUTING_LAYER)]
  set layers {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= [$top getRoutingLevel]} {
      lappend layers $layer
    }
  }
  set checked 0
  set given {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" ||
        [$net getNonDefaultRule] ne "NULL" || [llength [$net getGuides]] == 0} {
      continue
    }
    incr checked
    # A net with wires is judged by them, since its guides may already be
    # a box of this kind; one without, by the guides just made
    set hpwl   [net_hpwl $net]
    set length [net_wire_length $net]
    set kind   wire
    if {$length == 0} {
      set length [net_guide_length $net $gcell]
      set kind   guides
    }
    if {$hpwl > $::direct_guides_span * $dbu || $length <= 3 * $hpwl + 100 * $dbu} {
      continue
    }
    set boxes {}
    foreach iterm [$net getITerms] {
      lappend boxes [$iterm getBBox]
    }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        lappend boxes [$pin getBBox]
      }
    }
    set x0 [[lindex $boxes 0] xMin]
    set y0 [[lindex $boxes 0] yMin]
    set x1 [[lindex $boxes 0] xMax]
    set y1 [[lindex $boxes 0] yMax]
    foreach box $boxes {
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
    # On the global-route grid, one cell wider on each side, inside the die
    set x0 [expr {max([$die xMin], ($x0 / $gcell - 1) * $gcell)}]
    set y0 [expr {max([$die yMin], ($y0 / $gcell - 1) * $gcell)}]
    set x1 [expr {min([$die xMax], ($x1 / $gcell + 2) * $gcell)}]
    set y1 [expr {min([$die yMax], ($y1 / $gcell + 2) * $gcell)}]
    # A net that has these guides already keeps what the router made of them
    set same 1
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      if {[$box xMin] != $x0 || [$box yMin] != $y0 || [$box xMax] != $x1 || [$box yMax] != $y1} {
        set same 0
        break
      }
    }
    if {$same} {
      continue
    }
    $net clearGuides
    foreach layer $layers {
      odb::dbGuide_create $net $layer $layer [odb::new_Rect $x0 $y0 $x1 $y1] 0
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend given [format "%s (%.0f um of %s for %.0f um)" $name \
                     [expr {$length / double($dbu)}] $kind [expr {$hpwl / double($dbu)}]]
  }
  puts "direct guides: [llength $given] of $checked nets over three times their half-perimeter plus 100 um\
 given their pins' box[expr {[llength $given] ? ": [join $given {, }]" : ""}]"
  return [llength $given]
}
