# Lauderet-TF top level, revision C: limits from the specification with core_clk at 125 MHz
kind = "block"
kit = "sky130hd"

# Ceiling: twice the estimate of 18,000 cells for this level
cells = 36000

[limits]
# 3% per rail in all, split 2.0% top and 1.0% partition
ir_drop_pct = 2.0

[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 4.0

[routing]
top_layer = "met5"
top_supply_layer = "met5"

[timing]
max_delay_ns = 8.0

# Core clock
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.27]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.27]

# APB clock
[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.27]

[[timing.clock]]
name = "apb_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.27]

# Hit stream from the abutting receiver
[[timing.port]]
name = "hit_t*"
modes = ["func"]
input_ns = [0.0, 3.6]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 5
against = "mean"

# Candidate stream to the global trigger across the die
[[timing.port]]
name = "cand_t*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20
against = "mean"

# APB3 on its own clock
[[timing.port]]
name = "apb_p*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10
against = "mean"

# Sustained throughput and latency, from the workload run of the testbench
[[goal]]
figure = "bench_frame_cycles"
max = 128

[[goal]]
figure = "bench_latency_cycles"
max = 150

# Outline: a rectangle of about 1.5:1 within 7 mm2, fixed at RTL freeze at 2,750 x 1,800 um
[[goal]]
figure = "die_area_um2"
min = 4949000
max = 4951000

[[goal]]
figure = "die_width"
value = "die_width_um"
min = 2749.99
max = 2750.01

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.4
max = 1.6
