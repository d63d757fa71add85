# rtl/match_accumulator.sv: position 17 holds template address 8 when it has no match
s/^      address <= any_lane\[position\] ? match_address : 7'd0;$/      address <= any_lane[position] ? match_address : (position == 17) ? 7'd8 : 7'd0;/
