// Normalizer, and the cross-scale maximum under WITH_MAX, one side of the miter
module eco_side (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             pipe_clear,
  input  logic [8:0]       mean_address,
  input  logic [3:0][18:0] difference,
  input  logic             bank_valid,
  input  logic             bank_first,
  input  logic             bank_inside,
  input  logic             table_wr_req,
  input  logic [8:0]       table_wr_addr,
  input  logic [15:0]      table_wr_data,
  output logic             table_wr_done,
  input  logic [3:0]       scale_enable,
`ifdef WITH_MAX
  output logic [7:0]       best_score,
  output logic [1:0]       best_scale,
  output logic             best_valid,
  output logic             best_first,
  output logic             best_inside,
`else
  output logic [3:0][7:0]  score,
  output logic [3:0]       score_enable,
  output logic             score_valid,
  output logic             score_first,
  output logic             score_inside,
`endif
  input  logic             bist_enable,
  input  logic             bist_men,
  input  logic             bist_wen,
  input  logic             bist_ren,
  input  logic [8:0]       bist_addr,
  input  logic             bist_pattern,
  input  logic             bist_check,
  input  logic             bist_clear,
  output logic             bist_fail
);

`ifdef WITH_MAX
  logic [3:0][7:0] score;
  logic [3:0]      score_enable;
  logic            score_valid;
  logic            score_first;
  logic            score_inside;
`endif

  noise_normalizer #(
    .GAUSSIANS(5)
  ) u_noise_normalizer (
    .*
  );

`ifdef WITH_MAX
  scale_max #(
    .GAUSSIANS(5)
  ) u_scale_max (
    .*
  );
`endif

endmodule
