# ============================================================================
# eco_route.tcl  -  detailed route and antenna repair of an ECO
# ============================================================================

# As route_nets.tcl, in a session of its own that ends with exit code 3 on
# a pin without an access point. Antenna repair acts on every net, so it
# runs only while a net of the ECO breaks the rule.

set_thread_count $::env(NUM_CORES)
read_db $::env(ROUTE_IN)

set block [ord::get_db_block]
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
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr released
    }
  }
  close $input
}
puts "route: $released released nets lose their wires"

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

route
write_db $::env(ROUTE_OUT)

# Repair on routed wires adds diodes only. A jumper that it put on the
# clock trunk (clock_entry_clk) left that net open in R20.

# Antenna repair needs the global router's state, which an empty
# incremental round rebuilds from the saved guides
global_route -start_incremental
global_route -end_incremental -allow_congestion

set eco_nets [dict create]
set input [open $::env(ROUTE_ANTENNA_NETS)]
foreach name [split [string trim [read $input]] "\n"] {
  dict set eco_nets $name 1
}
close $input

# Every net over the ratio counts, not only the ECO's: the neighbours'
# nets that the stage routes again, and nets that the router rips up in its
# repair, break the rule too. A probe of ECO 1 on R20a's database ended with
# none of its 498 nets over the ratio and 44 nets over it in sign-off. The
# diodes count among the ECO's added cells.
proc antennas {pass} {
  set report [file rootname $::env(ROUTE_DRC)]_antennas_$pass.txt
  set total [check_antennas -report_file $report]
  set input [open $report]
  set count 0
  foreach line [split [read $input] "\n"] {
    if {[regexp {^Net: (\S+)} $line -> name] && [dict exists $::eco_nets $name]} {
      incr count
    }
  }
  close $input
  puts "antenna pass $pass: $total nets over the ratio, $count of them the ECO's"
  return $total
}

set previous -1
for {set pass 1} {$pass <= 3} {incr pass} {
  set violations [antennas $pass]
  if {$violations == 0 || ($previous >= 0 && $violations >= $previous)} {
    break
  }
  set previous $violations
  repair_antennas -ratio_margin 10 -allow_congestion -diode_only
  route
  write_db $::env(ROUTE_OUT)
}
