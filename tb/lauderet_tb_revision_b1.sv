// Lauderet-TF testbench revision, B1

package lauderet_tb_revision;

  // IDENT revision field of the RTL under test
  localparam int REVISION = 2;

endpackage
