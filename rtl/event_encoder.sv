// Event word {line, column, scale, score} and its FIFO write
module event_encoder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        pipe_clear,
  input  logic        detect,
  input  logic [10:0] detect_line,
  input  logic [10:0] detect_column,
  input  logic [1:0]  detect_scale,
  input  logic [7:0]  detect_score,
  output logic        event_write,
  output logic [31:0] event_word
);

  logic word_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_write <= 1'b0;
    end else if (pipe_clear) begin
      event_write <= 1'b0;
    end else begin
      event_write <= detect;
    end
  end

  clock_gate u_word_gate (
    .clk(clk),
    .enable(detect),
    .test_enable(scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      event_word <= '0;
    end else begin
      event_word <= {detect_line, detect_column, detect_scale, detect_score};
    end
  end

endmodule
