# Top floorplan additions

# Place the pins clear of the straps
source [file join [file dirname [info script]] pins.tcl]

# Buffer the SRAM address and mask pins
source [file join [file dirname [info script]] sram_buffers.tcl]

# Print the gaps, channels and spine cuts
source [file join [file dirname [info script]] floorplan_report.tcl]
