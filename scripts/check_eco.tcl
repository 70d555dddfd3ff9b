# ============================================================================
# check_eco.tcl  -  ECO hooks and margins in the routed design
# ============================================================================

# Run by openroad from the project root; CHECK_ODB names the database and
# CHECK_SPEF, if set, its slow-corner parasitics
set check_odb [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "build/flow/final/6_final.odb"}]
set slack_limit [expr {[info exists ::env(ECO_SLACK_LIMIT)] ? $::env(ECO_SLACK_LIMIT) : 1.5}]
set free_limit  [expr {[info exists ::env(ECO_FREE_LIMIT)] ? $::env(ECO_FREE_LIMIT) : 900.0}]

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $check_odb
set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
  set parasitics "extracted ($::env(CHECK_SPEF))"
} elseif {[grt::have_routes]} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -global_routing
  set parasitics "global route estimate"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

set block [ord::get_db_block]
set dbu   [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set failures 0

proc verdict {item passed detail} {
  global failures
  puts [format "%s  %-34s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
  if {!$passed} {
    incr failures
  }
}

puts "database $check_odb, slow corner, parasitics: $parasitics"

# ----------------------------------------------------------------------------
# Loop stage slack
# ----------------------------------------------------------------------------

# The loop stage ends at each engine's write registers, which ECO 1 feeds
# with a rounding carry
for {set engine 0} {$engine < 3} {incr engine} {
  set pins [get_pins -quiet "u_comb/g_engine\[$engine\].write_*/D"]
  if {[llength $pins] == 0} {
    verdict "engine $engine loop stage slack" 0 "no write registers found"
    continue
  }
  set worst 1e9
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$slack < $worst} {
      set worst $slack
    }
  }
  verdict "engine $engine loop stage slack" [expr {$worst >= $slack_limit}] \
    [format "%.3f ns over %d endpoints, at least %.1f ns" $worst [llength $pins] $slack_limit]
}

# ----------------------------------------------------------------------------
# Free rows
# ----------------------------------------------------------------------------

# The reserve is the rows that the engine's decap cells span. Its free
# room is every site there that no logic cell or tap takes, so that an ECO
# revision's own cells and the fill beside them are read as they stand.
for {set engine 0} {$engine < 3} {incr engine} {
  set region {}
  set count 0
  foreach inst [$block getInsts] {
    if {[string match "eco_reserve_${engine}_*" [$inst getName]]} {
      incr count
      set box [$inst getBBox]
      if {$region eq ""} {
        set region [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } else {
        lassign $region lx ly ux uy
        set region [list [expr {min($lx, [$box xMin])}] [expr {min($ly, [$box yMin])}] \
                         [expr {max($ux, [$box xMax])}] [expr {max($uy, [$box yMax])}]]
      }
    }
  }
  if {$region eq ""} {
    verdict "engine $engine free rows" 0 "no reserve cells found"
    continue
  }
  lassign $region lx ly ux uy
  set taken 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {__(fill|decap)_} [$master getName]]} {
      continue
    }
    set box [$inst getBBox]
    set dx [expr {min($ux, [$box xMax]) - max($lx, [$box xMin])}]
    set dy [expr {min($uy, [$box yMax]) - max($ly, [$box yMin])}]
    if {$dx > 0 && $dy > 0} {
      set taken [expr {$taken + double($dx) * $dy / $dbu / $dbu}]
      if {![string match *__tapvpwrvgnd_* [$master getName]]} {
        incr cells
      }
    }
  }
  set area [expr {double($ux - $lx) * ($uy - $ly) / $dbu / $dbu}]
  set free [expr {$area - $taken}]
  verdict "engine $engine free rows" [expr {$free >= $free_limit}] \
    [format "%.1f um2 free of %.1f um2 spanned by %d reserve cells, %d logic cells inside, about 1,000 um2 planned" \
      $free $area $count $cells]
}

# ----------------------------------------------------------------------------
# Hooks
# ----------------------------------------------------------------------------

proc net_exists {name} {
  global block
  return [expr {[$block findNet $name] ne "NULL"}]
}

for {set engine 0} {$engine < 3} {incr engine} {
  foreach signal {sat_i sat_q} {
    verdict "engine $engine $signal" [net_exists "u_comb/g_engine\\\[$engine\\\].$signal"] "saturation net of the loop adder"
  }
  foreach register {loop_write loop_accumulate} {
    set cells [get_cells -quiet "u_comb/g_engine\[$engine\].${register}*"]
    verdict "engine $engine $register" [expr {[llength $cells] > 0}] "[llength $cells] register cells"
  }
}

# STATUS clears its flags on writes of one, so the write data bits of the
# flags reach their registers, and bit 6 is the free one. Synthesis names the
# flag registers after the outputs that they drive.
foreach {flag bit} {status_done 4 status_error 5} {
  set registers [get_cells -quiet "u_regs/${flag}*"]
  set decoded 0
  if {[llength $registers] == 1} {
    set sources [get_fanin -to [get_pins [get_full_name $registers]/D] -startpoints_only -flat]
    foreach source $sources {
      if {[string match "u_bridge/reg_wdata\\\[$bit\\\]*" [get_full_name $source]]} {
        set decoded 1
      }
    }
  }
  verdict "status $flag clear" $decoded "write data bit $bit reaches the flag register"
}
set bit6 [get_cells -quiet "u_regs/reg_rdata\[6\]*"]
verdict "status free bit 6 read path" [expr {[llength $bit6] == 1}] "read data register bit 6 exists for other registers"

if {$failures} {
  puts "FAIL check-eco $failures items fail"
  exit 1
}
puts "PASS check-eco every item passes"
