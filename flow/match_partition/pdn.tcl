# Partition power grid

# Join every cell to the supplies
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay met1 rails under the rows and met4 straps across them
# The met4 straps are the supply pins: the top lays met5 over them and joins the two by via4.
# A pitch of 30 met4 tracks keeps the straps on the track grid and takes about a fifth of met4.
define_pdn_grid -name partition -voltage_domains CORE -pins met4
add_pdn_stripe -grid partition -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid partition -layer met4 -width 1.6 -pitch 27.6 -offset 13.8
add_pdn_connect -grid partition -layers {met1 met4}
