# Extraction of a routed database to SPEF, in a session of its own. Extraction
# reorders the routed wires in the database that it reads and drops the
# router's patch shapes (pass 6: 122,005 RECT patches in the routed DEF, none
# in a database written after extraction), so a session that routes or writes
# the design never extracts it (flow/eco.sh).
source [file join [file dirname [info script]] views.tcl]

read_db $::env(EXTRACT_DB)

# The kit has one set of extraction rules for every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "extracted $::env(EXTRACT_DB) to $::env(EXTRACT_SPEF)"
