// DDR pixel capture and the pixel side of the input FIFO.
//
// Each pix_clk period carries sample a, launched on the rising edge and caught
// by flops on the inverted clock, and sample b, launched on the falling edge
// and caught on the next rising edge together with a copy of a. One period
// later we push the pair if the synchronised ready allows it and the FIFO has
// room, and count it as dropped otherwise. The pipeline-reset request clears
// the write side while it is high, and its synchronised copy is the
// acknowledge.

module pixel_capture (
  input  logic        pix_clk,
  input  logic        rst_n,
  input  logic [15:0] pix_data,
  input  logic        pix_valid,
  input  logic        pix_line_start,
  input  logic        ready,
  input  logic        pipe_req,
  output logic        pipe_ack,
  output logic        wr_clear,
  output logic        fifo_push,
  output logic [35:0] fifo_wr_data,
  input  logic        fifo_full,
  output logic [15:0] dropped_gray,
  output logic        input_overflow,
  output logic        pix_alive
);

  logic        pix_clk_n;
  logic [15:0] early_data_reg;
  logic        early_valid_reg;
  logic        early_start_reg;
  logic [15:0] pair_a_data_reg;
  logic        pair_a_valid_reg;
  logic        pair_a_start_reg;
  logic [15:0] pair_b_data_reg;
  logic        pair_b_valid_reg;
  logic        pair_b_start_reg;
  logic        ready_sync;
  logic        req_sync;
  logic        accept;
  logic        pair_valid;
  logic        drop;
  logic [15:0] dropped_count_reg;
  logic [15:0] dropped_count_next;
  logic [15:0] dropped_gray_reg;
  logic        input_overflow_reg;
  logic        pix_alive_reg;

  // falling-edge capture of a
  clock_inverter u_clock_inverter (
    .clk  (pix_clk),
    .clk_n(pix_clk_n)
  );

  always_ff @(posedge pix_clk_n or negedge rst_n) begin
    if (!rst_n) begin
      early_data_reg  <= '0;
      early_valid_reg <= 1'b0;
      early_start_reg <= 1'b0;
    end else begin
      early_data_reg  <= pix_data;
      early_valid_reg <= pix_valid;
      early_start_reg <= pix_line_start;
    end
  end

  // pair register, b straight from the pads
  always_ff @(posedge pix_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_a_data_reg  <= '0;
      pair_a_valid_reg <= 1'b0;
      pair_a_start_reg <= 1'b0;
      pair_b_data_reg  <= '0;
      pair_b_valid_reg <= 1'b0;
      pair_b_start_reg <= 1'b0;
    end else begin
      pair_a_data_reg  <= early_data_reg;
      pair_a_valid_reg <= early_valid_reg;
      pair_a_start_reg <= early_start_reg;
      pair_b_data_reg  <= pix_data;
      pair_b_valid_reg <= pix_valid;
      pair_b_start_reg <= pix_line_start;
    end
  end

  // core-side controls
  sync_2ff u_ready_sync (
    .clk  (pix_clk),
    .rst_n(rst_n),
    .d    (ready),
    .q    (ready_sync)
  );

  sync_2ff u_pipe_req_sync (
    .clk  (pix_clk),
    .rst_n(rst_n),
    .d    (pipe_req),
    .q    (req_sync)
  );

  assign wr_clear = req_sync;
  assign pipe_ack = req_sync;

  // accept decision
  assign accept     = ready_sync & ~req_sync;
  assign pair_valid = pair_a_valid_reg | pair_b_valid_reg;
  assign fifo_push  = pair_valid & accept & ~fifo_full;
  assign drop       = pair_valid & ~fifo_push;

  assign fifo_wr_data = {pair_a_valid_reg, pair_a_start_reg, pair_a_data_reg,
                         pair_b_valid_reg, pair_b_start_reg, pair_b_data_reg};

  // dropped pairs, Gray coded for the core
  assign dropped_count_next = dropped_count_reg + 16'd1;

  always_ff @(posedge pix_clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_count_reg <= '0;
      dropped_gray_reg  <= '0;
    end else if (drop) begin
      dropped_count_reg <= dropped_count_next;
      dropped_gray_reg  <= dropped_count_next ^ (dropped_count_next >> 1);
    end
  end

  // sticky overflow
  always_ff @(posedge pix_clk or negedge rst_n) begin
    if (!rst_n) begin
      input_overflow_reg <= 1'b0;
    end else if (req_sync) begin
      input_overflow_reg <= 1'b0;
    end else if (pair_valid && accept && fifo_full) begin
      input_overflow_reg <= 1'b1;
    end
  end

  // left reset
  always_ff @(posedge pix_clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_alive_reg <= 1'b0;
    end else begin
      pix_alive_reg <= 1'b1;
    end
  end

  assign dropped_gray   = dropped_gray_reg;
  assign input_overflow = input_overflow_reg;
  assign pix_alive      = pix_alive_reg;

endmodule
