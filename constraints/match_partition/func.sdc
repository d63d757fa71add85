# Match partition, functional mode

# Core clock
set period $core_period
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 0.27 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Hold scan shift off
# Scan enable is low in functional use, so every flip-flop takes its data input and every clock gate its enable.
set_case_analysis 0 [get_ports scan_en]

# Derate for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drive inputs and load outputs as the top does
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.02 [all_outputs]

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Template broadcast from the capture registers
set template_inputs [get_ports {tpl_valid tpl_first tpl_last tpl_address* tpl_entry_mask* tpl_return_mask* tpl_offset* tpl_class* tpl_enable*}]
set_input_delay {*}$outside -max [expr {0.60 * $period}] $template_inputs
set_input_delay {*}$outside -min 0.0 $template_inputs

# Hit window from the frame slice above
set_input_delay {*}$outside -max [expr {0.45 * $period}] [get_ports win_hits*]
set_input_delay {*}$outside -min 0.0 [get_ports win_hits*]

# Core reset from the top's synchronizer
set_input_delay {*}$outside -max [expr {0.50 * $period}] [get_ports core_rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports core_rst_n]

# Results to the merge slice below
set result_outputs [get_ports {res_done res_match* res_template* res_class*}]
set_output_delay {*}$outside -max [expr {0.60 * $period}] $result_outputs
set_output_delay {*}$outside -min 0.0 $result_outputs

# Scan chain ends
# Only scan flip-flops read the chain ends in the top, so they take the shift budget's share of this period.
set_input_delay {*}$outside -max [expr {0.40 * $period}] [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max [expr {0.40 * $period}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
