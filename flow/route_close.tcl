# ============================================================================
# route_close.tcl  -  closing stage on the repaired, routed design
# ============================================================================

# The last misses of the route repair stage are mended by a scripted change
# on its routed database (route_close_fix.tcl), routed incrementally with
# antenna passes (route_session.tcl), extracted at both corners and checked
# (route_close_check.tcl). Each step runs in a session of its own, as in the
# route repair stage (route_eco.tcl). At most two rounds run; a round that
# has nothing to change ends the stage.

set results $::env(FLOW_DIR)/results
set reports $::env(FLOW_DIR)/reports

# A stopped run goes on from its last finished step (stage_journal.tcl)
source [file join [file dirname [file normalize [info script]]] stage_journal.tcl]
set resumed [journal_open 5_4_close $::env(FLOW_DIR)/stamps/close $results/5_3_eco.odb]

proc step {script settings} {
  exec env {*}$settings openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit $script \
    >@ stdout 2>@ stderr
}

set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane

proc extract {database round} {
  foreach {corner rc} {slow max fast min} {
    step flow/extract_spef.tcl [list EXTRACT_ODB=$database EXTRACT_SPEF=$::reports/5_4_close_${round}_$corner.spef \
      EXTRACT_RULES=$::rules_dir/rules.openrcx.sky130A.$rc.calibre]
  }
}

# The router starts again after each DRT-1231 from the same database, with
# the nets of the pins without access point released, at most six times
set release $reports/5_4_close_release.txt
if {!$resumed} {
  file delete -force $release
}
proc route {input output round} {
  file delete -force $output
  for {set attempt 1} {$attempt <= 6} {incr attempt} {
    set settings [list ROUTE_IN=$input ROUTE_OUT=$output ROUTE_RELEASE=$::release \
                    ROUTE_DRC=$::reports/5_4_close_drc_$round.rpt ROUTE_ANTENNA_PASSES=3]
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

proc spefs {round} {
  return [list $::reports/5_4_close_${round}_slow.spef $::reports/5_4_close_${round}_fast.spef]
}

set database $results/5_3_eco.odb
journal_step extract_0 [spefs 0] {
  extract $database 0
}
for {set round 1} {$round <= 2} {incr round} {
  set result $reports/5_4_close_round_$round.txt
  journal_step fix_$round [list $result] {
    file delete -force $result
    step flow/route_close_fix.tcl [list CLOSE_IN=$database CLOSE_OUT=$results/5_4_close_fix_$round.odb \
      CLOSE_SLOW_SPEF=$reports/5_4_close_[expr {$round - 1}]_slow.spef \
      CLOSE_FAST_SPEF=$reports/5_4_close_[expr {$round - 1}]_fast.spef \
      CLOSE_ROUND=$round CLOSE_RESULT=$result]
  }
  set input [open $result]
  lassign [read $input] changed antenna_nets left_to_router
  close $input
  if {$changed == 0 && $left_to_router == 0} {
    puts "round $round: nothing to change"
    break
  }
  journal_step route_$round [list $results/5_4_close_route_$round.odb] {
    route $results/5_4_close_fix_$round.odb $results/5_4_close_route_$round.odb $round
  }
  set database $results/5_4_close_route_$round.odb
  journal_step extract_$round [spefs $round] {
    extract $database $round
  }
  set last_round $round
}

# Checks of the last database, with its extraction, written as the stage's
# result
if {![info exists last_round]} {
  set last_round 0
}
step flow/route_close_check.tcl [list CHECK_IN=$database CHECK_OUT=$results/5_4_close.odb \
  CHECK_SLOW_SPEF=$reports/5_4_close_${last_round}_slow.spef CHECK_FAST_SPEF=$reports/5_4_close_${last_round}_fast.spef]
foreach round {1 2} {
  file delete -force $results/5_4_close_fix_$round.odb
}
