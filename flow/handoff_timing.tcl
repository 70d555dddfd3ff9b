# ============================================================================
# handoff_timing.tcl  -  Liberty model, timing report or SDC of a revision
# ============================================================================

set task    $::env(HANDOFF_TASK)
set out     $::env(HANDOFF_OUT)
set corners $::env(HANDOFF_CORNERS)
set design  $::env(DESIGN_NAME)

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# The Liberty model and the report each load one corner. With several loaded,
# write_timing_model gives every corner the slow clock-to-output, which would
# hide hold misses at the top.
if {$task in {model report} && [llength $corners] != 1} {
  error "task $task takes one corner, not '$corners'"
}

# The SRAMs have only a typical view, which every corner reads
proc read_corner_liberty {corner args} {
  read_liberty {*}$args $::env(HANDOFF_KIT_LIB_DIR)/sky130_fd_sc_hd__$corner.lib
  foreach lib $::env(HANDOFF_MACRO_LIBS) {
    read_liberty {*}$args $lib
  }
}

if {[llength $corners] == 1} {
  read_corner_liberty $corners
} else {
  define_corners {*}$corners
  foreach corner $corners {
    read_corner_liberty $corner -corner $corner
  }
}

read_db $::env(HANDOFF_ODB)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# A name of the SPEF that the database lacks means that the two come from
# different revisions. The exception is an instance whose database name holds
# escaped brackets (a delay cell of the clock tree), which the SPEF reader
# does not find. Such names are listed and left without parasitics.
set unmatched {}
foreach corner $corners {
  set spef $out/${design}_$corner.spef
  utl::teeStringBegin
  if {[llength $corners] == 1} {
    read_spef $spef
  } else {
    read_spef -corner $corner $spef
  }
  set messages [utl::teeStringEnd]
  foreach line [split $messages "\n"] {
    if {![regexp {WARNING STA-[0-9]+} $line]} {
      continue
    }
    if {![regexp {(?:instance|net) (\S+) not found} $line -> name] || ![string match {*\\\[*} $name]} {
      error "$spef does not match the database: $line"
    }
    lappend unmatched [regsub {:[^/]*$} $name ""]
  }
}
set unmatched [lsort -unique $unmatched]
puts "SPEF names with escaped brackets, not annotated: [llength $unmatched]"
foreach name $unmatched {
  puts "  $name"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The port budgets are measured from the clock arrival of this layout, after
# the parasitics are read
set ::clock_tree_built 1

# The model is written without the input driving cell, because
# write_timing_model would add that cell's delay to every arc that starts at
# the clock ports. The top applies its own drivers.
set work $out/objects
file mkdir $work
set removed 0
utl::teeStringBegin
foreach sdc $::env(HANDOFF_SDC) {
  if {$task eq "model"} {
    set source [open $sdc]
    set kept {}
    foreach line [split [read $source] "\n"] {
      if {[regexp {^\s*set_driving_cell\M} $line]} {
        incr removed
      } else {
        lappend kept $line
      }
    }
    close $source
    set sdc $work/model_[file tail $sdc]
    set copy [open $sdc w]
    puts $copy [join $kept "\n"]
    close $copy
  }
  read_sdc $sdc
}
set messages [utl::teeStringEnd]
if {[regexp {WARNING STA-[0-9]+} $messages]} {
  error "the constraints name objects that the design lacks"
}
if {$task eq "model"} {
  puts "set_driving_cell lines left out: $removed"
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

switch $task {
  model {
    write_timing_model -library_name ${design}_$corners -cell_name $design $::env(HANDOFF_TARGET)
  }
  sdc {
    write_sdc -no_timestamp -digits 4 $::env(HANDOFF_TARGET)
  }
  report {
    sta::redirect_file_begin $::env(HANDOFF_TARGET)
    puts "revision     $::env(HANDOFF_REVISION)"
    puts "corner       $corners"
    puts "mode         $::env(HANDOFF_MODE)"
    puts "parasitics   $::env(HANDOFF_PARASITICS)"
    puts "database     $::env(HANDOFF_ODB)"
    puts "unmatched    [llength $unmatched] SPEF names with escaped brackets [join $unmatched { }]"
    puts ""
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -digits 3
    report_parasitic_annotation
    puts ""
    report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3
    report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 3
    sta::redirect_file_end
  }
  default {
    error "unknown task $task"
  }
}
