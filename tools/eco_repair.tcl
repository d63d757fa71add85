# Repair and extraction of the ECO, with options of the router's own

# Repair setup on the changed nets
# No cell moves and no placement again: only the added cells may go anywhere, and they stay beside their region.
# No buffer is taken out, so the repeaters round the partition row stay. The margin covers the routes round the
# partition row, which placement estimates take straight: the mask select into the hit input lost 0.28 ns from
# the estimate to the routed wires, and the routed repair then spent 220 buffers on it.
proc eco_repair_setup {} {
  repair_timing -setup -setup_margin 0.3 -skip_cell_moves -skip_placing_again -skip_buffer_removal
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

# Repair timing and limits on the routed layout, on extracted wires
# Each round routes its changes and extracts again, and a round that loses is taken back. No cell moves, and no
# buffer is taken out, as in the repair before routing.
proc eco_routed_repair {rules hold_margin} {
  repair_routed_timing -rounds 4 -extract_args [list -ext_model_file $rules -exact] -hold_margin $hold_margin \
    -design_args [list -slew_margin 20 -cap_margin 20] \
    -repair_args [list -skip_cell_moves -skip_placing_again -skip_buffer_removal] \
    -hold_args [list -skip_cell_moves -skip_placing_again]
}
