# ============================================================================
# guides_kept.tcl  -  guide refresh that keeps the detailed wires
# ============================================================================

# Antenna repair on routed wires connects a diode to a net after its global
# route, so that the net's saved guides do not reach the diode's pin. Repair
# that builds a buffer tree from the global routes then stops (R20c, round 2
# of the route repair stage: RSZ-0074 on u_sort/net4270, a route to 6 of 7
# pins). Every net with a diode is therefore marked for the incremental
# global router, which rewrites its guides. It runs before parasitics are
# estimated or read: an incremental round opened after this one stops on
# EST-0104 once they are.
#
# The incremental router destroys the detailed wires of every net that it
# routes again: a probe on R23's route repair database found 7,783 diode pins on
# 1,407 nets, each net with its wires before -end_incremental and none
# after. Every session that refreshes the guides therefore sends some 1,400
# untouched nets back to the detailed router, which routes them afresh and
# breaks the antenna rule on about ten of them (RV-19).
#
# This version holds each of those wires apart from its net while the
# global router runs and gives it back afterwards, so that the router
# session routes only the nets that the stage changed. A net whose wire the
# global router gave a new one keeps the held wire. The probe: the same
# 1,407 nets refreshed, every wire back with its length and shape count
# unchanged, and check_antennas at the same four nets.
#
# Every stage after detailed routing uses it: the ECO stages from R23, the
# base's route repair and closing stages from R24. Until R23 those ran the
# version without the hold (guides.tcl, removed after R23).
proc refresh_guides_kept {} {
  global_route -start_incremental
  set block [ord::get_db_block]
  set nets [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_ANTENNACELL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      # Disconnecting and connecting the pin again marks the net for the
      # incremental router
      $iterm disconnect
      $iterm connect $net
      dict set nets [$net getName] $net
    }
  }
  set held {}
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $wire detach
      lappend held [list $net $wire]
    }
  }
  global_route -end_incremental -allow_congestion
  foreach pair $held {
    lassign $pair net wire
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $wire attach $net
  }
  puts "guides: [dict size $nets] nets with a diode routed again globally, [llength $held] detailed wires kept"
}
