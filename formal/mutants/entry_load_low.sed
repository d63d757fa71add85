# rtl/window_shifter.sv: port_valid stuck at 0 in the entry window's load
s/^  assign entry_load = port_valid & port_first;$/  assign entry_load = 1'b0 \& port_first;/
