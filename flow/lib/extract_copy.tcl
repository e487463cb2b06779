# ============================================================================
# extract_copy.tcl : corner parasitics of a saved database
# ============================================================================

source flow/lib/common.tcl
source flow/lib/extract.tcl

read_physical_views
read_db $::env(EXTRACT_DB)
write_corner_spefs $::env(EXTRACT_PREFIX) $::env(EXTRACT_CORNERS)
