// Lauderet-TF top level

module lauderet
  import lauderet_pkg::*;
(
  input  logic              core_clk,
  input  logic              core_rst_n,
  input  logic              apb_clk,
  input  logic              apb_rst_n,
  input  logic              hit_tvalid,
  input  logic [127:0]      hit_tdata,
  input  logic              hit_tlast,
  output logic              cand_tvalid,
  input  logic              cand_tready,
  output logic [31:0]       cand_tdata,
  output logic              cand_tlast,
  input  logic              apb_psel,
  input  logic              apb_penable,
  input  logic              apb_pwrite,
  input  logic [15:0]       apb_paddr,
  input  logic [31:0]       apb_pwdata,
  output logic [31:0]       apb_prdata,
  output logic              apb_pready,
  output logic              apb_pslverr,
  input  logic              scan_en,
  input  logic              scan_mode,
  input  logic [CHAINS-1:0] scan_in,
  output logic [CHAINS-1:0] scan_out
);

  localparam int QUADRANTS = BINS / POSITIONS;

  logic                               core_reset_n;
  logic                               apb_reset_n;

  logic                               request;
  logic [15:0]                        request_address;
  logic [31:0]                        request_write_data;
  logic                               request_write;
  logic                               ack;
  logic [31:0]                        reply_data;
  logic                               reply_error;
  logic                               core_alive;

  logic                               run_enable;
  logic                               requested_page;
  logic                               mem_select;
  logic                               mem_write;
  logic [3:0]                         mem_sram;
  logic [7:0]                         mem_address;
  logic [31:0]                        mem_write_data;
  logic                               mem_done;
  logic [31:0]                        mem_read_data;

  logic                               frame_accept;
  logic                               frame_malformed;
  logic                               frame_early;
  logic                               frame_disabled;
  logic                               beat_valid;
  logic [2:0]                         beat_row;
  logic [BINS-1:0]                    beat_data;

  logic                               latched_page;
  logic                               scan_busy;
  logic                               read_enable;
  logic [7:0]                         read_address;
  logic                               capture_enable;
  logic                               tpl_valid;
  logic                               tpl_first;
  logic                               tpl_last;
  logic [6:0]                         tpl_address;
  logic                               frame_load;
  logic [3:0]                         frame_number;

  logic [MASK_BITS*LANES-1:0]         tpl_entry_mask;
  logic [MASK_BITS*LANES-1:0]         tpl_return_mask;
  logic [4*LANES-1:0]                 tpl_offset;
  logic [8*LANES-1:0]                 tpl_class;
  logic [LANES-1:0]                   tpl_enable;

  logic [SUPERLAYERS*WINDOW_BINS-1:0] win_hits [QUADRANTS];
  logic [QUADRANTS-1:0]               res_done;
  logic [POSITIONS-1:0]               res_match [QUADRANTS];
  logic [8*POSITIONS-1:0]             res_template [QUADRANTS];
  logic [8*POSITIONS-1:0]             res_class [QUADRANTS];

  logic [BINS-1:0]                    match_bits;
  logic [6*QUADRANTS-1:0]             quadrant_runs;
  logic                               run_valid_next;
  logic [6:0]                         run_start_next;
  logic [6:0]                         run_end_next;
  logic                               run_wrap_next;
  logic                               run_all_next;
  logic [QUADRANTS-1:0]               best_valid;
  logic [8*QUADRANTS-1:0]             best_template;
  logic [8*QUADRANTS-1:0]             best_class;

  logic                               frame_start;
  logic [3:0]                         frame_candidates;
  logic                               candidate_valid;
  logic [31:0]                        candidate_data;
  logic                               candidate_last;
  logic                               runs_dropped_valid;
  logic [6:0]                         runs_dropped_count;
  logic                               fifo_dropped;
  logic                               mute;
  logic [127:0]                       dead_sectors;

  // Leave the chains to the layout
  assign scan_out = '0;

  // Synchronize the resets
  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_reset_n)
  );

  reset_sync u_apb_reset (
    .clk       (apb_clk),
    .rst_n     (apb_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (apb_reset_n)
  );

  // APB slave and registers
  apb_bridge u_apb_bridge (
    .apb_clk            (apb_clk),
    .apb_rst_n          (apb_reset_n),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .request            (request),
    .request_address    (request_address),
    .request_write_data (request_write_data),
    .request_write      (request_write),
    .ack                (ack),
    .reply_data         (reply_data),
    .reply_error        (reply_error),
    .core_alive         (core_alive)
  );

  register_block u_register_block (
    .core_clk           (core_clk),
    .core_rst_n         (core_reset_n),
    .request            (request),
    .request_address    (request_address),
    .request_write_data (request_write_data),
    .request_write      (request_write),
    .ack                (ack),
    .reply_data         (reply_data),
    .reply_error        (reply_error),
    .core_alive         (core_alive),
    .run_enable         (run_enable),
    .requested_page     (requested_page),
    .mute               (mute),
    .latched_page       (latched_page),
    .scan_busy          (scan_busy),
    .frame_accept       (frame_accept),
    .frame_malformed    (frame_malformed),
    .frame_early        (frame_early),
    .frame_disabled     (frame_disabled),
    .fifo_dropped       (fifo_dropped),
    .runs_dropped_valid (runs_dropped_valid),
    .runs_dropped_count (runs_dropped_count),
    .mem_select         (mem_select),
    .mem_write          (mem_write),
    .mem_sram           (mem_sram),
    .mem_address        (mem_address),
    .mem_write_data     (mem_write_data),
    .mem_done           (mem_done),
    .mem_read_data      (mem_read_data),
    .scan_en            (scan_en),
    .dead_sectors       (dead_sectors)
  );

  // Hit stream and window buffers
  hit_input u_hit_input (
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .hit_tvalid      (hit_tvalid),
    .hit_tdata       (hit_tdata),
    .hit_tlast       (hit_tlast),
    .run_enable      (run_enable),
    .frame_accept    (frame_accept),
    .beat_valid      (beat_valid),
    .beat_row        (beat_row),
    .beat_data       (beat_data),
    .frame_malformed (frame_malformed),
    .frame_early     (frame_early),
    .frame_disabled  (frame_disabled),
    .scan_en         (scan_en),
    .dead_sectors    (dead_sectors)
  );

  window_buffer #(
    .QUADRANT (0)
  ) u_window0 (
    .core_clk   (core_clk),
    .scan_en    (scan_en),
    .beat_valid (beat_valid),
    .beat_row   (beat_row),
    .beat_data  (beat_data),
    .frame_load (frame_load),
    .win_hits   (win_hits[0])
  );

  window_buffer #(
    .QUADRANT (1)
  ) u_window1 (
    .core_clk   (core_clk),
    .scan_en    (scan_en),
    .beat_valid (beat_valid),
    .beat_row   (beat_row),
    .beat_data  (beat_data),
    .frame_load (frame_load),
    .win_hits   (win_hits[1])
  );

  window_buffer #(
    .QUADRANT (2)
  ) u_window2 (
    .core_clk   (core_clk),
    .scan_en    (scan_en),
    .beat_valid (beat_valid),
    .beat_row   (beat_row),
    .beat_data  (beat_data),
    .frame_load (frame_load),
    .win_hits   (win_hits[2])
  );

  window_buffer #(
    .QUADRANT (3)
  ) u_window3 (
    .core_clk   (core_clk),
    .scan_en    (scan_en),
    .beat_valid (beat_valid),
    .beat_row   (beat_row),
    .beat_data  (beat_data),
    .frame_load (frame_load),
    .win_hits   (win_hits[3])
  );

  // Template sequence and memory
  template_sequencer u_sequencer (
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .frame_accept   (frame_accept),
    .requested_page (requested_page),
    .latched_page   (latched_page),
    .scan_busy      (scan_busy),
    .read_enable    (read_enable),
    .read_address   (read_address),
    .capture_enable (capture_enable),
    .tpl_valid      (tpl_valid),
    .tpl_first      (tpl_first),
    .tpl_last       (tpl_last),
    .tpl_address    (tpl_address),
    .frame_load     (frame_load),
    .frame_number   (frame_number)
  );

  template_bank u_template_bank (
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .scan_en         (scan_en),
    .read_enable     (read_enable),
    .read_address    (read_address),
    .capture_enable  (capture_enable),
    .tpl_entry_mask  (tpl_entry_mask),
    .tpl_return_mask (tpl_return_mask),
    .tpl_offset      (tpl_offset),
    .tpl_class       (tpl_class),
    .tpl_enable      (tpl_enable),
    .mem_select      (mem_select),
    .mem_write       (mem_write),
    .mem_sram        (mem_sram),
    .mem_address     (mem_address),
    .mem_write_data  (mem_write_data),
    .mem_done        (mem_done),
    .mem_read_data   (mem_read_data)
  );

  // Match partitions
  match_partition u_partition0 (
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .scan_en         (scan_en),
    .scan_in         ('0),
    .scan_out        (),
    .win_hits        (win_hits[0]),
    .tpl_valid       (tpl_valid),
    .tpl_first       (tpl_first),
    .tpl_last        (tpl_last),
    .tpl_address     (tpl_address),
    .tpl_entry_mask  (tpl_entry_mask),
    .tpl_return_mask (tpl_return_mask),
    .tpl_offset      (tpl_offset),
    .tpl_class       (tpl_class),
    .tpl_enable      (tpl_enable),
    .res_done        (res_done[0]),
    .res_match       (res_match[0]),
    .res_template    (res_template[0]),
    .res_class       (res_class[0])
  );

  match_partition u_partition1 (
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .scan_en         (scan_en),
    .scan_in         ('0),
    .scan_out        (),
    .win_hits        (win_hits[1]),
    .tpl_valid       (tpl_valid),
    .tpl_first       (tpl_first),
    .tpl_last        (tpl_last),
    .tpl_address     (tpl_address),
    .tpl_entry_mask  (tpl_entry_mask),
    .tpl_return_mask (tpl_return_mask),
    .tpl_offset      (tpl_offset),
    .tpl_class       (tpl_class),
    .tpl_enable      (tpl_enable),
    .res_done        (res_done[1]),
    .res_match       (res_match[1]),
    .res_template    (res_template[1]),
    .res_class       (res_class[1])
  );

  match_partition u_partition2 (
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .scan_en         (scan_en),
    .scan_in         ('0),
    .scan_out        (),
    .win_hits        (win_hits[2]),
    .tpl_valid       (tpl_valid),
    .tpl_first       (tpl_first),
    .tpl_last        (tpl_last),
    .tpl_address     (tpl_address),
    .tpl_entry_mask  (tpl_entry_mask),
    .tpl_return_mask (tpl_return_mask),
    .tpl_offset      (tpl_offset),
    .tpl_class       (tpl_class),
    .tpl_enable      (tpl_enable),
    .res_done        (res_done[2]),
    .res_match       (res_match[2]),
    .res_template    (res_template[2]),
    .res_class       (res_class[2])
  );

  match_partition u_partition3 (
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .scan_en         (scan_en),
    .scan_in         ('0),
    .scan_out        (),
    .win_hits        (win_hits[3]),
    .tpl_valid       (tpl_valid),
    .tpl_first       (tpl_first),
    .tpl_last        (tpl_last),
    .tpl_address     (tpl_address),
    .tpl_entry_mask  (tpl_entry_mask),
    .tpl_return_mask (tpl_return_mask),
    .tpl_offset      (tpl_offset),
    .tpl_class       (tpl_class),
    .tpl_enable      (tpl_enable),
    .res_done        (res_done[3]),
    .res_match       (res_match[3]),
    .res_template    (res_template[3]),
    .res_class       (res_class[3])
  );

  // Merge and candidates
  merge_slice #(
    .QUADRANT (0)
  ) u_merge0 (
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .scan_en        (scan_en),
    .res_done       (res_done[0]),
    .res_match      (res_match[0]),
    .res_template   (res_template[0]),
    .res_class      (res_class[0]),
    .match_bits     (match_bits[POSITIONS*0 +: POSITIONS]),
    .match_below    (match_bits[BINS - 1]),
    .quadrant_runs  (quadrant_runs[6*0 +: 6]),
    .run_valid_next (run_valid_next),
    .run_start_next (run_start_next),
    .run_end_next   (run_end_next),
    .run_wrap_next  (run_wrap_next),
    .run_all_next   (run_all_next),
    .best_valid     (best_valid[0]),
    .best_template  (best_template[8*0 +: 8]),
    .best_class     (best_class[8*0 +: 8])
  );

  merge_slice #(
    .QUADRANT (1)
  ) u_merge1 (
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .scan_en        (scan_en),
    .res_done       (res_done[1]),
    .res_match      (res_match[1]),
    .res_template   (res_template[1]),
    .res_class      (res_class[1]),
    .match_bits     (match_bits[POSITIONS*1 +: POSITIONS]),
    .match_below    (match_bits[POSITIONS*1 - 1]),
    .quadrant_runs  (quadrant_runs[6*1 +: 6]),
    .run_valid_next (run_valid_next),
    .run_start_next (run_start_next),
    .run_end_next   (run_end_next),
    .run_wrap_next  (run_wrap_next),
    .run_all_next   (run_all_next),
    .best_valid     (best_valid[1]),
    .best_template  (best_template[8*1 +: 8]),
    .best_class     (best_class[8*1 +: 8])
  );

  merge_slice #(
    .QUADRANT (2)
  ) u_merge2 (
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .scan_en        (scan_en),
    .res_done       (res_done[2]),
    .res_match      (res_match[2]),
    .res_template   (res_template[2]),
    .res_class      (res_class[2]),
    .match_bits     (match_bits[POSITIONS*2 +: POSITIONS]),
    .match_below    (match_bits[POSITIONS*2 - 1]),
    .quadrant_runs  (quadrant_runs[6*2 +: 6]),
    .run_valid_next (run_valid_next),
    .run_start_next (run_start_next),
    .run_end_next   (run_end_next),
    .run_wrap_next  (run_wrap_next),
    .run_all_next   (run_all_next),
    .best_valid     (best_valid[2]),
    .best_template  (best_template[8*2 +: 8]),
    .best_class     (best_class[8*2 +: 8])
  );

  merge_slice #(
    .QUADRANT (3)
  ) u_merge3 (
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .scan_en        (scan_en),
    .res_done       (res_done[3]),
    .res_match      (res_match[3]),
    .res_template   (res_template[3]),
    .res_class      (res_class[3]),
    .match_bits     (match_bits[POSITIONS*3 +: POSITIONS]),
    .match_below    (match_bits[POSITIONS*3 - 1]),
    .quadrant_runs  (quadrant_runs[6*3 +: 6]),
    .run_valid_next (run_valid_next),
    .run_start_next (run_start_next),
    .run_end_next   (run_end_next),
    .run_wrap_next  (run_wrap_next),
    .run_all_next   (run_all_next),
    .best_valid     (best_valid[3]),
    .best_template  (best_template[8*3 +: 8]),
    .best_class     (best_class[8*3 +: 8])
  );

  seam_join u_seam_join (
    .core_clk           (core_clk),
    .core_rst_n         (core_reset_n),
    .res_done           (res_done[0]),
    .match_bits         (match_bits),
    .quadrant_runs      (quadrant_runs),
    .frame_number       (frame_number),
    .run_valid_next     (run_valid_next),
    .run_start_next     (run_start_next),
    .run_end_next       (run_end_next),
    .run_wrap_next      (run_wrap_next),
    .run_all_next       (run_all_next),
    .best_valid         (best_valid),
    .best_template      (best_template),
    .best_class         (best_class),
    .frame_start        (frame_start),
    .frame_candidates   (frame_candidates),
    .candidate_valid    (candidate_valid),
    .candidate_data     (candidate_data),
    .candidate_last     (candidate_last),
    .runs_dropped_valid (runs_dropped_valid),
    .runs_dropped_count (runs_dropped_count)
  );

  // Candidate stream
  candidate_output u_candidate_output (
    .core_clk         (core_clk),
    .core_rst_n       (core_reset_n),
    .scan_en          (scan_en),
    .mute             (mute),
    .frame_start      (frame_start),
    .frame_candidates (frame_candidates),
    .candidate_valid  (candidate_valid),
    .candidate_data   (candidate_data),
    .candidate_last   (candidate_last),
    .cand_tready      (cand_tready),
    .cand_tvalid      (cand_tvalid),
    .cand_tdata       (cand_tdata),
    .cand_tlast       (cand_tlast),
    .fifo_dropped     (fifo_dropped)
  );

endmodule
