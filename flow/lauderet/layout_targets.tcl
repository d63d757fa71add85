# Top layout targets

# Flow settings
dict set targets settings {
  DIE_AREA {0 0 2750 1800}
  MIN_ROUTING_LAYER met1
  MAX_ROUTING_LAYER met5
  CORNERS {slow fast}
}

# Cell and macro area over the core
dict set targets max_utilization 75

# Soft keep-outs along these core edges
dict set targets keepouts {}

# Macros by name and orientation
dict set targets macros {
  u_template_bank.u_mask_sram0.u_sram MX
  u_template_bank.u_mask_sram1.u_sram MX
  u_template_bank.u_meta_sram.u_sram MX
  u_template_bank.u_mask_sram2.u_sram MX
  u_template_bank.u_mask_sram3.u_sram MX
  u_template_bank.g_lane1.u_mask_sram4.u_sram R0
  u_template_bank.g_lane1.u_mask_sram5.u_sram R0
  u_template_bank.g_lane1.u_mask_sram6.u_sram R0
  u_template_bank.g_lane1.u_mask_sram7.u_sram R0
  u_partition0 R0
  u_partition1 R0
  u_partition2 R0
  u_partition3 R0
}

# Layers
dict set targets top_layer met5
dict set targets pin_layers {met2 met3 met4}
dict set targets supply_pin_layer met5
dict set targets max_track_share 0.70

# Pin sides by port and bit range
dict set targets sides {
  hit_tvalid * * west
  hit_tlast * * west
  hit_tdata * * west
  cand_tvalid * * east
  cand_tlast * * east
  cand_tready * * east
  cand_tdata * * east
  apb_clk * * south
  apb_rst_n * * south
  apb_psel * * south
  apb_penable * * south
  apb_pwrite * * south
  apb_paddr * * south
  apb_pwdata * * south
  apb_prdata * * south
  apb_pready * * south
  apb_pslverr * * south
  core_clk * * south
  core_rst_n * * south
  scan_en * * south
  scan_mode * * south
  scan_in * * south
  scan_out * * south
}

# Register groups from north to south by their mean height
dict set targets order {
  {u_window}
  {u_merge}
}

# Scan chains
# Chain 8 holds the apb_clk flip-flops alone, so only the eight core chains are held to one length.
dict set targets chains 9
dict set targets chain_spread 0.01
dict set targets balanced_chains {0 1 2 3 4 5 6 7}
dict set targets block_chains {
  0 {u_partition0/0 u_partition0/1}
  1 {u_partition0/2 u_partition0/3}
  2 {u_partition1/0 u_partition1/1}
  3 {u_partition1/2 u_partition1/3}
  4 {u_partition2/0 u_partition2/1}
  5 {u_partition2/2 u_partition2/3}
  6 {u_partition3/0 u_partition3/1}
  7 {u_partition3/2 u_partition3/3}
}
