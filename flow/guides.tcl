# ============================================================================
# guides.tcl  -  incremental global route with whole guides on a routed design
# ============================================================================

# Antenna repair on routed wires connects a diode to a net after its global
# route, so that the net's saved guides do not reach the diode's pin. Repair
# that builds a buffer tree from the global routes then stops (R20c, round 2
# of the route repair stage: RSZ-0074 on u_sort/net4270, a route to 6 of 7
# pins). Every net with a diode is therefore routed again globally, which
# rewrites its guides and leaves its detailed wires as they are. It runs
# before parasitics are estimated or read: an incremental round opened after
# this one stops on EST-0104 once they are.
proc refresh_guides {} {
  global_route -start_incremental
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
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
      dict set nets [$net getName] 1
    }
  }
  global_route -end_incremental -allow_congestion
  puts "guides: [dict size $nets] nets with a diode routed again globally"
}
