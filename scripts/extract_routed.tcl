read_db $::env(EXTRACT_DB)
source [file join [file dirname [info script]] .. flow extract.tcl]
extract_to $::env(EXTRACT_SPEF)
