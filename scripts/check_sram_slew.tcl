# ============================================================================
# check_sram_slew.tcl  -  SRAM address and mask slew at one corner
# ============================================================================

set odb_file   [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "build/flow/final/6_final.odb"}]
set corner     $::env(CHECK_CORNER)
set spef_file  [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set slew_limit [expr {[info exists ::env(SRAM_SLEW_LIMIT)] ? $::env(SRAM_SLEW_LIMIT) : 0.5}]

# ----------------------------------------------------------------------------
# Views, database, constraints and extraction
# ----------------------------------------------------------------------------

set kit_lib  $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
set sram_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib
foreach file [concat $kit_lib $odb_file [expr {$spef_file ne "" ? $spef_file : {}}]] {
  if {![file exists $file]} {
    puts "FAIL check-sram-slew $corner: $file does not exist"
    exit 1
  }
}

read_liberty $kit_lib
foreach macro {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
  read_liberty $sram_dir/${macro}_TT_1p8V_25C.lib
}
read_db $odb_file

set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_sdc constraints/ssb_search.sdc
read_sdc constraints/common.sdc
set_propagated_clock [all_clocks]

# The final database is judged with sign-off's extraction; any other is
# estimated from its placement
source $::env(PLATFORM_DIR)/setRC.tcl
if {$spef_file ne ""} {
  read_spef $spef_file
  set parasitics "SPEF $spef_file"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

puts "database   $odb_file"
puts "corner     $corner"
puts "parasitics $parasitics"

# ----------------------------------------------------------------------------
# Address and mask pins
# ----------------------------------------------------------------------------

set pins {}
foreach sram [get_cells -hierarchical u_*/u_sram] {
  set name [get_full_name $sram]
  foreach pattern {addr0[*] addr1[*] wmask0[*]} {
    foreach pin [get_pins -quiet $name/$pattern] {
      lappend pins [list [get_full_name $pin] [get_property $pin slew_max]]
    }
  }
}

# Eight SRAMs, each with two 8- or 9-bit addresses and a 4-bit mask
set srams [llength [get_cells -hierarchical u_*/u_sram]]
if {$srams != 8 || [llength $pins] < 8 * 20} {
  puts "FAIL check-sram-slew $corner: [llength $pins] address and mask pins found on $srams SRAMs"
  exit 1
}

set sorted [lsort -real -decreasing -index 1 $pins]
set over 0
foreach item $sorted {
  if {[lindex $item 1] > $slew_limit} {
    incr over
  }
}
foreach item [lrange $sorted 0 4] {
  puts [format "  %7.3f ns  %s" [lindex $item 1] [lindex $item 0]]
}
lassign [lindex $sorted 0] worst_pin worst_slew

if {$over > 0} {
  puts [format "FAIL check-sram-slew %s: %d of %d pins over %.2f ns, worst %.3f ns at %s" \
          $corner $over [llength $pins] $slew_limit $worst_slew $worst_pin]
  exit 1
}
puts [format "PASS check-sram-slew %s: %d pins, worst %.3f ns at %s (limit %.2f)" \
        $corner [llength $pins] $worst_slew $worst_pin $slew_limit]
