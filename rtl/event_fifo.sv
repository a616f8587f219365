// Event FIFO: 256 words in SRAM, the oldest one held in a capture register for the output.
// Writes from the encoder take the port first; a read goes out in any other cycle once the
// head register is free. An event that finds all 256 places taken is dropped and counted.
module event_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        pipe_clear,
  input  logic        clear_sticky,
  input  logic        event_write,
  input  logic [31:0] event_word,
  output logic        head_valid,
  output logic [31:0] head_word,
  input  logic        head_taken,
  output logic        fifo_empty,
  output logic [15:0] events_count,
  output logic [15:0] events_lost,
  output logic        event_overflow,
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

  logic [7:0]  write_pointer;
  logic [7:0]  read_pointer;
  logic [8:0]  fill;
  logic        full;
  logic        accept;
  logic        drop;
  logic        read;
  logic        read_pending;
  logic        capture_clk;
  logic [31:0] read_word;

  assign full = fill[8];
  assign accept = event_write && !full && !pipe_clear;
  assign drop = event_write && full && !pipe_clear;
  assign read = (fill != 9'd0) && !event_write && !head_valid && !read_pending && !pipe_clear;
  assign fifo_empty = (fill == 9'd0) && !read_pending && !head_valid;

  sram_256x32 #(.DIN_DELAY(1'b1)) u_sram (
    .clk(clk),
    .rst_n(rst_n),
    .men(accept || read),
    .wen(accept),
    .ren(read),
    .addr(accept ? write_pointer : read_pointer),
    .din(event_word),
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

  // pointers and counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
      read_pending <= 1'b0;
      head_valid <= 1'b0;
      events_count <= '0;
      events_lost <= '0;
      event_overflow <= 1'b0;
    end else if (pipe_clear) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
      read_pending <= 1'b0;
      head_valid <= 1'b0;
      events_count <= '0;
      events_lost <= '0;
      event_overflow <= 1'b0;
    end else begin
      if (accept) begin
        write_pointer <= write_pointer + 8'd1;
        events_count <= events_count + 16'd1;
      end
      if (read) begin
        read_pointer <= read_pointer + 8'd1;
      end
      if (accept && !read) begin
        fill <= fill + 9'd1;
      end else if (read && !accept) begin
        fill <= fill - 9'd1;
      end
      if (drop) begin
        events_lost <= events_lost + 16'd1;
      end
      if (drop) begin
        event_overflow <= 1'b1;
      end else if (clear_sticky) begin
        event_overflow <= 1'b0;
      end
      read_pending <= read;
      if (read_pending) begin
        head_valid <= 1'b1;
      end else if (head_taken) begin
        head_valid <= 1'b0;
      end
    end
  end

  // capture at the macro pins
  clock_gate u_capture_gate (
    .clk(clk),
    .enable(read_pending),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_word <= '0;
    end else begin
      head_word <= read_word;
    end
  end

endmodule
