# Repair and extraction of the ECO, with options of the router's own

# Repair setup on the changed nets
# No cell moves and no placement again: only the added cells may go anywhere, and they stay beside their region.
proc eco_repair_setup {} {
  repair_timing -setup -skip_cell_moves -skip_placing_again
}

# Repair hold on the changed nets, with or without moving the added cells
proc eco_repair_hold {margin moves} {
  if {$moves} {
    repair_timing -hold -hold_margin $margin -skip_placing_again
  } else {
    repair_timing -hold -hold_margin $margin -skip_cell_moves -skip_placing_again
  }
}

# Extract a database whose new nets are not all routed yet
# The router's extraction otherwise stops at a net without wires.
proc eco_extract {rules} {
  extract_parasitics -allow_connection_faults -ext_model_file $rules
}
