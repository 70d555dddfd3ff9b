# ============================================================================
# test_stage_journal.tcl  -  test of the routed stages' journal
# ============================================================================

# Usage: tclsh scripts/test_stage_journal.tcl [JOURNAL_SCRIPT]
#
# Runs a stage of three steps in a scratch flow folder, stops it after its
# second step, and checks that the next start passes over the first two
# steps and runs the third; that a changed stamp or input database begins
# the journal anew; that a step whose output is missing runs again; and
# that an unparsed journal line stops the stage. Prints PASS or FAIL lines
# and exits 1 on any failure.

set script [expr {$argc > 0 ? [lindex $argv 0] : [file join [file dirname [info script]] .. flow stage_journal.tcl]}]
source $script

set root [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] journal_test_[pid]]
file delete -force $root
file mkdir [file join $root results] [file join $root stamps]
set ::env(FLOW_DIR) $root
set stamp [file join $root stamps stage]
set input [file join $root results input.odb]

proc write_file {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

set failures 0
proc expect {name got want} {
  if {$got eq $want} {
    puts "PASS journal $name"
  } else {
    puts "FAIL journal $name: got '$got', expected '$want'"
    incr ::failures
  }
}

# A stage of three steps; each run step is logged, and the stage stops
# with an error after step STOP_AFTER where that is set
proc stage {{stop_after ""}} {
  set ::ran {}
  set resumed [journal_open test $::stamp $::input]
  foreach id {one two three} {
    journal_step $id [list [file join $::root results $id.out]] {
      lappend ::ran $id
      write_file [file join $::root results $id.out] $id
    }
    if {$id eq $stop_after} {
      error "stopped after $id"
    }
  }
  return $resumed
}

write_file $stamp "stamp 1\n"
write_file $input "database 1\n"

# 1. A first run stopped after its second step
catch {stage two}
expect "first run steps" $ran {one two}

# 2. The next start goes on with the third step alone
set resumed [stage]
expect "resumed" $resumed 1
expect "resumed steps" $ran {three}

# 3. A changed stamp begins anew
write_file $stamp "stamp 2\n"
set resumed [stage]
expect "changed stamp resumed" $resumed 0
expect "changed stamp steps" $ran {one two three}

# 4. A changed input database begins anew
write_file $input "database 2\n"
set resumed [stage]
expect "changed input resumed" $resumed 0
expect "changed input steps" $ran {one two three}

# 5. A finished step whose output is missing runs again
file delete [file join $root results two.out]
set resumed [stage]
expect "missing output resumed" $resumed 1
expect "missing output steps" $ran {two}

# 6. A step that fails is not recorded and runs at the next start
write_file $stamp "stamp 3\n"
catch {
  journal_open test $stamp $input
  journal_step one {} {error "step failed"}
}
set resumed [stage]
expect "failed step resumed" $resumed 1
expect "failed step steps" $ran {one two three}

# 7. An unparsed journal line stops the stage
set channel [open [file join $root results test.journal] a]
puts $channel "garbage"
close $channel
expect "unparsed line stops" [catch {stage}] 1

# 8. A missing input stops the stage
file delete $input
expect "missing input stops" [catch {stage}] 1

file delete -force $root
if {$failures > 0} {
  puts "FAIL stage-journal $failures failures"
  exit 1
}
puts "PASS stage-journal"
