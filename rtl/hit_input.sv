// Hit stream input

module hit_input (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         hit_tvalid,
  input  logic [127:0] hit_tdata,
  input  logic         hit_tlast,
  input  logic         run_enable,
  output logic         frame_accept,
  output logic         beat_valid,
  output logic [2:0]   beat_row,
  output logic [127:0] beat_data,
  output logic         frame_malformed,
  output logic         frame_early,
  output logic         frame_disabled,
  input  logic         scan_en,
  input  logic [127:0] dead_sectors
);

  logic         input_valid;
  logic [127:0] input_data;
  logic         input_last;
  logic [15:0]  active_mask [1:7];
  logic [15:0]  beat_mask;
  logic [127:0] masked_data;
  logic         seeking;
  logic [2:0]   beat_count;
  logic [7:0]   spacing;
  logic [1:0]   skid_window;
  logic [1:0]   skid_valid;
  logic [2:0]   skid_row [2];
  logic [127:0] skid_data [2];

  logic frame_beat;
  logic last_count;
  logic frame_complete;
  logic spacing_done;
  logic to_skid;
  logic to_bus;
  logic release_allowed;
  logic release_first;
  logic release_second;
  logic [1:0] skid_load;
  logic [1:0] skid_clear;

  // Register the stream
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= hit_tvalid;
    end
  end

  always_ff @(posedge core_clk) begin
    input_data <= hit_tdata;
    input_last <= hit_tlast;
  end

  // Check the framing
  assign frame_beat = input_valid & ~seeking;
  assign last_count = beat_count == 3'd7;
  assign frame_complete = frame_beat & input_last & last_count;
  assign frame_malformed = frame_beat & (input_last ^ last_count);

  // Load the active mask as beat 0 leaves the input register
  // Beat 0 takes the written copy itself, so the active copy holds superlayers 1 to 7 only. The gate stays open in
  // reset, so that the registers also clear at a clock edge where the reset never fell during the run.
  for (genvar superlayer = 1; superlayer < 8; superlayer++) begin : g_active_mask
    logic        gated_clk;
    logic [15:0] bits;

    clock_gate u_gate (
      .clk         (core_clk),
      .enable      ((frame_beat & (beat_count == 3'd0)) | !core_rst_n),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        bits <= '0;
      end else begin
        bits <= dead_sectors[16 * superlayer +: 16];
      end
    end

    assign active_mask[superlayer] = bits;
  end

  // Mask dead sectors ahead of the skid and the bus
  // The mask follows the beat count of the beat in the input register, so a beat held in the skid is already masked.
  always_comb begin
    case (beat_count)
      3'd0: beat_mask = dead_sectors[15:0];
      3'd1: beat_mask = active_mask[1];
      3'd2: beat_mask = active_mask[2];
      3'd3: beat_mask = active_mask[3];
      3'd4: beat_mask = active_mask[4];
      3'd5: beat_mask = active_mask[5];
      3'd6: beat_mask = active_mask[6];
      default: beat_mask = active_mask[7];
    endcase
  end

  for (genvar bin = 0; bin < 128; bin++) begin : g_mask
    assign masked_data[bin] = input_data[bin] | beat_mask[bin / 8];
  end

  // Decide acceptance
  assign spacing_done = spacing[7];
  assign frame_accept = frame_complete & run_enable & spacing_done;
  assign frame_early = frame_complete & run_enable & ~spacing_done;
  assign frame_disabled = frame_complete & ~run_enable;

  // Count beats within a frame
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      beat_count <= '0;
    end else if (frame_beat) begin
      beat_count <= input_last ? 3'd0 : beat_count + 3'd1;
    end
  end

  // Seek a frame boundary after reset and after a missing last flag
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      seeking <= 1'b1;
    end else if (input_valid & input_last) begin
      seeking <= 1'b0;
    end else if (frame_beat & last_count) begin
      seeking <= 1'b1;
    end
  end

  // Count cycles since the last accepted frame
  // The count starts saturated, and restarts at 1 so that a last beat 128 cycles later sees bit 7 set.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      spacing <= 8'd128;
    end else if (frame_accept) begin
      spacing <= 8'd1;
    end else if (!spacing_done) begin
      spacing <= spacing + 8'd1;
    end
  end

  // Mark the two cycles after an accepted last beat
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      skid_window <= '0;
    end else begin
      skid_window <= {skid_window[0], frame_accept};
    end
  end

  // Route each beat to the bus or the skid register
  // Beats sampled at E1 and E2 would reach the fill slices before the frame slices load at E4, so they wait.
  assign to_skid = frame_beat & (|skid_window);
  assign to_bus = frame_beat & ~(|skid_window);
  assign release_allowed = ~to_bus & ~(|skid_window);
  assign release_first = release_allowed & skid_valid[0];
  assign release_second = release_allowed & ~skid_valid[0] & skid_valid[1];

  // Drop skid entries that a newer beat of the same row replaces
  assign skid_load[0] = to_skid & skid_window[0];
  assign skid_load[1] = to_skid & skid_window[1];
  assign skid_clear[0] = release_first | (to_bus & (skid_row[0] == beat_count)) | (skid_load[1] & (skid_row[0] == beat_count));
  assign skid_clear[1] = release_second | (to_bus & (skid_row[1] == beat_count));

  // Hold the skid entries
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      skid_valid <= '0;
    end else begin
      for (int entry = 0; entry < 2; entry++) begin
        if (skid_load[entry]) begin
          skid_valid[entry] <= 1'b1;
        end else if (skid_clear[entry]) begin
          skid_valid[entry] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int entry = 0; entry < 2; entry++) begin
      if (skid_load[entry]) begin
        skid_row[entry] <= beat_count;
        skid_data[entry] <= masked_data;
      end
    end
  end

  // Drive the beat bus
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= to_bus | release_first | release_second;
    end
  end

  always_ff @(posedge core_clk) begin
    if (to_bus) begin
      beat_row <= beat_count;
      beat_data <= masked_data;
    end else if (release_first) begin
      beat_row <= skid_row[0];
      beat_data <= skid_data[0];
    end else if (release_second) begin
      beat_row <= skid_row[1];
      beat_data <= skid_data[1];
    end
  end

endmodule
