# Top floorplan additions

# Place the pins clear of the straps
source [file join [file dirname [info script]] pins.tcl]

# Buffer the SRAM address and mask pins
source [file join [file dirname [info script]] sram_buffers.tcl]

# Close the narrow channels
source [file join [file dirname [info script]] channel_blockages.tcl]

# Draw the placement regions
source [file join [file dirname [info script]] regions.tcl]

# Print the gaps, channels, spine cuts and row crossings
source [file join [file dirname [info script]] floorplan_report.tcl]
