# Clock tree options

# Pad the tie cells before the tree is legalized
source [file join $::env(PROJECT_ROOT) flow common tie_padding.tcl]

# Aim the leaves at the slew of the flow settings
# Left to its own aim, the tree builder reaches the clock pins at 142 ps at the typical corner once routed, close
# to the limit of 150 ps.
set ::env(CTS_ARGS) "-max_slew $::env(CLOCK_LEAF_SLEW)"
puts "cts: leaves aim at a slew of $::env(CLOCK_LEAF_SLEW) ns at the slow corner"

# Bound the skew where the flow settings ask for it
# The tree builder otherwise spends up to a tenth of the period on skew that helps data paths.
if {[info exists ::env(CLOCK_MAX_SKEW)] && $::env(CLOCK_MAX_SKEW) ne ""} {
  append ::env(CTS_ARGS) " -max_skew $::env(CLOCK_MAX_SKEW)"
  puts "cts: skew bounded to $::env(CLOCK_MAX_SKEW) ns"
}
