// Match partition

module match_partition
  import lauderet_pkg::*;
(
  input  logic                               core_clk,
  input  logic                               core_rst_n,
  input  logic                               scan_en,
  input  logic [PARTITION_CHAINS-1:0]        scan_in,
  output logic [PARTITION_CHAINS-1:0]        scan_out,
  input  logic [SUPERLAYERS*WINDOW_BINS-1:0] win_hits,
  input  logic                               tpl_valid,
  input  logic                               tpl_first,
  input  logic                               tpl_last,
  input  logic [6:0]                         tpl_address,
  input  logic [MASK_BITS*LANES-1:0]         tpl_entry_mask,
  input  logic [MASK_BITS*LANES-1:0]         tpl_return_mask,
  input  logic [4*LANES-1:0]                 tpl_offset,
  input  logic [8*LANES-1:0]                 tpl_class,
  input  logic [LANES-1:0]                   tpl_enable,
  output logic                               res_done,
  output logic [POSITIONS-1:0]               res_match,
  output logic [8*POSITIONS-1:0]             res_template,
  output logic [8*POSITIONS-1:0]             res_class
);

  // One copy of the masks and offsets for every 8 positions
  localparam int GROUPS = POSITIONS / 8;
  localparam int SPAN = POSITIONS + MASK_BITS / SUPERLAYERS - 1;

  logic                                       port_valid;
  logic                                       port_first;
  logic [LANES-1:0]                           port_enable;
  logic [GROUPS-1:0][LANES-1:0][3:0]          port_offset;

  logic                                       template_valid;
  logic                                       template_first;
  logic                                       template_last;
  logic [6:0]                                 template_address;
  logic [LANES-1:0][7:0]                      template_class;
  logic [LANES-1:0]                           template_enable;
  logic [GROUPS-1:0][LANES-1:0][MASK_BITS-1:0] entry_mask;
  logic [GROUPS-1:0][LANES-1:0][MASK_BITS-1:0] return_mask;
  logic [SUPERLAYERS-1:0][SPAN-1:0]           entry_window;
  logic [LANES-1:0][SUPERLAYERS-1:0][SPAN-1:0] return_window;

  logic                                       match_valid;
  logic                                       match_first;
  logic                                       match_last;
  logic [6:0]                                 match_address;
  logic [LANES-1:0][7:0]                      match_class;
  logic [LANES-1:0][POSITIONS-1:0]            match_bits;

  // Leave the chains to the layout
  assign scan_out = '0;

  template_input #(
    .GROUPS (GROUPS)
  ) u_template_input (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .tpl_valid        (tpl_valid),
    .tpl_first        (tpl_first),
    .tpl_last         (tpl_last),
    .tpl_address      (tpl_address),
    .tpl_entry_mask   (tpl_entry_mask),
    .tpl_return_mask  (tpl_return_mask),
    .tpl_offset       (tpl_offset),
    .tpl_class        (tpl_class),
    .tpl_enable       (tpl_enable),
    .port_valid       (port_valid),
    .port_first       (port_first),
    .port_enable      (port_enable),
    .port_offset      (port_offset),
    .template_valid   (template_valid),
    .template_first   (template_first),
    .template_last    (template_last),
    .template_address (template_address),
    .template_class   (template_class),
    .template_enable  (template_enable),
    .entry_mask       (entry_mask),
    .return_mask      (return_mask)
  );

  window_shifter #(
    .GROUPS (GROUPS)
  ) u_window_shifter (
    .core_clk      (core_clk),
    .scan_en       (scan_en),
    .win_hits      (win_hits),
    .port_valid    (port_valid),
    .port_first    (port_first),
    .port_enable   (port_enable),
    .port_offset   (port_offset),
    .entry_window  (entry_window),
    .return_window (return_window)
  );

  match_array #(
    .GROUPS (GROUPS)
  ) u_match_array (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .template_valid   (template_valid),
    .template_first   (template_first),
    .template_last    (template_last),
    .template_address (template_address),
    .template_class   (template_class),
    .template_enable  (template_enable),
    .entry_mask       (entry_mask),
    .return_mask      (return_mask),
    .entry_window     (entry_window),
    .return_window    (return_window),
    .match_valid      (match_valid),
    .match_first      (match_first),
    .match_last       (match_last),
    .match_address    (match_address),
    .match_class      (match_class),
    .match_bits       (match_bits)
  );

  match_accumulator u_match_accumulator (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .match_valid   (match_valid),
    .match_first   (match_first),
    .match_last    (match_last),
    .match_address (match_address),
    .match_class   (match_class),
    .match_bits    (match_bits),
    .res_done      (res_done),
    .res_match     (res_match),
    .res_template  (res_template),
    .res_class     (res_class)
  );

endmodule
