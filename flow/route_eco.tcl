# ============================================================================
# route_eco.tcl  -  timing repair on the routed, extracted design
# ============================================================================

# Each step runs in a session of its own and hands on a database. Extraction
# reorders the wires in memory, so that the router cannot read some of them
# back (DRT-1010), and a router stopped by DRT-1231 cannot go on in its
# session (route_session.tcl).

set results $::env(FLOW_DIR)/results
set reports $::env(FLOW_DIR)/reports

# A stopped run goes on from its last finished step (stage_journal.tcl)
source [file join [file dirname [file normalize [info script]]] stage_journal.tcl]
set resumed [journal_open 5_3_eco $::env(FLOW_DIR)/stamps/eco $results/5_2_route.odb]

proc step {script settings} {
  exec env {*}$settings openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit $script \
    >@ stdout 2>@ stderr
}

# Each corner is extracted with the kit's rules of its RC, maximum at the
# slow corner and minimum at the fast one. One nominal extraction for both
# left R20 at setup +0.072 ns here and -0.091 ns in sign-off.
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane

proc extract {database round} {
  foreach {corner rc} {slow max fast min} {
    step flow/extract_spef.tcl [list EXTRACT_ODB=$database EXTRACT_SPEF=$::reports/5_3_eco_${round}_$corner.spef \
      EXTRACT_RULES=$::rules_dir/rules.openrcx.sky130A.$rc.calibre]
  }
}

# Route from a database, starting again after each DRT-1231 from the same
# database with the nets of the pins without access point released, at most
# six times. A start from the router's own output stopped on DRT-0206 (R20).
# The list of released nets holds for all rounds: the routers of R20a,
# R20b and R20c each stopped on the same reset pin of u_sort/cand_mag[40]
# in their first call, after eight minutes of pin access.
set release $reports/5_3_eco_release.txt
if {!$resumed} {
  file delete -force $release
}
proc route {input output round} {
  set release $::release
  file delete -force $output
  for {set attempt 1} {$attempt <= 6} {incr attempt} {
    set settings [list ROUTE_IN=$input ROUTE_OUT=$output ROUTE_RELEASE=$release \
                    ROUTE_DRC=$::reports/5_3_eco_drc_$round.rpt ROUTE_ANTENNA_PASSES=5]
    if {![catch {step flow/route_session.tcl $settings}]} {
      return
    }
    if {[lindex $::errorCode 0] ne "CHILDSTATUS" || [lindex $::errorCode 2] != 3} {
      error "the router failed in round $round: $::errorInfo"
    }
    puts "round $round, route attempt $attempt: pins without access point, started again"
  }
  error "the router stopped on DRT-1231 six times in round $round"
}

# Repair rounds
proc spefs {round} {
  return [list $::reports/5_3_eco_${round}_slow.spef $::reports/5_3_eco_${round}_fast.spef]
}

set database $results/5_2_route.odb
journal_step extract_0 [spefs 0] {
  extract $database 0
}
set changed_total 0
# A fourth round only reports the timing of the third
for {set round 1} {$round <= 4} {incr round} {
  set result $reports/5_3_eco_round_$round.txt
  journal_step repair_$round [list $result] {
    file delete -force $result
    step flow/route_eco_repair.tcl [list REPAIR_IN=[file tail $database] REPAIR_OUT=$results/5_3_eco_repair_$round.odb \
      REPAIR_SLOW_SPEF=$reports/5_3_eco_[expr {$round - 1}]_slow.spef \
      REPAIR_FAST_SPEF=$reports/5_3_eco_[expr {$round - 1}]_fast.spef REPAIR_ROUND=$round REPAIR_RESULT=$result]
  }
  set input [open $result]
  lassign [read $input] setup hold changed rerouted loop
  close $input
  if {$rerouted == 0} {
    break
  }
  incr changed_total $changed
  journal_step route_$round [list $results/5_3_eco_route_$round.odb] {
    route $results/5_3_eco_repair_$round.odb $results/5_3_eco_route_$round.odb $round
  }
  set database $results/5_3_eco_route_$round.odb
  journal_step extract_$round [spefs $round] {
    extract $database $round
  }
}
puts "$changed_total cells added or resized on the routed design"

# Checks of the last database, written as the stage's result
step flow/route_eco_check.tcl [list CHECK_IN=$database CHECK_OUT=$results/5_3_eco.odb]
foreach round {1 2 3} {
  file delete -force $results/5_3_eco_repair_$round.odb
}
