# Revision B1 final database

# Read the spliced DEF
read_lef $::env(TECH_LEF)
foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(B1_DEF)

# Write the database and the netlist
write_db $::env(B1_ODB)
write_verilog $::env(B1_NETLIST)
puts "final: wrote $::env(B1_ODB) and $::env(B1_NETLIST)"
