# ============================================================================
# guard_damage.tcl  -  a congested copy of the repaired global route
# ============================================================================

# Input of route-guard-broken: routing blockages on met2 to met5 over a
# 300 x 200 um window of the sorter's crowded spot leave the global route
# there with overflow, which the antenna stage must refuse.
read_db $::env(GUARD_INPUT)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
foreach name {met2 met3 met4 met5} {
  odb::dbObstruction_create $block [$tech findLayer $name] \
    [expr {1500 * $dbu}] [expr {450 * $dbu}] [expr {1800 * $dbu}] [expr {650 * $dbu}]
}
puts "routing blockages over (1500, 450) to (1800, 650) um on met2 to met5"
write_db $::env(GUARD_OUTPUT)
