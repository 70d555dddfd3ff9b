# ============================================================================
# func.sdc  -  case analysis of the functional mode
# ============================================================================

# Scan and test bypasses are off in function
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
