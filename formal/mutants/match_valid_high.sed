# rtl/match_array.sv: match_valid stuck at 1
s/^  localparam int GROUP_SIZE = POSITIONS \/ GROUPS;$/&\n  logic match_valid_held;/
s/^      match_valid <= 1'b0;$/      match_valid_held <= 1'b0;/
s/^      match_valid <= template_valid;$/      match_valid_held <= template_valid;/
s/^endmodule$/  assign match_valid = 1'b1;\n\nendmodule/
