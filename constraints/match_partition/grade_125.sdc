# Fast grade, core clock at 125 MHz

set core_period 8.0
