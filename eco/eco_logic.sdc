# Constraints of the ECO logic alone

# Core clock at the specification's period
create_clock -name core_clk -period 9.09 [get_ports core_clk]
set_clock_uncertainty -setup 0.27 [get_clocks core_clk]

# Frozen registers drive every input and take every output
set_input_delay 2.0 -clock core_clk [delete_from_list [all_inputs] [get_ports core_clk]]
set_output_delay 2.0 -clock core_clk [all_outputs]
