# ==============================================================================
# extract_stage.tcl    Extraction of a routed database, in a session alone
# ==============================================================================

#   EXTRACT_IN  routed database      EXTRACT_PREFIX  path of the SPEF files
source flow/open.tcl
source flow/extract.tcl
open_stage $::env(EXTRACT_IN)
write_extraction $::env(EXTRACT_PREFIX)
