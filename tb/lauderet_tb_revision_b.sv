// Lauderet-TF testbench revision, B

package lauderet_tb_revision;

  // IDENT revision field of the RTL under test
  localparam int REVISION = 1;

endpackage
