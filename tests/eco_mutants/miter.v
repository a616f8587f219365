// Released against mutated side, behind one Gaussian bank under WITH_BANK or with its outputs free
module eco_miter (
  input          clk,
  input          rst_n,
  input          pipe_clear,
`ifdef WITH_BANK
  input  [143:0] window_rows,
  input          window_valid,
  input          window_first,
  input          window_flush,
`else
  input  [8:0]   mean_address,
  input  [75:0]  difference,
  input          bank_valid,
  input          bank_first,
  input          bank_inside,
`endif
  input          table_wr_req,
  input  [8:0]   table_wr_addr,
  input  [15:0]  table_wr_data,
  input  [3:0]   scale_enable,
  input          bist_enable,
  input          bist_men,
  input          bist_wen,
  input          bist_ren,
  input  [8:0]   bist_addr,
  input          bist_pattern,
  input          bist_check,
  input          bist_clear
);

  wire        released_table_wr_done;
  wire        released_bist_fail;
  wire        mutant_table_wr_done;
  wire        mutant_bist_fail;
`ifdef WITH_MAX
  wire [7:0]  released_best_score;
  wire [1:0]  released_best_scale;
  wire        released_best_valid;
  wire        released_best_first;
  wire        released_best_inside;
  wire [7:0]  mutant_best_score;
  wire [1:0]  mutant_best_scale;
  wire        mutant_best_valid;
  wire        mutant_best_first;
  wire        mutant_best_inside;
`else
  wire [31:0] released_score;
  wire [3:0]  released_score_enable;
  wire        released_score_valid;
  wire        released_score_first;
  wire        released_score_inside;
  wire [31:0] mutant_score;
  wire [3:0]  mutant_score_enable;
  wire        mutant_score_valid;
  wire        mutant_score_first;
  wire        mutant_score_inside;
`endif

`ifdef WITH_BANK
  wire [8:0]  mean_address;
  wire [75:0] difference;
  wire        bank_valid;
  wire        bank_first;
  wire        bank_inside;

  // The bank is unchanged, so one copy drives both sides.
  gaussian_bank bank (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .pipe_clear(pipe_clear),
    .window_rows(window_rows), .window_valid(window_valid), .window_first(window_first), .window_flush(window_flush),
    .mean_address(mean_address), .difference(difference),
    .bank_valid(bank_valid), .bank_first(bank_first), .bank_inside(bank_inside)
  );
`endif

  side_released released (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .pipe_clear(pipe_clear),
    .mean_address(mean_address), .difference(difference),
    .bank_valid(bank_valid), .bank_first(bank_first), .bank_inside(bank_inside),
    .table_wr_req(table_wr_req), .table_wr_addr(table_wr_addr), .table_wr_data(table_wr_data),
    .table_wr_done(released_table_wr_done), .scale_enable(scale_enable),
`ifdef WITH_MAX
    .best_score(released_best_score), .best_scale(released_best_scale),
    .best_valid(released_best_valid), .best_first(released_best_first), .best_inside(released_best_inside),
`else
    .score(released_score), .score_enable(released_score_enable),
    .score_valid(released_score_valid), .score_first(released_score_first), .score_inside(released_score_inside),
`endif
    .bist_enable(bist_enable), .bist_men(bist_men), .bist_wen(bist_wen), .bist_ren(bist_ren),
    .bist_addr(bist_addr), .bist_pattern(bist_pattern), .bist_check(bist_check), .bist_clear(bist_clear),
    .bist_fail(released_bist_fail)
  );

  side_mutant mutant (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .pipe_clear(pipe_clear),
    .mean_address(mean_address), .difference(difference),
    .bank_valid(bank_valid), .bank_first(bank_first), .bank_inside(bank_inside),
    .table_wr_req(table_wr_req), .table_wr_addr(table_wr_addr), .table_wr_data(table_wr_data),
    .table_wr_done(mutant_table_wr_done), .scale_enable(scale_enable),
`ifdef WITH_MAX
    .best_score(mutant_best_score), .best_scale(mutant_best_scale),
    .best_valid(mutant_best_valid), .best_first(mutant_best_first), .best_inside(mutant_best_inside),
`else
    .score(mutant_score), .score_enable(mutant_score_enable),
    .score_valid(mutant_score_valid), .score_first(mutant_score_first), .score_inside(mutant_score_inside),
`endif
    .bist_enable(bist_enable), .bist_men(bist_men), .bist_wen(bist_wen), .bist_ren(bist_ren),
    .bist_addr(bist_addr), .bist_pattern(bist_pattern), .bist_check(bist_check), .bist_clear(bist_clear),
    .bist_fail(mutant_bist_fail)
  );

  // Both sides start in reset, and scan stays off.
  always @* begin
    if ($initstate) begin
      assume (!rst_n);
    end
    table_wr_done_equal: assert (released_table_wr_done == mutant_table_wr_done);
`ifdef WITH_MAX
    best_score_equal: assert (released_best_score == mutant_best_score);
    best_scale_equal: assert (released_best_scale == mutant_best_scale);
    best_valid_equal: assert (released_best_valid == mutant_best_valid);
    best_first_equal: assert (released_best_first == mutant_best_first);
    best_inside_equal: assert (released_best_inside == mutant_best_inside);
`else
    score_equal: assert (released_score == mutant_score);
    score_enable_equal: assert (released_score_enable == mutant_score_enable);
    score_valid_equal: assert (released_score_valid == mutant_score_valid);
    score_first_equal: assert (released_score_first == mutant_score_first);
    score_inside_equal: assert (released_score_inside == mutant_score_inside);
`endif
    bist_fail_equal: assert (released_bist_fail == mutant_bist_fail);
  end

endmodule
