# Partition constraints with a late clock

source [file join [file dirname [info script]] ../../../constraints/match_partition/grade_125.sdc]
source [file join [file dirname [info script]] ../../../constraints/match_partition/func.sdc]

# Delay the clock source
# The tree then reaches every flip-flop about 4.5 ns later, beyond the 6.5 ns limit on insertion.
set_clock_latency -source 4.5 [get_clocks core_clk]
