# rtl/window_shifter.sv: port_first stuck at 1 in the entry window's load
s/^  assign entry_load = port_valid & port_first;$/  assign entry_load = port_valid \& 1'b1;/
