// Input FIFO of pixel pairs, pix_clk write side, core_clk read side.
//
// Sixteen entries of flop storage, each on its own clock gate, with Gray
// pointers crossing through two-flop synchronisers. The read data is a plain
// mux of the storage, safe because an entry is written at least two core
// cycles before the read side can see the pointer that covers it. Both sides
// take a synchronous clear from the pipeline reset.

module pixel_fifo (
  input  logic        scan_en,

  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        wr_clear,
  input  logic        wr_push,
  input  logic [35:0] wr_data,
  output logic        wr_full,

  input  logic        rd_clk,
  input  logic        rd_rst_n,
  input  logic        rd_clear,
  output logic        fifo_valid,
  output logic [35:0] fifo_data,
  input  logic        fifo_pop
);

  localparam int DEPTH = 16;

  logic [4:0]  wr_binary_reg;
  logic [4:0]  wr_binary_next;
  logic [4:0]  wr_gray_reg;
  logic [4:0]  rd_gray_sync;
  logic [4:0]  rd_binary_reg;
  logic [4:0]  rd_binary_next;
  logic [4:0]  rd_gray_reg;
  logic [4:0]  wr_gray_sync;
  logic [35:0] storage [DEPTH];

  // write pointer
  assign wr_binary_next = wr_binary_reg + 5'd1;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_binary_reg <= '0;
      wr_gray_reg   <= '0;
    end else if (wr_clear) begin
      wr_binary_reg <= '0;
      wr_gray_reg   <= '0;
    end else if (wr_push) begin
      wr_binary_reg <= wr_binary_next;
      wr_gray_reg   <= wr_binary_next ^ (wr_binary_next >> 1);
    end
  end

  sync_2ff #(
    .WIDTH(5)
  ) u_rd_pointer_sync (
    .clk  (wr_clk),
    .rst_n(wr_rst_n),
    .d    (rd_gray_reg),
    .q    (rd_gray_sync)
  );

  assign wr_full = wr_gray_reg == {~rd_gray_sync[4:3], rd_gray_sync[2:0]};

  // storage
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [35:0] entry_reg;

    clock_gate u_clock_gate (
      .clk        (wr_clk),
      .enable     (wr_push && wr_binary_reg[3:0] == i[3:0]),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_reg <= wr_data;
    end

    assign storage[i] = entry_reg;
  end

  // read pointer
  sync_2ff #(
    .WIDTH(5)
  ) u_wr_pointer_sync (
    .clk  (rd_clk),
    .rst_n(rd_rst_n),
    .d    (wr_gray_reg),
    .q    (wr_gray_sync)
  );

  assign fifo_valid     = !rd_clear && rd_gray_reg != wr_gray_sync;
  assign fifo_data      = storage[rd_binary_reg[3:0]];
  assign rd_binary_next = rd_binary_reg + 5'd1;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_binary_reg <= '0;
      rd_gray_reg   <= '0;
    end else if (rd_clear) begin
      rd_binary_reg <= '0;
      rd_gray_reg   <= '0;
    end else if (fifo_pop && fifo_valid) begin
      rd_binary_reg <= rd_binary_next;
      rd_gray_reg   <= rd_binary_next ^ (rd_binary_next >> 1);
    end
  end

endmodule
