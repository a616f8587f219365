// Largest score over the scales, with the smallest scale number on a tie
module scale_max #(
  parameter int GAUSSIANS = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       pipe_clear,
  input  logic [GAUSSIANS-2:0][7:0]  score,
  input  logic                       score_valid,
  input  logic                       score_first,
  input  logic                       score_inside,
  output logic [7:0]                 best_score,
  output logic [1:0]                 best_scale,
  output logic                       best_valid,
  output logic                       best_first,
  output logic                       best_inside
);

  logic [7:0] winner_score;
  logic [1:0] winner_scale;
  logic       best_clk;

  // A later scale wins only when strictly larger.
  always_comb begin
    winner_score = score[0];
    winner_scale = 2'd0;
    for (int s = 1; s < GAUSSIANS - 1; s++) begin
      if (score[s] > winner_score) begin
        winner_score = score[s];
        winner_scale = 2'(s);
      end
    end
  end

  clock_gate u_best_gate (
    .clk(clk),
    .enable(score_valid),
    .test_enable(scan_en),
    .gated_clk(best_clk)
  );

  always_ff @(posedge best_clk or negedge rst_n) begin
    if (!rst_n) begin
      best_score <= '0;
      best_scale <= '0;
    end else begin
      best_score <= winner_score;
      best_scale <= winner_scale;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_valid <= 1'b0;
      best_first <= 1'b0;
      best_inside <= 1'b0;
    end else if (pipe_clear) begin
      best_valid <= 1'b0;
      best_first <= 1'b0;
      best_inside <= 1'b0;
    end else begin
      best_valid <= score_valid;
      best_first <= score_first;
      best_inside <= score_inside;
    end
  end

endmodule
