# Standard grade, core clock at 110 MHz

set core_period 9.09

# Bound the resets and crossings to about one core period
set crossing_bound 9.0
