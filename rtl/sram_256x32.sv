// 256x32 event FIFO macro with its BIST collar
module sram_256x32 #(
  parameter bit DIN_DELAY = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [7:0]  addr,
  input  logic [31:0] din,
  output logic [31:0] dout,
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

  logic [10:0] control_delayed;
  logic [31:0] data_delayed;
  logic        pattern_men_reg;
  logic        pattern_wen_reg;
  logic        pattern_ren_reg;
  logic [7:0]  pattern_addr_reg;
  logic        pattern_bit_reg;
  logic        pattern_check_reg;
  logic        compare_reg;
  logic        expected_reg;
  logic        bist_data_bit;
  logic [10:0] bist_control_delayed;
  logic [7:0] nibble_mismatch;
  logic [7:0] nibble_mismatch_reg;

  // input hold delays
  hold_delay #(.WIDTH(11)) u_control_delay (
    .d({men, wen, ren, addr}),
    .q(control_delayed)
  );

  if (DIN_DELAY) begin : g_din_delay
    hold_delay #(.WIDTH(32)) u_din_delay (
      .d(din),
      .q(data_delayed)
    );
  end else begin : g_din_direct
    assign data_delayed = din;
  end

  // BIST pattern flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pattern_men_reg <= 1'b0;
      pattern_wen_reg <= 1'b0;
      pattern_ren_reg <= 1'b0;
      pattern_addr_reg <= '0;
      pattern_bit_reg <= 1'b0;
      pattern_check_reg <= 1'b0;
      compare_reg <= 1'b0;
      expected_reg <= 1'b0;
    end else begin
      // The march covers 512 addresses, so the upper half is skipped here.
      pattern_men_reg <= bist_men & ~bist_addr[8];
      pattern_wen_reg <= bist_wen;
      pattern_ren_reg <= bist_ren;
      pattern_addr_reg <= bist_addr[7:0];
      pattern_bit_reg <= bist_pattern;
      pattern_check_reg <= bist_check;
      compare_reg <= pattern_men_reg & pattern_ren_reg & pattern_check_reg;
      expected_reg <= pattern_bit_reg;
    end
  end

  // The pattern is delayed once, before it fans out to 32 bits.
  hold_delay #(.WIDTH(1)) u_bist_data_delay (
    .d(pattern_bit_reg),
    .q(bist_data_bit)
  );

  hold_delay #(.WIDTH(11)) u_bist_control_delay (
    .d({pattern_men_reg, pattern_wen_reg, pattern_ren_reg, pattern_addr_reg}),
    .q(bist_control_delayed)
  );

  // solid pattern check
  // A_DOUT settles late in the cycle, so the compare is cut after one level of
  // nibble reduction and the fail flag follows a cycle later.
  for (genvar i = 0; i < 8; i++) begin : g_nibble
    assign nibble_mismatch[i] = expected_reg ? ~&dout[4*i +: 4] : |dout[4*i +: 4];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nibble_mismatch_reg <= '0;
    end else if (compare_reg) begin
      nibble_mismatch_reg <= nibble_mismatch;
    end else begin
      nibble_mismatch_reg <= '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (|nibble_mismatch_reg) begin
      bist_fail <= 1'b1;
    end
  end

  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(control_delayed[10]),
    .A_WEN(control_delayed[9]),
    .A_REN(control_delayed[8]),
    .A_ADDR(control_delayed[7:0]),
    .A_DIN(data_delayed),
    .A_DLY(1'b1),
    .A_DOUT(dout),
    .A_BM({32{1'b1}}),
    .A_BIST_CLK(clk),
    .A_BIST_EN(bist_enable),
    .A_BIST_MEN(bist_control_delayed[10]),
    .A_BIST_WEN(bist_control_delayed[9]),
    .A_BIST_REN(bist_control_delayed[8]),
    .A_BIST_ADDR(bist_control_delayed[7:0]),
    .A_BIST_DIN({32{bist_data_bit}}),
    .A_BIST_BM({32{1'b1}})
  );

endmodule
