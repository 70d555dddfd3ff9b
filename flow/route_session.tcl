# ============================================================================
# route_session.tcl  -  detailed route and antenna passes of a changed design
# ============================================================================

# The router session of the route repair stage (route_eco.tcl), the closing
# stage (route_close.tcl) and the ECO stage (eco.tcl). It reads ROUTE_IN, routes, runs the antenna passes and
# writes ROUTE_OUT. A detailed_route that stopped on DRT-1231 leaves the
# router unable to converge in the same session (over a thousand shorts
# that no later round removes), so a pin without an access point ends the
# session with exit code 3 and its net appended to ROUTE_RELEASE, and the
# caller starts it again from the same input.
#
# Until R23 the route repair stage kept its own copy of these steps
# (route_nets.tcl, removed after R23), whose antenna passes ran five repair
# iterations each and kept the last pass (RV-18).

# With a list of the stage's own nets (ROUTE_ANTENNA_NETS), their wires are
# measured against their pins' span after the first route and after each
# antenna pass (eco_wires.tcl), so that a detour is seen at the call that
# made it (RV-23)
source [file join [file dirname [file normalize [info script]]] eco_wires.tcl]
proc measure_wires {label} {
  if {![info exists ::env(ROUTE_ANTENNA_NETS)] || $::env(ROUTE_ANTENNA_NETS) eq ""} {
    return
  }
  set input [open $::env(ROUTE_ANTENNA_NETS)]
  set names [split [string trim [read $input]] "\n"]
  close $input
  report_eco_wires $names [file rootname $::env(ROUTE_DRC)]_wires_$label.txt "stage's nets, $label"
}

proc route_open {} {
  set_thread_count $::env(NUM_CORES)
  read_db $::env(ROUTE_IN)
  set ::block [ord::get_db_block]
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_routing_layers -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_global_routing_layer_adjustment met1 0.30
  set_global_routing_layer_adjustment met2 0.25
  set_global_routing_layer_adjustment met3-met5 0.10

  # Released nets lose their wires and are routed in their guides
  set released 0
  if {[file exists $::env(ROUTE_RELEASE)]} {
    set input [open $::env(ROUTE_RELEASE)]
    foreach name [split [string trim [read $input]] "\n"] {
      set net [$::block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr released
      }
    }
    close $input
  }
  puts "route: $released released nets lose their wires"
}

# Nets with a non-default rule (the clock trunk and branches) lose their
# wires before each call and are routed whole. Given the trunk's old wires,
# the router took up both ends and left its met4 run as a point (R20a,
# R20b); routed whole from its guides, the run stayed in one piece.
proc release_rule_nets {} {
  set count 0
  foreach net [$::block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  puts "route: $count nets with a non-default rule routed whole"
}

proc route {} {
  release_rule_nets
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $::env(ROUTE_DRC) -verbose 1} message]
  set messages [utl::teeStringEnd]
  if {!$failed} {
    return
  }
  set names {}
  foreach {match name} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have} $messages] {
    set separator [string last / $name]
    set inst [$::block findInst [string range $name 0 [expr {$separator - 1}]]]
    if {$inst eq "NULL"} {
      continue
    }
    set net [[$inst findITerm [string range $name [expr {$separator + 1}] end]] getNet]
    if {$net ne "NULL"} {
      lappend names [$net getName]
    }
  }
  if {[llength $names] == 0} {
    error "detailed route failed: $message"
  }
  set output [open $::env(ROUTE_RELEASE) a]
  puts $output [join $names "\n"]
  close $output
  puts "route: pins without access point on [join $names { }], released for the next session"
  exit 3
}

# The nets over the ratio, from check_antennas' report. With a list of the
# stage's own nets (ROUTE_ANTENNA_NETS), the count of those is printed too.
proc antenna_nets {pass} {
  set report [file rootname $::env(ROUTE_DRC)]_antennas_$pass.txt
  check_antennas -report_file $report
  set input [open $report]
  set names {}
  foreach line [split [read $input] "\n"] {
    if {[regexp {^Net: (\S+)} $line -> name]} {
      lappend names $name
    }
  }
  close $input
  set own ""
  if {[info exists ::env(ROUTE_ANTENNA_NETS)] && $::env(ROUTE_ANTENNA_NETS) ne ""} {
    set listed [dict create]
    set input [open $::env(ROUTE_ANTENNA_NETS)]
    foreach name [split [string trim [read $input]] "\n"] {
      dict set listed $name 1
    }
    close $input
    set count 0
    foreach name $names {
      if {[dict exists $listed $name]} {
        incr count
      }
    }
    set own ", $count of them the stage's"
  }
  puts "antenna pass $pass: [llength $names] nets over the ratio$own"
  return $names
}

# Antenna passes on the routed wires: check, add diodes, route, while the
# count falls and at most max_passes times. Repair on routed wires adds
# diodes only; a jumper that it put on the clock trunk (clock_entry_clk)
# left that net open in R20.
#
# One repair iteration a pass, as the router asks of repair on detailed
# wires (GRT-0121): in R21's route repair stage, five iterations in one pass
# found 2, 1, 2, 3 and 7 violations and added 96 diodes. Each reroute can
# break the rule on other nets (R21: 13, 2, 1 and then 4 nets), so the pass
# with the fewest nets is the one written to ROUTE_OUT. Passes go on while
# the nets over the ratio differ from the pass before, since the router's
# repair of one net's neighbours can break the rule on another and the next
# pass mends that one (R23's closing-stage probe with the wires kept
# stopped at 1 net, 1 net); they stop when the same nets remain, since a
# further pass would repeat the last.
proc antenna_passes {max_passes} {
  # Repair needs the global router's state, which an empty incremental
  # round rebuilds from the saved guides
  global_route -start_incremental
  global_route -end_incremental -allow_congestion

  set best -1
  set previous {}
  for {set pass 1} {1} {incr pass} {
    set names [lsort [antenna_nets $pass]]
    set count [llength $names]
    if {$best < 0 || $count < $best} {
      write_db $::env(ROUTE_OUT)
      set best $count
      puts "antenna pass $pass: written as the session's result"
    }
    if {$count == 0 || $pass > $max_passes || ($pass > 1 && $names eq $previous)} {
      break
    }
    set previous $names
    repair_antennas -iterations 1 -ratio_margin 10 -allow_congestion -diode_only
    route
    measure_wires pass_$pass
  }
  puts "antenna passes: $best nets over the ratio in the result"
  return $best
}

# ----------------------------------------------------------------------------
# Session
# ----------------------------------------------------------------------------

# Every net over the ratio counts, not only the stage's own: the
# neighbours' nets that a stage routes again, and nets that the router rips
# up in its repair, break the rule too. A probe of ECO 1 on R20a's database
# ended with none of its 498 nets over the ratio and 44 nets over it in
# sign-off.
route_open
route
measure_wires first_route
write_db $::env(ROUTE_OUT)
antenna_passes $::env(ROUTE_ANTENNA_PASSES)
