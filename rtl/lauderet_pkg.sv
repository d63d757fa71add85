// Lauderet-TF package

package lauderet_pkg;

  // Sizing
  parameter int LANES = 2;
  parameter int POSITIONS = 32;
  parameter int BINS = 128;
  parameter int SUPERLAYERS = 8;
  parameter int WINDOW_BINS = 64;
  parameter int MASK_BITS = 64;

  // Scan chains
  parameter int CHAINS = 9;
  parameter int PARTITION_CHAINS = 4;

endpackage
