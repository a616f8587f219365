// One stored line: SRAM, capture register at its pins and a 4:1 pixel serializer
module line_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [8:0]  addr,
  input  logic [63:0] din,
  input  logic        capture,
  input  logic        shift,
  input  logic        select_restart,
  output logic [15:0] pixel,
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

  logic [63:0] read_word;
  logic [63:0] captured_word;
  logic        capture_clk;
  logic        shift_clk;
  logic [1:0]  select;

  // The shared write bus is delayed once in the line writer, so no delay here.
  sram_512x64 #(.DIN_DELAY(1'b0)) u_sram (
    .clk(clk),
    .rst_n(rst_n),
    .men(men),
    .wen(wen),
    .ren(ren),
    .addr(addr),
    .din(din),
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

  // capture at the macro pins
  clock_gate u_capture_gate (
    .clk(clk),
    .enable(capture),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  // The read access leaves about 2 ns of the period, so A_DOUT goes straight into this register.
  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      captured_word <= '0;
    end else begin
      captured_word <= read_word;
    end
  end

  // serializer
  // Each buffer counts its own word select, in step with the line writer's column count, so
  // that the select does not travel from the line writer to all eight channels.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select <= '0;
    end else if (select_restart) begin
      select <= '0;
    end else if (shift) begin
      select <= select + 2'd1;
    end
  end

  clock_gate u_shift_gate (
    .clk(clk),
    .enable(shift),
    .test_enable(scan_en),
    .gated_clk(shift_clk)
  );

  always_ff @(posedge shift_clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel <= '0;
    end else begin
      pixel <= captured_word[16 * select +: 16];
    end
  end

endmodule
