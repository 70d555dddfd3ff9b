# ============================================================================
# handoff_extract.tcl  -  parasitics of one corner
# ============================================================================

set corner $::env(HANDOFF_CORNER)
set spef   $::env(HANDOFF_SPEF)
file delete -force $spef

switch $::env(HANDOFF_PARASITICS) {
  extract {
    # OpenRCX with the kit's rules of the corner's RC: maximum at the slow
    # corner, nominal at the typical one and minimum at the fast one
    read_db $::env(HANDOFF_ODB)
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $::env(HANDOFF_RCX_RULES)
    write_spef $spef
  }
  estimate {
    # A database without detailed routing gives the extractor nothing to
    # read. Its views then take the global route's estimate, which serves
    # to try the hand-off only and is never shipped.
    foreach lib $::env(HANDOFF_LIBS) {
      read_liberty $lib
    }
    read_db $::env(HANDOFF_ODB)
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -global_routing -spef_file $spef
  }
  default {
    error "HANDOFF_PARASITICS is $::env(HANDOFF_PARASITICS), not extract or estimate"
  }
}

# The extractor only reports an empty result, and writes no file
if {![file exists $spef] || [file size $spef] == 0} {
  error "no parasitics written for $corner"
}
