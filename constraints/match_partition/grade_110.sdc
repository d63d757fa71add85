# Standard grade, core clock at 110 MHz

set core_period 9.09
