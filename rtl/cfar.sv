// Cell-averaging CFAR over 16 reference cells on each side, 2 guard cells on each side.
// Scores shift into a line of 37 cells that is cleared at each line start, and the cell under
// test sits 18 cells behind the newest. We keep the left, right and total sums running, so the
// second stage only has to pick the reference, scale it and compare. The third stage holds the
// pass bits and scores of five tested cells and keeps the middle one unless a passing neighbour
// beats it, so a cell is decided two cells after its own test.
module cfar (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        pipe_clear,
  input  logic [7:0]  cfar_scale,
  input  logic [7:0]  score_floor,
  input  logic [7:0]  best_score,
  input  logic [1:0]  best_scale,
  input  logic        best_valid,
  input  logic        best_first,
  input  logic        best_inside,
  output logic        detect,
  output logic [10:0] detect_line,
  output logic [10:0] detect_column,
  output logic [1:0]  detect_scale,
  output logic [7:0]  detect_score
);

  localparam int CELLS = 37;
  localparam int TEST = 18;
  localparam int NEIGHBOURS = 5;
  localparam int MIDDLE = 2;

  logic [7:0]  score_line [0:CELLS-1];
  logic [1:0]  scale_line [0:TEST+MIDDLE];
  logic [7:0]  score_in;
  logic [11:0] right_sum;
  logic [11:0] left_sum;
  logic [12:0] total_sum;
  logic [11:0] newest_column;
  logic        newest_inside;
  logic        shifted;
  logic        shift_clk;
  logic [10:0] centre_line;
  logic [3:0]  lines_seen;
  logic        decide_line;

  logic [10:0] test_column;
  logic        left_exists;
  logic        right_exists;
  logic [12:0] reference;
  logic [20:0] threshold;
  logic [7:0]  test_score;
  logic        test_pass;
  logic        candidate_clk;

  logic [NEIGHBOURS-1:0] candidate_pass;
  logic [7:0]  candidate_score [0:NEIGHBOURS-1];
  logic [1:0]  candidate_scale;
  logic [10:0] candidate_column;
  logic [10:0] candidate_line;
  logic        candidate_moved;
  logic        blocked;
  logic        decision;
  logic        detect_clk;

  // stage 1: cell line and running sums
  assign score_in = best_inside ? best_score : 8'd0;

  clock_gate u_shift_gate (
    .clk(clk),
    .enable(best_valid),
    .test_enable(scan_en),
    .gated_clk(shift_clk)
  );

  always_ff @(posedge shift_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < CELLS; i++) begin
        score_line[i] <= '0;
      end
      for (int i = 0; i <= TEST + MIDDLE; i++) begin
        scale_line[i] <= '0;
      end
      right_sum <= '0;
      left_sum <= '0;
      total_sum <= '0;
      newest_column <= '0;
      newest_inside <= 1'b0;
    end else begin
      score_line[0] <= score_in;
      for (int i = 1; i < CELLS; i++) begin
        score_line[i] <= best_first ? 8'd0 : score_line[i - 1];
      end
      scale_line[0] <= best_scale;
      for (int i = 1; i <= TEST + MIDDLE; i++) begin
        scale_line[i] <= scale_line[i - 1];
      end
      newest_inside <= best_inside;
      if (best_first) begin
        right_sum <= 12'(score_in);
        left_sum <= '0;
        total_sum <= 13'(score_in);
        newest_column <= '0;
      end else begin
        right_sum <= right_sum + 12'(score_in) - 12'(score_line[15]);
        left_sum <= left_sum + 12'(score_line[20]) - 12'(score_line[36]);
        total_sum <= total_sum + 13'(score_in) - 13'(score_line[15]) + 13'(score_line[20]) - 13'(score_line[36]);
        newest_column <= newest_column + 12'd1;
      end
    end
  end

  // line numbering, centre line is four lines behind the newest
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shifted <= 1'b0;
      centre_line <= 11'd2043;
      lines_seen <= '0;
      decide_line <= 1'b0;
    end else if (pipe_clear) begin
      shifted <= 1'b0;
      centre_line <= 11'd2043;
      lines_seen <= '0;
      decide_line <= 1'b0;
    end else begin
      shifted <= best_valid;
      if (best_valid && best_first) begin
        centre_line <= centre_line + 11'd1;
        decide_line <= (lines_seen == 4'd8);
        if (lines_seen != 4'd8) begin
          lines_seen <= lines_seen + 4'd1;
        end
      end
    end
  end

  // stage 2: reference, threshold and compare
  assign test_column = newest_column[10:0] - 11'(TEST);
  assign left_exists = (newest_column >= 12'd36);
  assign right_exists = newest_inside;
  assign test_score = score_line[TEST];

  always_comb begin
    if (left_exists && right_exists) begin
      reference = total_sum;
    end else if (left_exists) begin
      reference = {left_sum, 1'b0};
    end else begin
      reference = {right_sum, 1'b0};
    end
  end

  // Cells past the line's end enter with score 0, so they never pass the floor.
  assign threshold = 21'(cfar_scale) * 21'(reference);
  assign test_pass = decide_line
                  && (newest_column >= 12'(TEST))
                  && (left_exists || right_exists)
                  && (test_score > score_floor)
                  && ({4'd0, test_score, 9'd0} > threshold);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_pass <= '0;
      candidate_moved <= 1'b0;
    end else if (pipe_clear) begin
      candidate_pass <= '0;
      candidate_moved <= 1'b0;
    end else begin
      candidate_moved <= shifted;
      if (shifted) begin
        candidate_pass <= {candidate_pass[NEIGHBOURS-2:0], test_pass};
      end
    end
  end

  clock_gate u_candidate_gate (
    .clk(clk),
    .enable(shifted),
    .test_enable(scan_en),
    .gated_clk(candidate_clk)
  );

  // The middle cell's fields come straight from the cell line, two cells behind the test.
  // Every cell of the middle belongs to the line that is being tested, because each line
  // ends with enough flush cells to test two cells past its end.
  always_ff @(posedge candidate_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < NEIGHBOURS; i++) begin
        candidate_score[i] <= '0;
      end
      candidate_scale <= '0;
      candidate_column <= '0;
      candidate_line <= '0;
    end else begin
      candidate_score[0] <= test_score;
      for (int i = 1; i < NEIGHBOURS; i++) begin
        candidate_score[i] <= candidate_score[i - 1];
      end
      candidate_scale <= scale_line[TEST + MIDDLE];
      candidate_column <= test_column - 11'(MIDDLE);
      candidate_line <= centre_line;
    end
  end

  // stage 3: neighbour check, ties go to the left
  assign blocked = (candidate_pass[0] && (candidate_score[0] > candidate_score[MIDDLE]))
                || (candidate_pass[1] && (candidate_score[1] > candidate_score[MIDDLE]))
                || (candidate_pass[3] && (candidate_score[3] >= candidate_score[MIDDLE]))
                || (candidate_pass[4] && (candidate_score[4] >= candidate_score[MIDDLE]));
  assign decision = candidate_moved
                 && candidate_pass[MIDDLE]
                 && !blocked;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      detect <= 1'b0;
    end else if (pipe_clear) begin
      detect <= 1'b0;
    end else begin
      detect <= decision;
    end
  end

  // The event fields load on every moved cell, not only on a detection,
  // because the decision arrives too late for the gate's enable. They are
  // read only with detect.
  clock_gate u_detect_gate (
    .clk(clk),
    .enable(candidate_moved),
    .test_enable(scan_en),
    .gated_clk(detect_clk)
  );

  always_ff @(posedge detect_clk or negedge rst_n) begin
    if (!rst_n) begin
      detect_line <= '0;
      detect_column <= '0;
      detect_scale <= '0;
      detect_score <= '0;
    end else begin
      detect_line <= candidate_line;
      detect_column <= candidate_column;
      detect_scale <= candidate_scale;
      detect_score <= candidate_score[MIDDLE];
    end
  end

endmodule
