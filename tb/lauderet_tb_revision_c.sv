// Lauderet-TF testbench revision, C

package lauderet_tb_revision;

  // IDENT revision field of the RTL under test
  localparam int REVISION = 3;

endpackage
