# Match partition, layout flow

# Lay out at the fast grade
# The layout closes at 125 MHz, so that the same database serves both grades.
source [file join [file dirname [info script]] grade_125.sdc]
source [file join [file dirname [info script]] func.sdc]

# Free scan enable
# The layout times scan enable as a live input, so that hold repair also covers the shift paths from each
# flip-flop to the next one's scan input. The sign-off modes hold it by case analysis.
unset_case_analysis [get_ports scan_en]
