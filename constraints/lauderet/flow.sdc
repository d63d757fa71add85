# Lauderet layout flow

# Lay out at the fast grade
# The layout closes at 125 MHz, so that the same database serves both grades.
source [file join [file dirname [info script]] grade_125.sdc]
source [file join [file dirname [info script]] func.sdc]

# Free the scan controls
# The layout times scan enable and scan mode as live inputs, so that repair also covers the shift paths and the
# reset pins' direct path of the shift mode. The sign-off modes hold both by case analysis.
unset_case_analysis [get_ports {scan_en scan_mode}]
