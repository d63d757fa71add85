# Match partition sign-off settings of both grades

# SRAM of the top, which the bench builds around the partition
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

# Port budgets from the specification, section Partition interface
[[timing.port]]
name = "tpl_*"
modes = ["func", "shift"]
input_pct = [0, 60]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 5
against = "mean"

[[timing.port]]
name = "win_hits*"
modes = ["func", "shift"]
input_pct = [0, 45]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 5
against = "mean"

[[timing.port]]
name = "res_*"
modes = ["func", "shift"]
output_pct = [0, 60]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 5
against = "mean"

[[timing.port]]
name = "core_rst_n"
modes = ["func", "shift"]
input_pct = [0, 50]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 5
against = "mean"

[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 5
against = "mean"

# Clock port
[[timing.port]]
name = "core_clk"
driver = "sky130_fd_sc_hd__buf_2"

# Scan is stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and chained by location after global placement"

# Window bins outside the match rule's reach
[[allow]]
what = "unread_input"
names = ["win_hits[0]", "win_hits[1]", "win_hits[2]", "win_hits[3]", "win_hits[58]", "win_hits[59]", "win_hits[60]", "win_hits[61]", "win_hits[62]", "win_hits[63]", "win_hits[64]", "win_hits[65]", "win_hits[66]", "win_hits[67]", "win_hits[122]", "win_hits[123]", "win_hits[124]", "win_hits[125]", "win_hits[126]", "win_hits[127]", "win_hits[128]", "win_hits[129]", "win_hits[130]", "win_hits[131]", "win_hits[186]", "win_hits[187]", "win_hits[188]", "win_hits[189]", "win_hits[190]", "win_hits[191]", "win_hits[192]", "win_hits[193]", "win_hits[194]", "win_hits[195]", "win_hits[250]", "win_hits[251]", "win_hits[252]", "win_hits[253]", "win_hits[254]", "win_hits[255]", "win_hits[256]", "win_hits[257]", "win_hits[258]", "win_hits[259]", "win_hits[314]", "win_hits[315]", "win_hits[316]", "win_hits[317]", "win_hits[318]", "win_hits[319]", "win_hits[320]", "win_hits[321]", "win_hits[322]", "win_hits[323]", "win_hits[378]", "win_hits[379]", "win_hits[380]", "win_hits[381]", "win_hits[382]", "win_hits[383]", "win_hits[384]", "win_hits[385]", "win_hits[386]", "win_hits[387]", "win_hits[442]", "win_hits[443]", "win_hits[444]", "win_hits[445]", "win_hits[446]", "win_hits[447]", "win_hits[448]", "win_hits[449]", "win_hits[450]", "win_hits[451]", "win_hits[506]", "win_hits[507]", "win_hits[508]", "win_hits[509]", "win_hits[510]", "win_hits[511]"]
reason = "the match rule reads window bins 4 to 57 of each superlayer; the outer bins are part of the interface so that every partition takes the same 64-bin window"

# Partition bench, which checks the result bits that the top never reads
[[extra_bench]]
top = "match_partition_tb"
files = ["rtl/lauderet_pkg.sv", "rtl/clock_gate.sv", "rtl/template_input.sv", "rtl/window_shifter.sv", "rtl/match_array.sv", "rtl/match_accumulator.sv", "rtl/match_partition.sv", "tb/match_partition_tb.sv"]
plusargs = ["+test=rule", "+test=results", "+test=reset", "+test=reset_keep", "+test=held_tokens", "+test=late_start"]
