# Partition layout targets

# Flow settings
dict set targets settings {
  CORE_UTILIZATION 60
  MIN_ROUTING_LAYER met1
  MAX_ROUTING_LAYER met4
  CORNERS {slow fast}
}

# Placed cell area over the core
dict set targets max_utilization 70

# Starting cell area over the core with the spare cells, and the spare islands
dict set targets start_utilization 60.7
dict set targets spare_islands 12

# Soft keep-outs along these core edges
dict set targets keepouts {north south}

# Macros by name and orientation
dict set targets macros {}

# Layers
dict set targets top_layer met4
dict set targets pin_layers {met2 met4}
dict set targets supply_pin_layer met4
dict set targets max_track_share 0.70

# Pin sides by port and bit range
dict set targets sides {
  win_hits * * north
  tpl_valid * * north
  tpl_first * * north
  tpl_last * * north
  tpl_address * * north
  tpl_offset * * north
  tpl_class * * north
  tpl_enable * * north
  tpl_entry_mask 0 63 north
  tpl_return_mask 0 63 north
  tpl_entry_mask 64 127 south
  tpl_return_mask 64 127 south
  res_done * * south
  res_match * * south
  res_template * * south
  res_class * * south
  core_clk * * south
  core_rst_n * * south
  scan_en * * south
  scan_in * * south
  scan_out * * south
}

# Register groups from north to south by their mean height
dict set targets order {
  {u_window_shifter. u_template_input.g_lane}
  {u_match_array.match_bits}
  {u_match_accumulator.}
}

# Scan chains
dict set targets chains 4
dict set targets chain_spread 0.01
dict set targets balanced_chains {0 1 2 3}
dict set targets block_chains {}
