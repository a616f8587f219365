// Largest score over the scales, with the smallest scale number on a tie
module scale_max #(
  parameter int GAUSSIANS = 5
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

  logic [GAUSSIANS-2:0][7:0] running_score;
  logic [GAUSSIANS-2:0][1:0] running_scale;
  logic                      best_clk;

  // A later scale wins only when strictly larger.
  assign running_score[0] = score[0];
  assign running_scale[0] = 2'd0;

  for (genvar s = 1; s < GAUSSIANS - 1; s++) begin : g_compare
    assign running_score[s] = (score[s] > running_score[s - 1]) ? score[s] : running_score[s - 1];
    assign running_scale[s] = (score[s] > running_score[s - 1]) ? 2'(s) : running_scale[s - 1];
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
      best_score <= running_score[GAUSSIANS - 2];
      best_scale <= running_scale[GAUSSIANS - 2];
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
