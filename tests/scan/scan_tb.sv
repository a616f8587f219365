// Scan shift through the four chains of the stitched mandrel_chip netlist
`timescale 1ns/10ps

module scan_tb;

  localparam real PERIOD = 40.0;
  localparam int CHAINS = 4;
  localparam int MAX_CYCLES = 1 << 14;

  logic core_clk = 1'b0;
  logic [3:0] scan_in = 4'b0;
  wire evt_clk;
  wire [7:0] evt_data;
  wire evt_valid;
  wire ready;
  wire overflow;
  wire ring_dout;
  wire [3:0] scan_out;

  // Shift mode: test_mode and scan_en high, rst_n released, and the other
  // clock pads held low because test_mode puts their domains on core_clk.
  mandrel_chip dut (
    .pix_clk(1'b0),
    .pix_data(16'h0),
    .pix_valid(1'b0),
    .pix_line_start(1'b0),
    .evt_clk(evt_clk),
    .evt_data(evt_data),
    .evt_valid(evt_valid),
    .core_clk(core_clk),
    .rst_n(1'b1),
    .ready(ready),
    .overflow(overflow),
    .ring_clk(1'b0),
    .ring_din(1'b0),
    .ring_load(1'b0),
    .ring_dout(ring_dout),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int length [CHAINS];
  int cycles;
  int extra = 200;
  logic sent [CHAINS][MAX_CYCLES];
  logic seen [CHAINS][MAX_CYCLES];
  logic [31:0] state [CHAINS];

  // matches of chain's output against its input delayed by delay cycles
  function automatic int mismatches(int chain, int delay);
    int count;
    count = 0;
    for (int cycle = delay; cycle < cycles; cycle++)
      if (seen[chain][cycle] !== sent[chain][cycle - delay])
        count++;
    return count;
  endfunction

  initial begin
    int longest;
    int failures;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $display("SCAN FAIL: no length for chain %0d", chain);
        $finish;
      end
      length[chain] = value;
      if (length[chain] > longest)
        longest = length[chain];
      state[chain] = 32'h9E3779B9 ^ (chain * 32'h01000193);
    end
    void'($value$plusargs("extra=%d", extra));
    cycles = longest + extra;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN FAIL: %0d cycles do not fit the bench", cycles);
      $finish;
    end

    // Inputs change 10 ns after the rising edge and outputs are strobed 5 ns
    // before the falling edge. A bit applied in cycle n then shows in cycle
    // n + length, also for a chain that ends on falling-edge flops.
    #(PERIOD);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      core_clk = 1'b1;
      #10;
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] ^= state[chain] << 13;
        state[chain] ^= state[chain] >> 17;
        state[chain] ^= state[chain] << 5;
        sent[chain][cycle] = state[chain][0];
        scan_in[chain] = state[chain][0];
      end
      #5;
      for (int chain = 0; chain < CHAINS; chain++)
        seen[chain][cycle] = scan_out[chain];
      #5;
      core_clk = 1'b0;
      #(PERIOD / 2);
    end

    // compare
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int errors;
      errors = mismatches(chain, length[chain]);
      if (errors == 0) begin
        $display("SCAN chain %0d length %0d PASS: %0d bits out unchanged", chain, length[chain], cycles - length[chain]);
      end else begin
        string hint;
        hint = ", no delay matches";
        for (int delay = cycles - 33; delay > 0; delay--)
          if (mismatches(chain, delay) == 0)
            hint = $sformatf(", the pattern matches at delay %0d", delay);
        failures++;
        $display("SCAN chain %0d length %0d FAIL: %0d of %0d bits wrong%s", chain, length[chain], errors,
                 cycles - length[chain], hint);
      end
    end
    $display("SCAN %s: %0d chains, %0d cycles at %0.0f ns", failures ? "FAIL" : "PASS", CHAINS, cycles, PERIOD);
    $finish;
  end

endmodule
