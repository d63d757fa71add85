// Template memory bank

module template_bank
  import lauderet_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       core_rst_n,
  input  logic                       scan_en,
  input  logic                       read_enable,
  input  logic [7:0]                 read_address,
  input  logic                       capture_enable,
  output logic [MASK_BITS*LANES-1:0] tpl_entry_mask,
  output logic [MASK_BITS*LANES-1:0] tpl_return_mask,
  output logic [4*LANES-1:0]         tpl_offset,
  output logic [8*LANES-1:0]         tpl_class,
  output logic [LANES-1:0]           tpl_enable,
  input  logic                       mem_select,
  input  logic                       mem_write,
  input  logic [3:0]                 mem_sram,
  input  logic [7:0]                 mem_address,
  input  logic [31:0]                mem_write_data,
  output logic                       mem_done,
  output logic [31:0]                mem_read_data
);

  // Four mask SRAMs per lane, then the meta SRAM, which is number 8 on port 0
  localparam int MASK_SRAMS = 4 * LANES;
  localparam int SRAMS = MASK_SRAMS + 1;
  localparam int META = MASK_SRAMS;
  localparam int META_NUMBER = 8;
  localparam int FIELD_BITS = 13;

  logic [31:0]                 port1_data [SRAMS];
  logic [31:0]                 port0_data [SRAMS];
  logic [SRAMS-1:0]            pin_select;
  logic [SRAMS-1:0]            pin_write;
  logic [7:0]                  pin_address [SRAMS];
  logic [31:0]                 pin_write_data [SRAMS];
  logic [31:0]                 read_word [SRAMS];
  logic [31:0]                 mask_word [MASK_SRAMS];
  logic [FIELD_BITS*LANES-1:0] meta_fields;
  logic                        meta_clock;
  logic [2:0]                  access_stage;
  logic [31:0]                 north_word;
  logic [31:0]                 south_word;

  // Serve port 0 beside each SRAM
  for (genvar k = 0; k < SRAMS; k++) begin : g_port
    localparam int NUMBER = (k == META) ? META_NUMBER : k;

    logic        chosen;
    logic        pin_clock;
    logic        read_clock;
    logic        select;
    logic        write;
    logic [7:0]  address;
    logic [31:0] write_data;
    logic        read_issued;
    logic        read_done;
    logic [31:0] word;

    assign chosen = mem_select & (mem_sram == 4'(NUMBER));

    // Register the pins
    clock_gate u_pin_gate (
      .clk         (core_clk),
      .enable      (chosen),
      .test_enable (scan_en),
      .gated_clk   (pin_clock)
    );

    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        select <= 1'b0;
      end else begin
        select <= chosen;
      end
    end

    always_ff @(posedge pin_clock) begin
      write <= mem_write;
      address <= mem_address;
      write_data <= mem_write_data;
    end

    // Capture the word one edge after the read
    // The data is valid only after the falling edge, and is unknown between reads, so the gate opens for reads alone.
    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        read_issued <= 1'b0;
        read_done <= 1'b0;
      end else begin
        read_issued <= select & ~write;
        read_done <= read_issued;
      end
    end

    clock_gate u_read_gate (
      .clk         (core_clk),
      .enable      (read_issued),
      .test_enable (scan_en),
      .gated_clk   (read_clock)
    );

    always_ff @(posedge read_clock) begin
      word <= port0_data[k];
    end

    assign pin_select[k] = select;
    assign pin_write[k] = write;
    assign pin_address[k] = address;
    assign pin_write_data[k] = write_data;
    assign read_word[k] = word & {32{read_done}};
  end

  // Gather each SRAM row's word before the run to the register block
  // A register per row keeps the port-0 return to 32 wires across the partition row, where the words of every
  // SRAM would otherwise crowd the channel above the register block.
  always_ff @(posedge core_clk) begin
    north_word <= read_word[0] | read_word[1] | read_word[2] | read_word[3] | read_word[META];
  end

  if (LANES > 1) begin : g_south_row
    always_ff @(posedge core_clk) begin
      south_word <= read_word[4] | read_word[5] | read_word[6] | read_word[7];
    end
  end else begin : g_no_south_row
    assign south_word = '0;
  end

  // Return the word read on port 0
  assign mem_read_data = north_word | south_word;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      access_stage <= '0;
      mem_done <= 1'b0;
    end else begin
      access_stage <= {access_stage[1:0], mem_select};
      mem_done <= access_stage[2];
    end
  end

  // Capture the masks from port 1
  for (genvar k = 0; k < MASK_SRAMS; k++) begin : g_mask
    logic        capture_clock;
    logic [31:0] word;

    clock_gate u_capture_gate (
      .clk         (core_clk),
      .enable      (capture_enable),
      .test_enable (scan_en),
      .gated_clk   (capture_clock)
    );

    always_ff @(posedge capture_clock) begin
      word <= port1_data[k];
    end

    assign mask_word[k] = word;
  end

  // Capture the offset, class and valid bit of each lane
  clock_gate u_meta_gate (
    .clk         (core_clk),
    .enable      (capture_enable),
    .test_enable (scan_en),
    .gated_clk   (meta_clock)
  );

  always_ff @(posedge meta_clock) begin
    for (int lane = 0; lane < LANES; lane++) begin
      meta_fields[FIELD_BITS*lane +: FIELD_BITS] <= {port1_data[META][16*lane+15], port1_data[META][16*lane +: 12]};
    end
  end

  // Map the captured words onto the broadcast
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign tpl_entry_mask[MASK_BITS*lane +: 32] = mask_word[4*lane];
    assign tpl_entry_mask[MASK_BITS*lane+32 +: 32] = mask_word[4*lane+1];
    assign tpl_return_mask[MASK_BITS*lane +: 32] = mask_word[4*lane+2];
    assign tpl_return_mask[MASK_BITS*lane+32 +: 32] = mask_word[4*lane+3];
    assign tpl_offset[4*lane +: 4] = meta_fields[FIELD_BITS*lane +: 4];
    assign tpl_class[8*lane +: 8] = meta_fields[FIELD_BITS*lane+4 +: 8];
    assign tpl_enable[lane] = meta_fields[FIELD_BITS*lane+12];
  end

  // Lane 0 and meta SRAMs
  template_sram u_mask_sram0 (
    .clk          (core_clk),
    .read_enable  (read_enable),
    .read_address (read_address),
    .read_data    (port1_data[0]),
    .select       (pin_select[0]),
    .write        (pin_write[0]),
    .address      (pin_address[0]),
    .write_data   (pin_write_data[0]),
    .read_data0   (port0_data[0])
  );

  template_sram u_mask_sram1 (
    .clk          (core_clk),
    .read_enable  (read_enable),
    .read_address (read_address),
    .read_data    (port1_data[1]),
    .select       (pin_select[1]),
    .write        (pin_write[1]),
    .address      (pin_address[1]),
    .write_data   (pin_write_data[1]),
    .read_data0   (port0_data[1])
  );

  template_sram u_mask_sram2 (
    .clk          (core_clk),
    .read_enable  (read_enable),
    .read_address (read_address),
    .read_data    (port1_data[2]),
    .select       (pin_select[2]),
    .write        (pin_write[2]),
    .address      (pin_address[2]),
    .write_data   (pin_write_data[2]),
    .read_data0   (port0_data[2])
  );

  template_sram u_mask_sram3 (
    .clk          (core_clk),
    .read_enable  (read_enable),
    .read_address (read_address),
    .read_data    (port1_data[3]),
    .select       (pin_select[3]),
    .write        (pin_write[3]),
    .address      (pin_address[3]),
    .write_data   (pin_write_data[3]),
    .read_data0   (port0_data[3])
  );

  template_sram u_meta_sram (
    .clk          (core_clk),
    .read_enable  (read_enable),
    .read_address (read_address),
    .read_data    (port1_data[META]),
    .select       (pin_select[META]),
    .write        (pin_write[META]),
    .address      (pin_address[META]),
    .write_data   (pin_write_data[META]),
    .read_data0   (port0_data[META])
  );

  // Lane 1 SRAMs
  if (LANES > 1) begin : g_lane1
    template_sram u_mask_sram4 (
      .clk          (core_clk),
      .read_enable  (read_enable),
      .read_address (read_address),
      .read_data    (port1_data[4]),
      .select       (pin_select[4]),
      .write        (pin_write[4]),
      .address      (pin_address[4]),
      .write_data   (pin_write_data[4]),
      .read_data0   (port0_data[4])
    );

    template_sram u_mask_sram5 (
      .clk          (core_clk),
      .read_enable  (read_enable),
      .read_address (read_address),
      .read_data    (port1_data[5]),
      .select       (pin_select[5]),
      .write        (pin_write[5]),
      .address      (pin_address[5]),
      .write_data   (pin_write_data[5]),
      .read_data0   (port0_data[5])
    );

    template_sram u_mask_sram6 (
      .clk          (core_clk),
      .read_enable  (read_enable),
      .read_address (read_address),
      .read_data    (port1_data[6]),
      .select       (pin_select[6]),
      .write        (pin_write[6]),
      .address      (pin_address[6]),
      .write_data   (pin_write_data[6]),
      .read_data0   (port0_data[6])
    );

    template_sram u_mask_sram7 (
      .clk          (core_clk),
      .read_enable  (read_enable),
      .read_address (read_address),
      .read_data    (port1_data[7]),
      .select       (pin_select[7]),
      .write        (pin_write[7]),
      .address      (pin_address[7]),
      .write_data   (pin_write_data[7]),
      .read_data0   (port0_data[7])
    );
  end

endmodule
