# ============================================================================
# stage_journal.tcl  -  steps of a routed stage that a stopped run finished
# ============================================================================

# The route repair and closing stages run for hours as a chain of sessions,
# each reading the files that the one before wrote. A stage that was stopped
# part way goes on from its last finished step: every step that ends is
# written to a journal in the results folder, under a key made of the
# stage's content stamp and the content of its input database. A step is
# passed over only where the journal's key is the stage's present key, the
# step is listed and all its outputs exist; with any other key the journal
# is begun anew and every step runs. Since each step is a session of its
# own that reads only files, a stage that goes on from its journal does
# what one unbroken run does.

# Begins or resumes the journal NAME. Returns 1 where it resumes.
proc journal_open {name stamp input} {
  foreach file [list $stamp $input] {
    if {![file exists $file]} {
      error "journal $name: $file does not exist"
    }
  }
  set ::journal_file [file join $::env(FLOW_DIR) results $name.journal]
  set ::journal_key [lindex [exec sh -c {{ cat "$1"; sha256sum < "$2"; } | sha256sum} sh $stamp $input] 0]
  set ::journal_done {}
  if {[file exists $::journal_file]} {
    set channel [open $::journal_file]
    set lines [split [string trim [read $channel]] "\n"]
    close $channel
    if {[lindex $lines 0] eq "key $::journal_key"} {
      foreach line [lrange $lines 1 end] {
        if {[regexp {^done (\S+)$} $line -> id]} {
          lappend ::journal_done $id
        } else {
          error "journal $name: unparsed line '$line'"
        }
      }
      puts "journal $name: resumed, [llength $::journal_done] steps finished before ([join $::journal_done {, }])"
      return 1
    }
  }
  set channel [open $::journal_file w]
  puts $channel "key $::journal_key"
  close $channel
  puts "journal $name: begun"
  return 0
}

# Runs BODY in the caller's frame unless the journal lists step ID and every
# file in OUTPUTS exists; records ID once BODY has ended without error.
proc journal_step {id outputs body} {
  if {$id in $::journal_done} {
    set missing {}
    foreach file $outputs {
      if {![file exists $file]} {
        lappend missing $file
      }
    }
    if {[llength $missing] == 0} {
      puts "journal: step $id finished before, passed over"
      return
    }
    puts "journal: step $id finished before, but [join $missing {, }] is missing; it runs again"
  }
  uplevel 1 $body
  set channel [open $::journal_file a]
  puts $channel "done $id"
  close $channel
  lappend ::journal_done $id
}
