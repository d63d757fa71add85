# Fast grade, core clock at 125 MHz

set core_period 8.0

# Bound the resets and crossings to about one core period
set crossing_bound 8.0
