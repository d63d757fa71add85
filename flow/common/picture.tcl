# Layout picture

# Read the layout
set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef [expr {[info exists ::env(LAYOUT_LEFS)] ? $::env(LAYOUT_LEFS) : ""}] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Show the cells and pins, or every layer of a routed layout but its supply nets
if {[info exists ::env(LAYOUT_WIRES)] && $::env(LAYOUT_WIRES)} {
  gui::set_display_controls "*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/*" visible false
} else {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/Pins" visible true
}
gui::set_display_controls "Misc/Scale bar" visible true

# Colour the registers of each unit
set group 0
foreach unit [expr {[info exists ::env(LAYOUT_UNITS)] ? $::env(LAYOUT_UNITS) : ""}] {
  select -type Inst -name "$unit*" -highlight $group
  incr group
}
gui::clear_selections

# Write the whole die about 640 pixels wide
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }]
save_image -area $area -width 640 $::env(LAYOUT_IMAGE)
puts "picture: wrote $::env(LAYOUT_IMAGE)"
