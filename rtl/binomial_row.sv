// Horizontal binomial of one order, centred four columns behind the newest one.
// We split the kernel into two equal binomial halves, each a short sum over its own column
// history, one pipeline stage apiece. Narrow orders first pass a plain column delay so that
// every Gaussian comes out for the same centre column. At a line's first column every tap is
// loaded with that column, which extends the line with its own edge. The sum for that column
// is then simply the input times the kernel weight, so we select it after the adder and keep
// the wide first-column select out of the adder's inputs.
module binomial_row #(
  parameter int ORDER = 8,
  localparam int VERTICAL_WIDTH = 16 + ORDER
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      pipe_clear,
  input  logic [VERTICAL_WIDTH-1:0] vertical,
  input  logic                      vertical_valid,
  input  logic                      vertical_first,
  output logic [17:0]               gaussian
);

  localparam int HALF = ORDER / 2;
  localparam int DELAY = 4 - HALF;
  localparam int DEPTH = DELAY + HALF;
  localparam int HALF_WIDTH = VERTICAL_WIDTH + HALF;
  localparam int SUM_WIDTH = VERTICAL_WIDTH + ORDER;

  function automatic int binomial(int n, int k);
    int value;
    value = 1;
    for (int i = 0; i < k; i++) begin
      value = value * (n - i) / (i + 1);
    end
    return value;
  endfunction

  logic [VERTICAL_WIDTH-1:0] history [1:DEPTH];
  logic [DEPTH:0][VERTICAL_WIDTH-1:0] tap;
  logic [HALF_WIDTH-1:0]     half_sum;
  logic [HALF_WIDTH-1:0]     half_reg;
  logic                      half_valid;
  logic                      history_clk;
  logic                      output_clk;

  // first half over the column history
  always_comb begin
    tap[0] = vertical;
    for (int m = 1; m <= DEPTH; m++) begin
      tap[m] = history[m];
    end
  end

  always_comb begin
    half_sum = '0;
    for (int m = 0; m <= HALF; m++) begin
      half_sum = half_sum + HALF_WIDTH'(tap[DELAY + m]) * HALF_WIDTH'(binomial(HALF, m));
    end
  end

  clock_gate u_history_gate (
    .clk(clk),
    .enable(vertical_valid),
    .test_enable(scan_en),
    .gated_clk(history_clk)
  );

  always_ff @(posedge history_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int m = 1; m <= DEPTH; m++) begin
        history[m] <= '0;
      end
      half_reg <= '0;
    end else begin
      for (int m = 1; m <= DEPTH; m++) begin
        history[m] <= vertical_first ? vertical : tap[m - 1];
      end
      half_reg <= vertical_first ? HALF_WIDTH'(vertical) << HALF : half_sum;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_valid <= 1'b0;
    end else if (pipe_clear) begin
      half_valid <= 1'b0;
    end else begin
      half_valid <= vertical_valid;
    end
  end

  clock_gate u_output_gate (
    .clk(clk),
    .enable(half_valid),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  // second half, then the 4 / 4^ORDER scale
  if (ORDER == 0) begin : g_plain
    always_ff @(posedge output_clk or negedge rst_n) begin
      if (!rst_n) begin
        gaussian <= '0;
      end else begin
        gaussian <= {half_reg, 2'b00};
      end
    end
  end else begin : g_second
    logic [HALF_WIDTH-1:0] half_history [1:HALF];
    logic [HALF:0][HALF_WIDTH-1:0] half_tap;
    logic [SUM_WIDTH-1:0] full_sum;
    logic half_first;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        half_first <= 1'b0;
      end else if (pipe_clear) begin
        half_first <= 1'b0;
      end else begin
        half_first <= vertical_first;
      end
    end

    always_comb begin
      half_tap[0] = half_reg;
      for (int m = 1; m <= HALF; m++) begin
        half_tap[m] = half_history[m];
      end
    end

    always_comb begin
      full_sum = '0;
      for (int m = 0; m <= HALF; m++) begin
        full_sum = full_sum + SUM_WIDTH'(half_tap[m]) * SUM_WIDTH'(binomial(HALF, m));
      end
    end

    always_ff @(posedge output_clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int m = 1; m <= HALF; m++) begin
          half_history[m] <= '0;
        end
        gaussian <= '0;
      end else begin
        for (int m = 1; m <= HALF; m++) begin
          half_history[m] <= half_first ? half_reg : half_tap[m - 1];
        end
        gaussian <= half_first ? half_reg[HALF_WIDTH-1:2 * ORDER - 2 - HALF] : full_sum[SUM_WIDTH-1:2 * ORDER - 2];
      end
    end
  end

endmodule
