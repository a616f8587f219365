// Event output: forwarded half-rate clock and a byte serializer that moves only as evt_clk falls.
// An event is four bytes, most significant first, followed by one period with evt_valid low.
// A pipeline clear takes effect at the next falling edge, so even a cut-short event ends
// on that edge.
module event_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        pipe_clear,
  input  logic        head_valid,
  input  logic [31:0] head_word,
  output logic        head_taken,
  input  logic        event_write,
  input  logic        fifo_empty,
  output logic        evt_clk,
  output logic [7:0]  evt_data,
  output logic        evt_valid
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] LAST_BYTE = 3'd4;
  localparam logic [2:0] GAP = 3'd5;

  logic        evt_divider_reg;
  logic        falling;
  logic [2:0]  phase;
  logic [23:0] remainder;
  logic        next_byte;
  logic        remainder_clk;

  // forwarded clock, left running through a pipeline clear
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      evt_divider_reg <= 1'b0;
    end else begin
      evt_divider_reg <= !evt_divider_reg;
    end
  end

  assign evt_clk = evt_divider_reg;
  assign falling = evt_divider_reg;

  // byte serializer
  assign head_taken = falling && head_valid && ((phase == IDLE) || (phase == GAP)) && !pipe_clear;
  assign next_byte = falling && (phase != IDLE) && (phase < LAST_BYTE) && !pipe_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      evt_data <= '0;
      evt_valid <= 1'b0;
    end else if (falling) begin
      if (head_taken) begin
        phase <= 3'd1;
        evt_data <= head_word[31:24];
        evt_valid <= 1'b1;
      end else if (next_byte) begin
        phase <= phase + 3'd1;
        evt_data <= remainder[23:16];
      end else begin
        phase <= (phase == LAST_BYTE && !pipe_clear) ? GAP : IDLE;
        evt_data <= '0;
        evt_valid <= 1'b0;
      end
    end else if (pipe_clear) begin
      phase <= IDLE;
    end
  end

  clock_gate u_remainder_gate (
    .clk(clk),
    .enable(head_taken || next_byte),
    .test_enable(scan_en),
    .gated_clk(remainder_clk)
  );

  always_ff @(posedge remainder_clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder <= '0;
    end else if (head_taken) begin
      remainder <= head_word[23:0];
    end else begin
      remainder <= {remainder[15:0], 8'd0};
    end
  end

  // First-byte check. An event written into an empty FIFO with the output idle must show its
  // first byte on the 4th or 5th rising edge after the write. Five edges later evt_valid must be
  // high and two edges before that still low, which holds for a rise on either edge. These
  // flops feed only the assertion, so synthesis drops them with it.
  logic [5:1] write_age;
  logic [2:1] valid_age;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_age <= '0;
      valid_age <= '0;
    end else if (pipe_clear) begin
      write_age <= '0;
      valid_age <= '0;
    end else begin
      write_age <= {write_age[4:1], event_write && fifo_empty && (phase == IDLE)};
      valid_age <= {valid_age[1], evt_valid};
    end
  end

  always @(posedge clk) begin
    if (rst_n && !pipe_clear && write_age[5]) begin
      first_byte_delay : assert (evt_valid && !valid_age[2])
        else $error("first event byte not on the 4th or 5th edge after the write");
    end
  end

endmodule
