# rtl/template_input.sv: port_valid is never reset
/^      port_valid <= 1'b0;$/d
/^      port_valid <= tpl_valid;$/d
s/^endmodule$/  always_ff @(posedge core_clk) begin\n    port_valid <= tpl_valid;\n  end\n\nendmodule/
