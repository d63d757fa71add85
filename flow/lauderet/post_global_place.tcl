# Top global placement completion

# Make the spare islands and stitch the chains
source [file join [file dirname [info script]] scan_chains.tcl]
