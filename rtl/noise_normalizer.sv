// Noise normalizer: scales each difference by its gain and by the reciprocal sigma of the mean.
// The widest Gaussian addresses the table in the cycle it leaves the bank. While the table is
// read, we register the differences and apply the fixed gains, so the looked-up value and the
// gained differences meet in the same cycle. The reciprocal multiply takes two stages. The first
// forms one partial product per nibble of the table value, the second adds them and clamps the
// score to 0..255.
module noise_normalizer #(
  parameter int GAUSSIANS = 5
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        pipe_clear,
  input  logic [8:0]                  mean_address,
  input  logic [GAUSSIANS-2:0][18:0]  difference,
  input  logic                        bank_valid,
  input  logic                        bank_first,
  input  logic                        bank_inside,
  input  logic                        table_wr_req,
  input  logic [8:0]                  table_wr_addr,
  input  logic [15:0]                 table_wr_data,
  output logic                        table_wr_done,
  output logic [GAUSSIANS-2:0][7:0]   score,
  output logic                        score_valid,
  output logic                        score_first,
  output logic                        score_inside,
  input  logic                        bist_enable,
  input  logic                        bist_men,
  input  logic                        bist_wen,
  input  logic                        bist_ren,
  input  logic [8:0]                  bist_addr,
  input  logic                        bist_pattern,
  input  logic                        bist_check,
  input  logic                        bist_clear,
  output logic                        bist_fail
);

  localparam int SCALES = GAUSSIANS - 1;
  // positive part of a gained difference; 2^18 * 881 / 256 < 2^20, 2^18 * 4974 / 256 < 2^23
  localparam int EXCESS_WIDTH = (GAUSSIANS == 5) ? 23 : 20;
  localparam int PART_WIDTH = EXCESS_WIDTH + 4;

  function automatic int scale_gain(int s);
    int gain;
    gain = 256;
    if (GAUSSIANS == 3) begin
      gain = (s == 0) ? 256 : 418;
    end else if (GAUSSIANS == 4) begin
      case (s)
        0: gain = 256;
        1: gain = 539;
        default: gain = 881;
      endcase
    end else begin
      case (s)
        0: gain = 256;
        1: gain = 1446;
        2: gain = 3043;
        default: gain = 4974;
      endcase
    end
    return gain;
  endfunction

  logic [15:0]                              reciprocal;
  logic [SCALES-1:0][18:0]                  difference_reg;
  logic [SCALES-1:0][EXCESS_WIDTH-1:0]      excess;
  logic [SCALES-1:0][3:0][PART_WIDTH-1:0]  part;
  logic [2:0]                               stage_valid;
  logic [2:0]                               stage_first;
  logic [2:0]                               stage_inside;
  logic                                     difference_clk;
  logic                                     excess_clk;
  logic                                     part_clk;
  logic                                     score_clk;

  // table lookup, issued straight from the bank's output register
  sigma_table u_sigma_table (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .pipe_clear(pipe_clear),
    .lookup(bank_valid),
    .lookup_address(mean_address),
    .table_wr_req(table_wr_req),
    .table_wr_addr(table_wr_addr),
    .table_wr_data(table_wr_data),
    .table_wr_done(table_wr_done),
    .reciprocal(reciprocal),
    .bist_enable(bist_enable),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_pattern(bist_pattern),
    .bist_check(bist_check),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail)
  );

  // tags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_first <= '0;
      stage_inside <= '0;
      score_valid <= 1'b0;
      score_first <= 1'b0;
      score_inside <= 1'b0;
    end else if (pipe_clear) begin
      stage_valid <= '0;
      stage_first <= '0;
      stage_inside <= '0;
      score_valid <= 1'b0;
      score_first <= 1'b0;
      score_inside <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[1:0], bank_valid};
      stage_first <= {stage_first[1:0], bank_first};
      stage_inside <= {stage_inside[1:0], bank_inside};
      score_valid <= stage_valid[2];
      score_first <= stage_first[2];
      score_inside <= stage_inside[2];
    end
  end

  // differences
  clock_gate u_difference_gate (
    .clk(clk),
    .enable(bank_valid),
    .test_enable(scan_en),
    .gated_clk(difference_clk)
  );

  always_ff @(posedge difference_clk or negedge rst_n) begin
    if (!rst_n) begin
      difference_reg <= '0;
    end else begin
      difference_reg <= difference;
    end
  end

  // fixed gains, negative results clamp to zero here
  clock_gate u_excess_gate (
    .clk(clk),
    .enable(stage_valid[0]),
    .test_enable(scan_en),
    .gated_clk(excess_clk)
  );

  for (genvar s = 0; s < SCALES; s++) begin : g_scale
    logic [EXCESS_WIDTH + 7:0] gained;
    logic [EXCESS_WIDTH + 15:0] product;
    logic [EXCESS_WIDTH - 1:0] normalized;

    // Only a positive difference survives, and its gained value fits in EXCESS_WIDTH + 8 bits.
    assign gained = (EXCESS_WIDTH + 8)'(difference_reg[s][17:0]) * (EXCESS_WIDTH + 8)'(scale_gain(s));

    always_ff @(posedge excess_clk or negedge rst_n) begin
      if (!rst_n) begin
        excess[s] <= '0;
      end else if (difference_reg[s][18]) begin
        excess[s] <= '0;
      end else begin
        excess[s] <= EXCESS_WIDTH'(gained >> 8);
      end
    end

    // reciprocal multiply
    always_ff @(posedge part_clk or negedge rst_n) begin
      if (!rst_n) begin
        part[s] <= '0;
      end else begin
        for (int q = 0; q < 4; q++) begin
          part[s][q] <= (PART_WIDTH'(excess[s] & {EXCESS_WIDTH{reciprocal[4 * q]}}))
                      + (PART_WIDTH'(excess[s] & {EXCESS_WIDTH{reciprocal[4 * q + 1]}}) << 1)
                      + (PART_WIDTH'(excess[s] & {EXCESS_WIDTH{reciprocal[4 * q + 2]}}) << 2)
                      + (PART_WIDTH'(excess[s] & {EXCESS_WIDTH{reciprocal[4 * q + 3]}}) << 3);
        end
      end
    end

    assign product = (EXCESS_WIDTH + 16)'(part[s][0])
                   + ((EXCESS_WIDTH + 16)'(part[s][1]) << 4)
                   + ((EXCESS_WIDTH + 16)'(part[s][2]) << 8)
                   + ((EXCESS_WIDTH + 16)'(part[s][3]) << 12);
    assign normalized = EXCESS_WIDTH'(product >> 16);

    always_ff @(posedge score_clk or negedge rst_n) begin
      if (!rst_n) begin
        score[s] <= '0;
      end else if (normalized > EXCESS_WIDTH'(255)) begin
        score[s] <= 8'd255;
      end else begin
        score[s] <= normalized[7:0];
      end
    end
  end

  clock_gate u_part_gate (
    .clk(clk),
    .enable(stage_valid[1]),
    .test_enable(scan_en),
    .gated_clk(part_clk)
  );

  clock_gate u_score_gate (
    .clk(clk),
    .enable(stage_valid[2]),
    .test_enable(scan_en),
    .gated_clk(score_clk)
  );

endmodule
