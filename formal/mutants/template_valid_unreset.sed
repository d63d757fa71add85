# rtl/template_input.sv: template_valid is never reset
/^      template_valid <= 1'b0;$/d
/^      template_valid <= port_valid;$/d
s/^endmodule$/  always_ff @(posedge core_clk) begin\n    template_valid <= port_valid;\n  end\n\nendmodule/
