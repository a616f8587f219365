// Vertical binomials of orders 8, 6, 4, 2 and 0 from one window column.
// We build the order-4 sums of five overlapping row groups first, then combine them into the
// wider orders in the second stage. Order 2 and order 0 ride alongside. During flush columns
// the outputs hold, so the rows see the last real column repeated.
module binomial_column #(
  parameter int GAUSSIANS = 5,
  localparam int VERTICAL_BITS = 24 * GAUSSIANS - GAUSSIANS * (GAUSSIANS - 1)
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      pipe_clear,
  input  logic [8:0][15:0]          window_rows,
  input  logic                      window_valid,
  input  logic                      window_first,
  input  logic                      window_flush,
  output logic [VERTICAL_BITS-1:0]  vertical,
  output logic                      vertical_valid,
  output logic                      vertical_first,
  output logic                      vertical_flush
);

  // Orders from the widest: index 0 is order 8 in 24 bits, each next one is 2 bits narrower.
  function automatic int order_offset(int index);
    return 24 * index - index * (index - 1);
  endfunction

  logic [4:0][19:0] quartic;
  logic             stage_valid;
  logic             stage_first;
  logic             stage_flush;
  logic             stage_clk;
  logic             output_clk;
  logic [VERTICAL_BITS-1:0] vertical_next;

  // stage 1: order-4 sums of rows i..i+4
  clock_gate u_stage_gate (
    .clk(clk),
    .enable(window_valid),
    .test_enable(scan_en),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      quartic <= '0;
    end else begin
      for (int i = 0; i < 5; i++) begin
        quartic[i] <= 20'(window_rows[i])
                    + (20'(window_rows[i + 1]) << 2)
                    + (20'(window_rows[i + 2]) << 2)
                    + (20'(window_rows[i + 2]) << 1)
                    + (20'(window_rows[i + 3]) << 2)
                    + 20'(window_rows[i + 4]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_first <= 1'b0;
      stage_flush <= 1'b0;
      vertical_valid <= 1'b0;
      vertical_first <= 1'b0;
      vertical_flush <= 1'b0;
    end else if (pipe_clear) begin
      stage_valid <= 1'b0;
      stage_first <= 1'b0;
      stage_flush <= 1'b0;
      vertical_valid <= 1'b0;
      vertical_first <= 1'b0;
      vertical_flush <= 1'b0;
    end else begin
      stage_valid <= window_valid;
      stage_first <= window_first;
      stage_flush <= window_flush;
      vertical_valid <= stage_valid;
      vertical_first <= stage_first;
      vertical_flush <= stage_flush;
    end
  end

  // stage 2: wider orders, held through the flush
  assign vertical_next[order_offset(1)-1:0] = 24'(quartic[0])
                                             + (24'(quartic[1]) << 2)
                                             + (24'(quartic[2]) << 2)
                                             + (24'(quartic[2]) << 1)
                                             + (24'(quartic[3]) << 2)
                                             + 24'(quartic[4]);

  if (GAUSSIANS >= 2) begin : g_order_6
    assign vertical_next[order_offset(2)-1:order_offset(1)] = 22'(quartic[1])
                                                             + (22'(quartic[2]) << 1)
                                                             + 22'(quartic[3]);
  end

  if (GAUSSIANS >= 3) begin : g_order_4
    assign vertical_next[order_offset(3)-1:order_offset(2)] = quartic[2];
  end

  // order 2 comes from rows 3..5 in stage 1
  if (GAUSSIANS >= 4) begin : g_order_2
    logic [17:0] quadratic;

    always_ff @(posedge stage_clk or negedge rst_n) begin
      if (!rst_n) begin
        quadratic <= '0;
      end else begin
        quadratic <= 18'(window_rows[3]) + (18'(window_rows[4]) << 1) + 18'(window_rows[5]);
      end
    end

    assign vertical_next[order_offset(4)-1:order_offset(3)] = quadratic;
  end

  if (GAUSSIANS >= 5) begin : g_order_0
    logic [15:0] centre;

    always_ff @(posedge stage_clk or negedge rst_n) begin
      if (!rst_n) begin
        centre <= '0;
      end else begin
        centre <= window_rows[4];
      end
    end

    assign vertical_next[order_offset(5)-1:order_offset(4)] = centre;
  end

  clock_gate u_output_gate (
    .clk(clk),
    .enable(stage_valid && !stage_flush),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      vertical <= '0;
    end else begin
      vertical <= vertical_next;
    end
  end

endmodule
