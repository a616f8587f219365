// Nine-row window: rotates the stored rows so row 0 is the oldest line, and fills in rows past their end
module line_window (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            pipe_clear,
  input  logic [15:0]     pad_value,
  input  logic [7:0][15:0] buffer_pixel,
  input  logic            column_valid,
  input  logic            column_first,
  input  logic            column_flush,
  input  logic [2:0]      column_rotate,
  input  logic [7:0]      column_rows_valid,
  input  logic [15:0]     column_pixel,
  output logic [8:0][15:0] window_rows,
  output logic            window_valid,
  output logic            window_first,
  output logic            window_flush
);

  logic [7:0][15:0] rotated;
  logic             window_clk;

  // rotation and fill
  // A row past its own line's end repeats its last pixel, which the window register still holds
  // because real columns of a line are never interleaved with flush columns. Only a row that is
  // not valid at column 0 has never been written, and it keeps the pad value for the whole line.
  always_comb begin
    for (int r = 0; r < 8; r++) begin
      if (column_rows_valid[3'(column_rotate + 3'(r))]) begin
        rotated[r] = buffer_pixel[3'(column_rotate + 3'(r))];
      end else if (column_first) begin
        rotated[r] = pad_value;
      end else begin
        rotated[r] = window_rows[r];
      end
    end
  end

  clock_gate u_window_gate (
    .clk(clk),
    .enable(column_valid),
    .test_enable(scan_en),
    .gated_clk(window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_rows <= '0;
    end else begin
      window_rows <= {column_pixel, rotated};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
      window_first <= 1'b0;
      window_flush <= 1'b0;
    end else if (pipe_clear) begin
      window_valid <= 1'b0;
      window_first <= 1'b0;
      window_flush <= 1'b0;
    end else begin
      window_valid <= column_valid;
      window_first <= column_first;
      window_flush <= column_flush;
    end
  end

endmodule
