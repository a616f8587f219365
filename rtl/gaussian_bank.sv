// Gaussian bank: vertical triangle, one horizontal binomial per order, and the scale differences.
// The rows answer for the column four behind the newest, so we count columns from each line's
// first and keep the flush flag four columns back to tell which centres lie inside the line.
// The differences are wider minus narrower and leave unregistered, for the normalizer's first stage.
module gaussian_bank #(
  parameter int GAUSSIANS = 5
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         pipe_clear,
  input  logic [8:0][15:0]             window_rows,
  input  logic                         window_valid,
  input  logic                         window_first,
  input  logic                         window_flush,
  output logic [8:0]                   mean_address,
  output logic [GAUSSIANS-2:0][18:0]   difference,
  output logic                         bank_valid,
  output logic                         bank_first,
  output logic                         bank_inside
);

  localparam int VERTICAL_BITS = 24 * GAUSSIANS - GAUSSIANS * (GAUSSIANS - 1);

  function automatic int order_offset(int index);
    return 24 * index - index * (index - 1);
  endfunction

  logic [VERTICAL_BITS-1:0]       vertical;
  logic                           vertical_valid;
  logic                           vertical_first;
  logic                           vertical_flush;
  logic [GAUSSIANS-1:0][17:0]     gaussian;
  logic [2:0]                     columns_seen;
  logic [2:0]                     column_index;
  logic [4:1]                     flush_history;
  logic                           centre_valid;
  logic                           centre_first;
  logic                           centre_inside;
  logic [1:0]                     tag_valid;
  logic [1:0]                     tag_first;
  logic [1:0]                     tag_inside;

  binomial_column #(.GAUSSIANS(GAUSSIANS)) u_binomial_column (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .pipe_clear(pipe_clear),
    .window_rows(window_rows),
    .window_valid(window_valid),
    .window_first(window_first),
    .window_flush(window_flush),
    .vertical(vertical),
    .vertical_valid(vertical_valid),
    .vertical_first(vertical_first),
    .vertical_flush(vertical_flush)
  );

  for (genvar g = 0; g < GAUSSIANS; g++) begin : g_row
    binomial_row #(.ORDER(8 - 2 * g)) u_binomial_row (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .pipe_clear(pipe_clear),
      .vertical(vertical[order_offset(g + 1) - 1:order_offset(g)]),
      .vertical_valid(vertical_valid),
      .vertical_first(vertical_first),
      .gaussian(gaussian[g])
    );
  end

  // centre column tags
  assign column_index = vertical_first ? 3'd0 : columns_seen;
  assign centre_valid = vertical_valid && (column_index >= 3'd4);
  assign centre_first = vertical_valid && (column_index == 3'd4);
  assign centre_inside = !flush_history[4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      columns_seen <= '0;
      flush_history <= '0;
      tag_valid <= '0;
      tag_first <= '0;
      tag_inside <= '0;
    end else if (pipe_clear) begin
      columns_seen <= '0;
      flush_history <= '0;
      tag_valid <= '0;
      tag_first <= '0;
      tag_inside <= '0;
    end else begin
      if (vertical_valid) begin
        columns_seen <= (column_index == 3'd5) ? 3'd5 : column_index + 3'd1;
        flush_history <= vertical_first ? 4'b0000 : {flush_history[3:1], vertical_flush};
      end
      tag_valid <= {tag_valid[0], centre_valid};
      tag_first <= {tag_first[0], centre_first};
      tag_inside <= {tag_inside[0], centre_inside};
    end
  end

  assign bank_valid = tag_valid[1];
  assign bank_first = tag_first[1];
  assign bank_inside = tag_inside[1];

  // outputs
  assign mean_address = gaussian[0][17:9];

  for (genvar s = 0; s < GAUSSIANS - 1; s++) begin : g_difference
    assign difference[s] = {1'b0, gaussian[GAUSSIANS - 2 - s]} - {1'b0, gaussian[GAUSSIANS - 1 - s]};
  end

endmodule
