// Reciprocal-sigma table: lookups every valid column, ring writes in the gaps
module sigma_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        pipe_clear,
  input  logic        lookup,
  input  logic [8:0]  lookup_address,
  input  logic        table_wr_req,
  input  logic [8:0]  table_wr_addr,
  input  logic [15:0] table_wr_data,
  output logic        table_wr_done,
  output logic [15:0] reciprocal,
  input  logic        bist_enable,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic        bist_pattern,
  input  logic        bist_check,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic        read;
  logic        write;
  logic        read_reg;
  logic        capture_clk;
  logic [15:0] read_word;

  // A write only takes a cycle that has no lookup, so every later lookup sees it.
  assign read = lookup && !pipe_clear;
  assign write = table_wr_req && !lookup && !pipe_clear;
  assign table_wr_done = write;

  sram_512x16 #(.DIN_DELAY(1'b1)) u_sram (
    .clk(clk),
    .rst_n(rst_n),
    .men(read || write),
    .wen(write),
    .ren(read),
    .addr(lookup ? lookup_address : table_wr_addr),
    .din(table_wr_data),
    .dout(read_word),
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_reg <= 1'b0;
    end else begin
      read_reg <= read;
    end
  end

  // capture at the macro pins
  clock_gate u_capture_gate (
    .clk(clk),
    .enable(read_reg),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      reciprocal <= '0;
    end else begin
      reciprocal <= read_word;
    end
  end

endmodule
