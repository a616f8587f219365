// Four-state reset check of mandrel_chip: no control output unknown after reset
`timescale 1ns/1ps

module xsim_tb;

  localparam real CORE_PERIOD = 8.5;
  localparam real PIX_PERIOD = 20.0;
  localparam real RING_PERIOD = 80.0;
  localparam real RESET_NS = 2 * RING_PERIOD;
  localparam int LINE_PIXELS = 2048;
  localparam int BLANKING_PERIODS = 32;
  localparam int MAX_PIXELS = 1 << 16;

  logic core_clk = 1'bx;
  logic pix_clk = 1'bx;
  logic ring_clk = 1'bx;
  logic rst_n = 1'bx;
  logic [15:0] pix_data = 'x;
  logic pix_valid = 1'bx;
  logic pix_line_start = 1'bx;
  logic ring_din = 1'bx;
  logic ring_load = 1'bx;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = 'x;
  wire evt_clk;
  wire [7:0] evt_data;
  wire evt_valid;
  wire ready;
  wire overflow;
  wire ring_dout;
  wire [3:0] scan_out;

  mandrel_chip dut (
    .pix_clk(pix_clk),
    .pix_data(pix_data),
    .pix_valid(pix_valid),
    .pix_line_start(pix_line_start),
    .evt_clk(evt_clk),
    .evt_data(evt_data),
    .evt_valid(evt_valid),
    .core_clk(core_clk),
    .rst_n(rst_n),
    .ready(ready),
    .overflow(overflow),
    .ring_clk(ring_clk),
    .ring_din(ring_din),
    .ring_load(ring_load),
    .ring_dout(ring_dout),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // case data
  string case_dir = "tests/cases/latency";
  int line_count = 10;
  logic [31:0] params [0:7];
  logic [15:0] lengths [0:511];
  logic [15:0] pixels [0:MAX_PIXELS-1];
  logic [15:0] table_entries [0:511];
  logic [31:0] expected_events [0:4095];

  // clocks
  // The three clocks start from X at unrelated phases, well before reset.
  initial begin
    #3.1;
    forever begin
      core_clk = 1'b1;
      #(CORE_PERIOD / 2);
      core_clk = 1'b0;
      #(CORE_PERIOD / 2);
    end
  end

  initial begin
    #5.7;
    forever begin
      pix_clk = 1'b1;
      #(PIX_PERIOD / 2);
      pix_clk = 1'b0;
      #(PIX_PERIOD / 2);
    end
  end

  initial begin
    #1.9;
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2);
    end
  end

  // control outputs
  wire [8:0] control = {ready, overflow, evt_valid, evt_clk, ring_dout, scan_out};
  bit armed = 1'b0;
  int unknown_seen = 0;
  string phase = "reset";

  function automatic void check_control(string where);
    if (armed && (^control === 1'bx)) begin
      unknown_seen++;
      if (unknown_seen <= 10)
        $display("XSIM unknown at %0.3f ns (%s, %s): ready %b overflow %b evt_valid %b evt_clk %b ring_dout %b scan_out %b",
                 $realtime, phase, where, ready, overflow, evt_valid, evt_clk, ring_dout, scan_out);
    end
  endfunction

  // Each change is looked at 1 ps later, once the zero-delay cascade behind
  // it has settled, and every core edge samples the outputs as they stand.
  always @(control) begin
    #0.001;
    check_control("change");
  end

  always @(core_clk) check_control("core edge");

  // event receiver
  int events_seen = 0;
  int bytes_seen = 0;
  logic [31:0] event_word;

  always @(posedge evt_clk) begin
    if (evt_valid === 1'b1) begin
      event_word = {event_word[23:0], evt_data};
      bytes_seen++;
      if (bytes_seen == 4) begin
        events_seen++;
        $display("XSIM event %0d at %0.1f ns: line %0d column %0d scale %0d score %0d",
                 events_seen, $realtime, event_word[31:21], event_word[20:10], event_word[9:8], event_word[7:0]);
      end
    end else begin
      bytes_seen = 0;
    end
  end

  // ring frames
  // Bits change 20 ns after the rising edge, and the load edge follows the
  // 32 shift edges, so every frame takes 33 edges.
  task automatic ring_frame(input logic write, input logic [14:0] address, input logic [15:0] data);
    logic [31:0] frame;
    frame = {write, address, data};
    for (int bit_index = 31; bit_index >= 0; bit_index--) begin
      @(posedge ring_clk);
      #20;
      ring_din = frame[bit_index];
      ring_load = 1'b0;
    end
    @(posedge ring_clk);
    #20;
    ring_din = 1'b0;
    ring_load = 1'b1;
    @(posedge ring_clk);
    #20;
    ring_load = 1'b0;
  endtask

  // pixel samples
  // A sample goes out 3 ns after the edge that launches it. Data and line
  // start are unknown whenever pix_valid is low.
  task automatic send_sample(input logic valid, input logic line_start, input logic [15:0] value);
    @(pix_clk);
    #3;
    pix_valid = valid;
    pix_line_start = valid ? line_start : 1'bx;
    pix_data = valid ? value : 'x;
  endtask

  task automatic send_lines();
    int offset;
    offset = 0;
    @(negedge pix_clk);
    for (int line = 0; line < line_count; line++) begin
      for (int column = 0; column < lengths[line]; column++)
        send_sample(1'b1, column == 0, pixels[offset + column]);
      offset += lengths[line];
      for (int gap = 0; gap < 2 * BLANKING_PERIODS; gap++)
        send_sample(1'b0, 1'b0, 16'h0);
    end
  endtask

  // run
  real timeout_ns = 4.0e6;
  int decided_events;

  initial begin
    void'($value$plusargs("case=%s", case_dir));
    void'($value$plusargs("lines=%d", line_count));
    $readmemh({case_dir, "/params.hex"}, params);
    if (^{params[0], params[1], params[2]} === 1'bx || line_count > params[0] || params[1] > MAX_PIXELS || params[0] > 512) begin
      $display("XSIM FAIL: case %s has no usable params.hex for %0d lines", case_dir, line_count);
      $finish;
    end
    $readmemh({case_dir, "/lengths.hex"}, lengths, 0, params[0] - 1);
    $readmemh({case_dir, "/pixels.hex"}, pixels, 0, params[1] - 1);
    $readmemh({case_dir, "/table.hex"}, table_entries);
    $readmemh({case_dir, "/events.hex"}, expected_events, 0, (params[2] > 0 ? params[2] : 1) - 1);
    decided_events = 0;
    for (int index = 0; index < params[2]; index++)
      if (expected_events[index][31:21] + 4 < line_count)
        decided_events++;

    // reset at its minimum length
    #20;
    rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    ring_din = 1'b0;
    ring_load = 1'b0;
    pix_valid = 1'b0;
    armed = 1'b1;
    check_control("reset release");
    phase = "configuration";

    // configuration and table
    ring_frame(1'b1, 15'h0003, params[3][15:0]);
    ring_frame(1'b1, 15'h0004, params[4][15:0]);
    ring_frame(1'b1, 15'h0005, params[5][15:0]);
    for (int entry = 0; entry < 512; entry++)
      ring_frame(1'b1, 15'h1000 + entry, table_entries[entry]);
    ring_frame(1'b1, 15'h0001, 16'h0001);
    phase = "waiting for ready";
    fork
      wait (ready === 1'b1);
      #20000;
    join_any
    disable fork;
    if (ready !== 1'b1) begin
      $display("XSIM FAIL: ready did not rise within 20 us of table_loaded");
      $finish;
    end
    $display("XSIM ready at %0.1f ns", $realtime);

    // traffic
    #100;
    phase = "traffic";
    send_lines();
    phase = "drain";
    #50000;

    if (unknown_seen > 0)
      $display("XSIM FAIL: %0d unknown control outputs after reset", unknown_seen);
    else if (events_seen == 0)
      $display("XSIM FAIL: no event left the chip in %0d lines (the case decides %0d)", line_count, decided_events);
    else
      $display("XSIM PASS: no unknown control output from reset release through %0d lines, %0d of %0d decided events out",
               line_count, events_seen, decided_events);
    $finish;
  end

  initial begin
    #(timeout_ns);
    $display("XSIM FAIL: time-out at %0.1f ns in %s", $realtime, phase);
    $finish;
  end

endmodule
