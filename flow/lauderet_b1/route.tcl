# Revision B1 route in a scratch session

# Read the scratch DEF
# Every unchanged net is special there, so only the change's nets and branches are routed.
read_lef $::env(TECH_LEF)
foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(SCRATCH_DEF)

# Route on met1 to met3 alone
set_routing_layers -signal met1-met3
global_route -guide_file $::env(ROUTE_DIR)/route.guide -verbose
detailed_route -bottom_routing_layer met1 -top_routing_layer met3 -output_drc $::env(ROUTE_DIR)/route_drc.rpt \
  -output_maze $::env(ROUTE_DIR)/maze.log -verbose 1

# Write the routed scratch DEF
write_def $::env(ROUTED_DEF)
puts "route: wrote $::env(ROUTED_DEF)"
