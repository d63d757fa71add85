# Top detailed placement preparation

source [file join $::env(PROJECT_ROOT) flow common tie_padding.tcl]
source [file join [file dirname [info script]] region_members.tcl]
