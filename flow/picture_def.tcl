# ============================================================================
# picture_def.tcl  -  DEF of a stage's database for its picture
# ============================================================================

read_db $::env(PICTURE_ODB)
write_def $::env(PICTURE_DEF)
