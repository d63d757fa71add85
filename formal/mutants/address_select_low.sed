# rtl/match_accumulator.sv: the select of position 5's template address stuck at 0
s/^      address <= any_lane\[position\] ? match_address : 7'd0;$/      address <= (any_lane[position] \& (position != 5)) ? match_address : 7'd0;/
