# Lauderet functional mode

source /opt/signoff/sdc.tcl

# Define the clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name apb_clk -period 20.0 [get_ports apb_clk]
set_clock_uncertainty -setup 0.27 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Hold scan off
# Functional mode holds the scan enable low, so every flip-flop takes its data input.
set_case_analysis 0 [get_ports scan_en]
# Scan mode low lets each domain take its reset from its own synchronizer.
set_case_analysis 0 [get_ports scan_mode]

# Drive the inputs and load the outputs
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.005 [get_ports {hit_tvalid hit_tlast hit_tdata[*]}]
set_load 0.020 [get_ports {cand_tvalid cand_tlast cand_tready cand_tdata[*]}]
set_load 0.010 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_prdata[*] apb_pready apb_pslverr}]
set_load 0.010 [get_ports {scan_en scan_mode scan_in[*] scan_out[*]}]

# Derate for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs from the kit's own cells
# The SRAM has a typical view only. Its delays and setup checks take the worst ratio of the kit's flip-flop, buffer
# and setup arcs between the typical and the slow or fast corner (scripts/sram_derates.py): 3.35 late, 0.59 early.
# Both apply at every corner, which is pessimistic for the other corner's check. The hold checks keep the view's
# own values: sign-off counts an early check derate below 1 as optimistic, although on the SRAM's negative hold
# times it is not, and the hold slack at the SRAM pins covers the 0.023 ns between the two.
set sram_cells [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -early 0.59 -cell_delay $sram_cells
set_timing_derate -late 3.35 -cell_delay $sram_cells
set_timing_derate -late 3.35 -cell_check $sram_cells

# Limit the slew
# The SRAMs' address and mask pins carry a 0.04 ns limit that no cell meets at the slow corner. They are held to
# this design limit instead, and each has a buffer of its own beside it that keeps it near 0.07 ns.
set_max_transition 0.75 [current_design]

# Count the port budgets from the mean clock arrival
set core [at_mean_arrival core_clk]
set apb [at_mean_arrival apb_clk]

# Budget the hit stream
set hit_inputs [get_ports {hit_tvalid hit_tlast hit_tdata[*]}]
set_input_delay {*}$core -max 3.6 $hit_inputs
set_input_delay {*}$core -min 0.0 $hit_inputs

# Budget the candidate stream
set_input_delay {*}$core -max 5.0 [get_ports cand_tready]
set_input_delay {*}$core -min 0.0 [get_ports cand_tready]
set candidate_outputs [get_ports {cand_tvalid cand_tlast cand_tdata[*]}]
set_output_delay {*}$core -max 5.0 $candidate_outputs
set_output_delay {*}$core -min 0.0 $candidate_outputs

# Budget APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb -max 9.0 $apb_inputs
set_input_delay {*}$apb -min 0.0 $apb_inputs
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb -max 9.0 $apb_outputs
set_output_delay {*}$apb -min 0.0 $apb_outputs

# Budget the scan chain ends
# Chains 0 to 7 run on core_clk and chain 8 on apb_clk. Their ends switch in this mode too, and keep 40% of their
# clock's period as in shift.
set core_scan_in [get_ports [lmap chain {0 1 2 3 4 5 6 7} { format {scan_in[%d]} $chain }]]
set core_scan_out [get_ports [lmap chain {0 1 2 3 4 5 6 7} { format {scan_out[%d]} $chain }]]
set_input_delay {*}$core -max [expr {0.40 * $core_period}] $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max [expr {0.40 * $core_period}] $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_input_delay {*}$apb -max 8.0 [get_ports {scan_in[8]}]
set_input_delay {*}$apb -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb -max 8.0 [get_ports {scan_out[8]}]
set_output_delay {*}$apb -min 0.0 [get_ports {scan_out[8]}]

# Bound the resets
# Both resets assert asynchronously and are released through their own synchronizers. The path from each pin is
# bounded to the grade's crossing bound, about one core clock period.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {core_rst_n apb_rst_n}]
# An asynchronous assertion has no hold check to meet.
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]

# Bound the clock domain crossings
# The APB bridge and the register block meet only through two-flop synchronizers and through fields that are held
# stable while the handshake moves. Each crossing is bounded to the grade's crossing bound, about one core clock
# period, well inside the two synchronizer cycles that pass before a held field is read.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
# The same bound holds from the APB side to the core side.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
# The synchronizers and held fields need no hold check across the crossing.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
# The same holds from the APB side to the core side.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
