// Logic that the ECO adds to the frozen top

module eco_logic (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic         request_seen,
  input  logic         ack,
  input  logic         busy,
  input  logic [15:0]  request_address,
  input  logic         request_write,
  input  logic [31:0]  request_write_data,
  input  logic         input_valid,
  input  logic         seeking,
  input  logic [2:0]   beat_count,
  input  logic [127:0] input_data,
  input  logic [31:0]  reply_data_next,
  input  logic         reply_error_next,
  output logic [127:0] masked_data,
  output logic [31:0]  eco_reply_data_next,
  output logic         eco_reply_error_next
);

  logic        start;
  logic        mask_space;
  logic        mask_write;
  logic        mask_reply;
  logic        beat_zero;
  logic [31:0] mask_read_data;
  logic [15:0] beat_mask;

  // Repeat the register block's start and decode
  // These nets are the frozen register block's own, rebuilt from its registers, because the frozen netlist keeps
  // the names of registers only.
  assign start = core_rst_n & request_seen & !ack & !busy;
  assign mask_space = request_address[15:4] == 12'h004;
  assign mask_write = start & mask_space & request_write;
  assign mask_reply = start & mask_space;

  // Repeat the input register's beat 0
  assign beat_zero = input_valid & !seeking & (beat_count == 3'd0);

  // Mask registers under their RTL names
  dead_sector_mask u_dead_sector_mask (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .write_enable    (mask_write),
    .write_index     (request_address[3:2]),
    .write_data      (request_write_data),
    .read_index      (request_address[3:2]),
    .read_data       (mask_read_data),
    .beat_zero       (beat_zero),
    .beat_superlayer (beat_count),
    .beat_mask       (beat_mask)
  );

  // Mask the input register's output
  for (genvar bin = 0; bin < 128; bin++) begin : g_mask
    assign masked_data[bin] = input_data[bin] | beat_mask[bin / 8];
  end

  // Put the mask's reply ahead of the register block's
  assign eco_reply_data_next = mask_reply ? mask_read_data : reply_data_next;
  assign eco_reply_error_next = reply_error_next & !mask_reply;

endmodule
