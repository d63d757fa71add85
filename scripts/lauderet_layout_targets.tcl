# Top layout targets

# Layers
dict set targets top_layer met5
dict set targets pin_layers {met2 met3 met4}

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
