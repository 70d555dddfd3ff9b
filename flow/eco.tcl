# ============================================================================
# eco.tcl  -  functional ECO on the routed database
# ============================================================================

# The stage runs as a chain of OpenROAD sessions, each reading the files
# that the one before wrote: the patch, placement, first repair and global
# route (eco_patch.tcl), the router (route_session.tcl), up to two rounds of
# extraction and repair on the routed wires (eco_route_repair.tcl), the
# split of antenna nets with diodes (eco_close.tcl) and the cell count, fill
# and views (eco_finish.tcl). A detailed_route that stopped on DRT-1231
# cannot go on in its session (route_session.tcl), which is one reason for the
# chain. A stage that was stopped goes on from its last finished session
# (stage_journal.tcl), under a key made of the stage's scripts, the patch,
# the copy's flow settings and constraints, the base's extraction and scan
# chains, the settings below and the base database.

set results  $::env(FLOW_DIR)/results
set reports  $::env(FLOW_DIR)/reports
set eco_name $::env(ECO_NAME)
file mkdir $results $reports

# The stage's own scripts lie beside this one, which may be newer than the copy's
set eco_scripts [file dirname [file normalize [info script]]]

proc step {script settings} {
  set script [file join $::eco_scripts $script]
  exec env {*}$settings openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit $script \
    >@ stdout 2>@ stderr
}

# The journal's key. The ECO's folder has no content stamp of the base's
# kind, so the stage writes its own from everything that its sessions read
# apart from the base database, which is the journal's input.
source [file join $eco_scripts stage_journal.tcl]
set key_files {}
foreach script {eco.tcl eco_patch.tcl route_session.tcl eco_route_repair.tcl eco_close.tcl eco_finish.tcl
                guides_kept.tcl guides_direct.tcl eco_wires.tcl extract_spef.tcl stage_journal.tcl} {
  lappend key_files [file join $eco_scripts $script]
}
lappend key_files $::env(ECO_PATCH) $::env(ECO_BASE_CHAINS) flow/config.mk flow/load.tcl \
  {*}[lsort [glob constraints/*.sdc]]
foreach spef {ECO_SLOW_SPEF ECO_FAST_SPEF} {
  if {[info exists ::env($spef)] && $::env($spef) ne ""} {
    lappend key_files $::env($spef)
  }
}
set key_text ""
foreach file $key_files {
  if {![file exists $file]} {
    error "the ECO stage reads $file, which does not exist"
  }
  append key_text "[lindex [exec sha256sum $file] 0] [file tail $file]\n"
}
foreach setting {ECO_NAME ECO_CELL_LIMIT ECO_RESERVE_RADIUS NUM_CORES} {
  append key_text "$setting=$::env($setting)\n"
}
set output [open $results/6_eco.key w]
puts -nonewline $output $key_text
close $output
set resumed [journal_open 6_eco $results/6_eco.key $results/6_0_base.odb]

# The patch, placement, first repair and global route
journal_step patch [list $results/6_1_eco_grt.odb $reports/6_eco_nets.txt $reports/6_eco_start.tcl] {
  step eco_patch.tcl {}
}

# The router starts again after each DRT-1231 from the same database, with
# the nets of the pins that lost their access released
set release $reports/6_eco_release.txt
if {!$resumed} {
  file delete -force $release
}
proc route {input output} {
  file delete -force $output
  for {set attempt 1} {$attempt <= 6} {incr attempt} {
    set settings [list ROUTE_IN=$input ROUTE_OUT=$output ROUTE_RELEASE=$::release \
                    ROUTE_DRC=$::reports/[file rootname [file tail $output]]_drc.rpt \
                    ROUTE_ANTENNA_NETS=$::reports/6_eco_nets.txt ROUTE_ANTENNA_PASSES=3]
    if {![catch {step route_session.tcl $settings}]} {
      return
    }
    if {[lindex $::errorCode 0] ne "CHILDSTATUS" || [lindex $::errorCode 2] != 3} {
      error "the router failed: $::errorInfo"
    }
    puts "route attempt $attempt: pins without access point, started again"
  }
  error "the router stopped on DRT-1231 six times"
}

set routed $results/6_2_eco_route.odb
journal_step route [list $routed] {
  route $results/6_1_eco_grt.odb $routed
}

# Repair on the routed wires (RV-23): the stage's first repair reads
# placement estimates, and the routed nets can run far longer than their
# pins' span. Each round extracts the routed database at both corners,
# repairs the ECO's nets (eco_route_repair.tcl) and routes the changed ones
# again, at most twice.
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
for {set round 1} {$round <= 2} {incr round} {
  foreach {corner rc} {slow max fast min} {
    journal_step extract_${round}_$corner [list $reports/6_2_eco_${round}_$corner.spef] {
      step extract_spef.tcl [list EXTRACT_ODB=$routed EXTRACT_SPEF=$reports/6_2_eco_${round}_$corner.spef \
        EXTRACT_RULES=$rules_dir/rules.openrcx.sky130A.$rc.calibre]
    }
  }
  set result $reports/6_2_eco_repair_$round.txt
  journal_step repair_$round [list $result] {
    file delete -force $result
    step eco_route_repair.tcl [list REPAIR_IN=$routed REPAIR_OUT=$results/6_2_eco_repair_$round.odb \
      REPAIR_SLOW_SPEF=$reports/6_2_eco_${round}_slow.spef REPAIR_FAST_SPEF=$reports/6_2_eco_${round}_fast.spef \
      REPAIR_ROUND=$round REPAIR_RESULT=$result ECO_START=$reports/6_eco_start.tcl \
      ECO_NETS=$reports/6_eco_nets.txt ECO_NAME=$eco_name]
  }
  set input [open $result]
  lassign [read $input] setup hold changed rerouted_nets
  close $input
  puts "ECO repair round $round: setup [format %.3f $setup] ns, hold [format %.3f $hold] ns before; $changed cells changed, $rerouted_nets nets routed again"
  if {$rerouted_nets == 0} {
    break
  }
  set routed $results/6_2_eco_reroute_$round.odb
  journal_step reroute_$round [list $routed] {
    route $results/6_2_eco_repair_$round.odb $routed
  }
}

# Nets over the antenna ratio that carry diodes, which the router's antenna
# passes cannot repair, are split and routed once more (eco_close.tcl)
journal_step split [list $reports/6_eco_close.txt] {
  file delete -force $reports/6_eco_close.txt
  step eco_close.tcl [list CLOSE_IN=$routed CLOSE_OUT=$results/6_3_eco_split.odb \
    CLOSE_RESULT=$reports/6_eco_close.txt ECO_NAME=$eco_name]
}
set input [open $reports/6_eco_close.txt]
set splits [string trim [read $input]]
close $input
if {$splits > 0} {
  set routed $results/6_4_eco_close.odb
  journal_step split_route [list $routed] {
    route $results/6_3_eco_split.odb $routed
  }
}

step eco_finish.tcl [list ECO_ROUTED=$routed ECO_START=$reports/6_eco_start.tcl]
