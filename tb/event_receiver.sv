// Event port receiver and protocol monitor of the testbench
`timescale 1ns/1ps

module event_receiver (
  input  logic        evt_clk,
  input  logic [7:0]  evt_data,
  input  logic        evt_valid,
  input  logic        check_enable,
  input  real         core_period,
  output logic [31:0] word,
  output real         word_time,
  output int          word_count,
  output int          cut_count,
  output int          shortest_gap,
  output int          error_count
);

  real fall_time = -1.0;
  real rise_time = -1.0;
  real valid_rise_time = 0.0;
  logic previous_valid = 1'b0;
  logic [31:0] assembled = '0;
  int bytes = 0;
  int gap = 0;

  initial begin
    word = '0;
    word_time = 0.0;
    word_count = 0;
    cut_count = 0;
    shortest_gap = 1 << 30;
    error_count = 0;
  end

  function automatic void protocol_error(string reason);
    error_count++;
    $display("BENCH FAIL at %0.3f ns, event output: %s", $realtime, reason);
  endfunction

  // Launch edge
  always @(negedge evt_clk) fall_time = $realtime;

  always @(posedge evt_valid) valid_rise_time = $realtime;

  // Changes only where evt_clk falls
  // The check waits 1 ps so that an evt_clk fall in the same time step is seen whatever the event order.
  always @(evt_data or evt_valid) begin
    automatic real change_time = $realtime;
    #0.001;
    if (check_enable && fall_time != change_time)
      protocol_error($sformatf("evt_data/evt_valid changed at %0.3f ns, last evt_clk fall at %0.3f ns",
                               change_time, fall_time));
  end

  // Forwarded clock
  always @(posedge evt_clk) begin
    if (check_enable && rise_time >= 0.0) begin
      automatic real period = $realtime - rise_time;
      if (period < 2.0 * core_period - 0.01 || period > 2.0 * core_period + 0.01)
        protocol_error($sformatf("evt_clk period %0.3f ns, expected %0.3f ns", period, 2.0 * core_period));
    end
    rise_time = check_enable ? $realtime : -1.0;
  end

  // Framing
  always @(posedge evt_clk) begin
    if (evt_valid === 1'b1) begin
      if (previous_valid !== 1'b1) begin
        if (word_count > 0 && gap < shortest_gap)
          shortest_gap = gap;
        bytes = 0;
      end
      if (bytes == 4) begin
        if (check_enable)
          protocol_error("evt_valid high for more than four bytes");
      end else begin
        assembled = {assembled[23:0], evt_data};
        bytes++;
        if (bytes == 4) begin
          word = assembled;
          word_time = valid_rise_time;
          word_count = word_count + 1;
          gap = 0;
        end
      end
    end else begin
      if (previous_valid === 1'b1 && bytes < 4)
        cut_count = cut_count + 1;
      gap++;
    end
    previous_valid = evt_valid;
  end

endmodule
