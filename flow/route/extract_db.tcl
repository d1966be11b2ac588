# One database extracted as sign-off extracts it (flow/route/extract.tcl):
# EXTRACT_DB in, EXTRACT_SPEF and its corner copies out.
source flow/common/views.tcl
source flow/route/extract.tcl
read_db $::env(EXTRACT_DB)
extract_spef $::env(EXTRACT_SPEF)
