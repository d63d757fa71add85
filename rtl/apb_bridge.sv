// APB bridge

module apb_bridge (
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [15:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        request,
  output logic [15:0] request_address,
  output logic [31:0] request_write_data,
  output logic        request_write,
  input  logic        ack,
  input  logic [31:0] reply_data,
  input  logic        reply_error,
  input  logic        core_alive
);

  logic ack_seen;
  logic alive_seen;
  logic waiting;
  logic start;
  logic capture;
  logic answer;
  logic refuse;

  // Synchronize the core side
  sync_bit u_ack_sync (
    .clk (apb_clk),
    .d   (ack),
    .q   (ack_seen)
  );

  sync_bit u_alive_sync (
    .clk (apb_clk),
    .d   (core_alive),
    .q   (alive_seen)
  );

  // Decide the step
  // A new request waits for the acknowledge of the previous one to fall. A transfer is refused in its
  // access phase while the core is seen in reset, whether or not its request is up.
  assign waiting = apb_psel & !apb_pready & !request;
  assign start = waiting & alive_seen & !ack_seen;
  assign answer = request & ack_seen;
  assign refuse = !alive_seen & ((waiting & apb_penable) | (request & !ack_seen));

  // Hold the transfer for the core
  // Capture only out of reset, because the core may still be decoding a request that the reset has just
  // taken down.
  assign capture = start & apb_rst_n;

  always_ff @(posedge apb_clk) begin
    if (capture) begin
      request_address <= apb_paddr;
      request_write_data <= apb_pwdata;
      request_write <= apb_pwrite;
    end
  end

  // Run the handshake and the response
  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      request <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      request <= start | (request & alive_seen & !ack_seen);
      apb_pready <= answer | refuse;
      apb_pslverr <= (answer & reply_error) | refuse;
    end
  end

  // Take the read data with the acknowledge
  always_ff @(posedge apb_clk) begin
    if (answer) begin
      apb_prdata <= reply_data;
    end
  end

endmodule
