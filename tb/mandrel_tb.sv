// Self-checking top-level testbench of mandrel_chip
`timescale 1ns/1ps

module mandrel_tb;

  localparam int MAX_LINES = 512;
  localparam int MAX_PIXELS = 1 << 20;
  localparam int MAX_EVENTS = 1 << 16;
  localparam int LINE_PIXELS = 2048;
  localparam int BLANKING_SAMPLES = 64;
  localparam real PIX_PERIOD = 20.0;
  localparam real RING_PERIOD = 80.0;
  localparam real RESET_LOW_NS = 160.0;
  localparam int COMMAND_CYCLES = 256;

  // Register map
  localparam logic [14:0] ADDR_ID = 15'h0000;
  localparam logic [14:0] ADDR_CONTROL = 15'h0001;
  localparam logic [14:0] ADDR_STATUS = 15'h0002;
  localparam logic [14:0] ADDR_PAD_VALUE = 15'h0003;
  localparam logic [14:0] ADDR_CFAR_SCALE = 15'h0004;
  localparam logic [14:0] ADDR_SCORE_FLOOR = 15'h0005;
  localparam logic [14:0] ADDR_LINES = 15'h0006;
  localparam logic [14:0] ADDR_SHORT_LINES = 15'h0007;
  localparam logic [14:0] ADDR_LONG_LINES = 15'h0008;
  localparam logic [14:0] ADDR_DROPPED = 15'h0009;
  localparam logic [14:0] ADDR_EVENTS_LOST = 15'h000A;
  localparam logic [14:0] ADDR_BIST_FAIL = 15'h000B;
  localparam logic [14:0] ADDR_EVENTS = 15'h000C;
  localparam logic [14:0] ADDR_CUT_LINES = 15'h000D;
  localparam logic [14:0] ADDR_TABLE = 15'h1000;
  localparam logic [15:0] CHIP_ID = 16'h4D46;

  localparam logic [15:0] TABLE_LOADED = 16'h0001;
  localparam logic [15:0] PIPELINE_RESET = 16'h0002;
  localparam logic [15:0] BIST_START = 16'h0004;
  localparam logic [15:0] CLEAR_STICKY = 16'h0008;

  localparam logic [15:0] STATUS_READY = 16'h0001;
  localparam logic [15:0] STATUS_BIST_BUSY = 16'h0002;
  localparam logic [15:0] STATUS_BIST_DONE = 16'h0004;
  localparam logic [15:0] STATUS_BIST_FAIL = 16'h0008;
  localparam logic [15:0] STATUS_TABLE_WRITE_REFUSED = 16'h0010;
  localparam logic [15:0] STATUS_EVENT_OVERFLOW = 16'h0020;
  localparam logic [15:0] STATUS_INPUT_OVERFLOW = 16'h0040;
  localparam logic [15:0] STATUS_PIPELINE_RESET_BUSY = 16'h0080;

  // Pads
  logic core_clk = 1'b0;
  logic pix_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic [15:0] pix_data = '0;
  logic pix_valid = 1'b0;
  logic pix_line_start = 1'b0;
  logic ring_din = 1'b0;
  logic ring_load = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = '0;
  wire evt_clk;
  wire [7:0] evt_data;
  wire evt_valid;
  wire ready;
  wire overflow;
  wire ring_dout;
  wire [3:0] scan_out;

  mandrel_chip dut (
    .core_clk(core_clk),
    .pix_clk(pix_clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .pix_data(pix_data),
    .pix_valid(pix_valid),
    .pix_line_start(pix_line_start),
    .evt_clk(evt_clk),
    .evt_data(evt_data),
    .evt_valid(evt_valid),
    .ready(ready),
    .overflow(overflow),
    .ring_din(ring_din),
    .ring_load(ring_load),
    .ring_dout(ring_dout),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run options
  string test_name = "workload";
  string case_root = "tests/cases";
  int seed = 1;
  real core_period = 8.5;
  real watchdog_ns = 20.0e6;

  // Failures
  int failures = 0;

  function automatic void fail(string reason);
    failures++;
    $display("BENCH FAIL at %0.3f ns, run %s: %s", $realtime, test_name, reason);
    if (failures >= 25) begin
      $display("BENCH FAIL run %s stopped after %0d failures", test_name, failures);
      $finish;
    end
  endfunction

  function automatic void note(string text);
    $display("[%0.3f ns] %s", $realtime, text);
  endfunction

  // Random numbers
  // An own generator keeps the stimulus of a seed the same whatever the simulator seeds $urandom with.
  int unsigned random_state = 32'h2545F491;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic real random_real(real low, real high);
    return low + (high - low) * (real'(next_random()) / 4294967296.0);
  endfunction

  function automatic int random_below(int limit);
    return int'(next_random() % limit);
  endfunction

  // Clocks
  real core_phase;
  real pix_phase;
  real ring_phase;
  bit pix_clock_enable = 1'b1;
  bit clocks_on_core = 1'b0;
  real ring_stretch = 0.0;
  real ring_last_rise = 0.0;

  task automatic core_clock_loop();
    #(core_phase);
    forever begin
      core_clk = 1'b1;
      #(core_period / 2.0);
      core_clk = 1'b0;
      #(core_period / 2.0);
    end
  endtask

  // Rising edges of pix_clk lie on a grid that starts again whenever the clock restarts.
  real pix_grid = 0.0;

  // In test mode the pixel and ring domains run on core_clk. The bench then drives both clock pads as
  // copies of core_clk, which keeps its pixel and ring hosts in step with the chip.
  task automatic pix_clock_loop();
    if (clocks_on_core)
      forever begin
        @(core_clk);
        pix_clk = core_clk;
      end
    #(pix_phase);
    pix_grid = $realtime;
    forever begin
      if (!pix_clock_enable) begin
        wait (pix_clock_enable);
        pix_grid = $realtime;
      end
      pix_clk = 1'b1;
      #(PIX_PERIOD / 2.0);
      pix_clk = 1'b0;
      #(PIX_PERIOD / 2.0);
    end
  endtask

  // A stretched low phase moves ring_clk against the other clocks. It only ever lengthens a period.
  task automatic ring_clock_loop();
    if (clocks_on_core)
      forever begin
        @(core_clk);
        ring_clk = core_clk;
        if (ring_clk)
          ring_last_rise = $realtime;
      end
    #(ring_phase);
    forever begin
      ring_clk = 1'b1;
      ring_last_rise = $realtime;
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2.0 + ring_stretch);
      ring_stretch = 0.0;
    end
  endtask

  task automatic wait_until(real time_ns);
    if (time_ns > $realtime)
      #(time_ns - $realtime);
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Case data
  logic [31:0] case_params [0:7];
  logic [31:0] case_lengths [0:MAX_LINES-1];
  logic [15:0] case_pixels [0:MAX_PIXELS-1];
  logic [15:0] case_table [0:511];
  logic [31:0] case_events [0:MAX_EVENTS-1];
  string case_name = "";
  int case_line_count = 0;
  int case_pixel_count = 0;
  int case_event_count = 0;
  int line_offset [0:MAX_LINES];

  function automatic bit file_exists(string path);
    int handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(string name);
    string folder = {case_root, "/", name, "/"};
    string files [5] = '{"params.hex", "lengths.hex", "pixels.hex", "table.hex", "events.hex"};
    int total = 0;
    foreach (files[i])
      if (!file_exists({folder, files[i]})) begin
        fail({"case file missing: ", folder, files[i]});
        finish_run();
      end

    foreach (case_params[i])
      case_params[i] = '0;
    $readmemh({folder, "params.hex"}, case_params);
    case_name = name;
    case_line_count = int'(case_params[0]);
    case_pixel_count = int'(case_params[1]);
    case_event_count = int'(case_params[2]);
    if (case_line_count < 1 || case_line_count > MAX_LINES || case_pixel_count < 1 || case_pixel_count > MAX_PIXELS
        || case_event_count > MAX_EVENTS) begin
      fail($sformatf("case %s: sizes out of the bench's range (%0d lines, %0d pixels, %0d events)", name,
                     case_line_count, case_pixel_count, case_event_count));
      finish_run();
    end

    $readmemh({folder, "lengths.hex"}, case_lengths, 0, case_line_count - 1);
    $readmemh({folder, "pixels.hex"}, case_pixels, 0, case_pixel_count - 1);
    $readmemh({folder, "table.hex"}, case_table);
    if (case_event_count > 0)
      $readmemh({folder, "events.hex"}, case_events, 0, case_event_count - 1);

    for (int line = 0; line < case_line_count; line++) begin
      line_offset[line] = total;
      total += int'(case_lengths[line]);
    end
    line_offset[case_line_count] = total;
    if (total != case_pixel_count)
      fail($sformatf("case %s: line lengths add up to %0d pixels, params say %0d", name, total, case_pixel_count));
    note($sformatf("case %s: %0d lines, %0d pixels, %0d events, PAD_VALUE %0d, CFAR_SCALE %0d, SCORE_FLOOR %0d, GAUSSIANS %0d",
                   name, case_line_count, case_pixel_count, case_event_count, case_params[3], case_params[4],
                   case_params[5], case_params[6]));
  endtask

  function automatic int stored_length(int line);
    return (int'(case_lengths[line]) > LINE_PIXELS) ? LINE_PIXELS : int'(case_lengths[line]);
  endfunction

  // Line counters that the case gives when it has been sent in full
  function automatic int case_lines_ended();
    int count = 0;
    for (int line = 0; line < case_line_count; line++)
      if (int'(case_lengths[line]) >= LINE_PIXELS || line < case_line_count - 1)
        count++;
    return count;
  endfunction

  function automatic int case_short_lines();
    int count = 0;
    for (int line = 0; line < case_line_count - 1; line++)
      if (int'(case_lengths[line]) < LINE_PIXELS)
        count++;
    return count;
  endfunction

  // A centre line from line 4 on is cut when its newest line is shorter, as
  // stored, than the centre line itself.
  function automatic int case_cut_lines();
    int count = 0;
    for (int line = 8; line < case_line_count; line++)
      if (int'(case_lengths[line]) >= LINE_PIXELS || line < case_line_count - 1)
        if (stored_length(line) < stored_length(line - 4))
          count++;
    return count;
  endfunction

  function automatic int case_long_lines();
    int count = 0;
    for (int line = 0; line < case_line_count; line++)
      if (int'(case_lengths[line]) > LINE_PIXELS)
        count++;
    return count;
  endfunction

  function automatic string event_text(logic [31:0] word);
    return $sformatf("%08h (line %0d, column %0d, scale %0d, score %0d)", word, word[31:21], word[20:10], word[9:8],
                     word[7:0]);
  endfunction

  // Table addresses of a centre line
  // We compute the widest Gaussian as the specification defines it, to find which table entries the
  // decided lines read.
  bit address_used [0:511];
  longint vertical_sum [0:LINE_PIXELS-1];
  int binomial_8 [0:8] = '{1, 8, 28, 56, 70, 56, 28, 8, 1};

  function automatic longint window_pixel(int line, int column);
    if (line < 0 || column >= stored_length(line))
      return longint'(case_params[3][15:0]);
    return longint'(case_pixels[line_offset[line] + column]);
  endfunction

  function automatic void mark_case_addresses();
    foreach (address_used[i])
      address_used[i] = 1'b0;
    for (int centre = 4; centre + 4 < case_line_count; centre++)
      mark_table_addresses(centre);
  endfunction

  function automatic void mark_table_addresses(int centre);
    int length = stored_length(centre + 4);
    for (int column = 0; column < length; column++) begin
      longint sum = 0;
      for (int row = 0; row < 9; row++)
        sum += binomial_8[row] * window_pixel(centre - 4 + row, column);
      vertical_sum[column] = sum;
    end
    for (int column = 0; column < length; column++) begin
      longint sum = 0;
      for (int tap = 0; tap < 9; tap++) begin
        int source = column - 4 + tap;
        if (source < 0)
          source = 0;
        if (source > length - 1)
          source = length - 1;
        sum += binomial_8[tap] * vertical_sum[source];
      end
      address_used[int'(sum >> 23)] = 1'b1;
    end
  endfunction

  // Register ring host
  typedef struct {
    bit valid;
    bit first;
    bit refused;
    logic [31:0] command;
    logic [15:0] expected;
    logic [15:0] mask;
  } ring_expect_t;

  typedef struct {
    logic [31:0] command;
    logic [31:0] response;
    real load_time;
    int lines_sent;
  } ring_record_t;

  bit ring_busy = 1'b0;
  int ring_lead_edges = 0;
  bit ring_checks = 1'b0;
  int ring_reset_edges = 0;
  logic [31:0] ring_history = '0;
  int ring_shifts = 32;
  logic [31:0] ring_response = '0;
  logic [15:0] ring_read_value = '0;
  ring_expect_t ring_next = '{valid: 1'b0, first: 1'b0, refused: 1'b0, command: '0, expected: '0, mask: '0};
  ring_expect_t ring_previous = '{valid: 1'b0, first: 1'b1, refused: 1'b0, command: '0, expected: '0, mask: '0};
  ring_expect_t ring_owner = '{valid: 1'b0, first: 1'b0, refused: 1'b0, command: '0, expected: '0, mask: '0};
  real ring_last_load = 0.0;
  real ring_owner_load = 0.0;
  real ring_previous_load = 0.0;
  ring_record_t ring_log [$];
  int ring_frames = 0;
  int ring_refusals = 0;

  function automatic string register_name(logic [14:0] address);
    case (address)
      ADDR_ID: return "ID";
      ADDR_CONTROL: return "CONTROL";
      ADDR_STATUS: return "STATUS";
      ADDR_PAD_VALUE: return "PAD_VALUE";
      ADDR_CFAR_SCALE: return "CFAR_SCALE";
      ADDR_SCORE_FLOOR: return "SCORE_FLOOR";
      ADDR_LINES: return "LINES";
      ADDR_SHORT_LINES: return "SHORT_LINES";
      ADDR_LONG_LINES: return "LONG_LINES";
      ADDR_DROPPED: return "DROPPED";
      ADDR_EVENTS_LOST: return "EVENTS_LOST";
      ADDR_BIST_FAIL: return "BIST_FAIL";
      ADDR_EVENTS: return "EVENTS";
      ADDR_CUT_LINES: return "CUT_LINES";
      default: return (address >= ADDR_TABLE && address < ADDR_TABLE + 512) ?
                      $sformatf("TABLE[%0d]", address - ADDR_TABLE) : $sformatf("address %04h", address);
    endcase
  endfunction

  function automatic void check_ring_response();
    logic [31:0] command = ring_owner.command;
    if (ring_owner.refused) begin
      ring_refusals++;
      if (ring_response !== 32'h0)
        fail($sformatf("load of %s %s at %0.3f ns found a command outstanding, but its response is %08h, expected 00000000",
                       command[31] ? "write" : "read", register_name(command[30:16]), ring_owner_load,
                       ring_response));
      return;
    end
    if (ring_owner.first) begin
      if (ring_response !== 32'h0)
        fail($sformatf("first ring response after reset is %08h, expected 00000000", ring_response));
      return;
    end
    if (!ring_owner.valid)
      return;
    ring_log.push_back('{command: command, response: ring_response, load_time: ring_owner_load,
                         lines_sent: lines_finished});
    if (ring_response[31] !== 1'b1)
      fail($sformatf("ring response %08h to %s of %s (loaded at %0.3f ns) is not done", ring_response,
                     command[31] ? "write" : "read", register_name(command[30:16]), ring_owner_load));
    else if (ring_response[30:16] !== command[30:16])
      fail($sformatf("ring response %08h carries address %04h, the command was %08h", ring_response,
                     ring_response[30:16], command));
    else if (command[31] && ring_response[15:0] !== command[15:0])
      fail($sformatf("ring response %08h to the write %08h does not return the written data", ring_response,
                     command));
    else if (!command[31] && ((ring_response[15:0] ^ ring_owner.expected) & ring_owner.mask) != 16'h0)
      fail($sformatf("read of %s returned %04h, expected %04h under mask %04h", register_name(command[30:16]),
                     ring_response[15:0], ring_owner.expected, ring_owner.mask));
    ring_read_value = ring_response[15:0];
  endfunction

  always @(posedge ring_clk) begin
    if (!rst_n) begin
      ring_history = '0;
      ring_shifts = 32;
    end else if (ring_reset_edges > 0) begin
      ring_reset_edges--;
    end else if (ring_load) begin
      if (ring_shifts < 32)
        fail($sformatf("bench ring host loaded after %0d shifts", ring_shifts));

      // A refused load discards its command, so the next response still belongs to the one before.
      if (ring_next.refused) begin
        ring_owner = ring_next;
        ring_owner_load = $realtime;
      end else begin
        ring_owner = ring_previous;
        ring_owner_load = ring_previous_load;
        ring_previous = ring_next;
        ring_previous_load = $realtime;
      end
      ring_last_load = $realtime;
      ring_shifts = 0;
      ring_frames++;
    end else begin
      ring_history = {ring_history[30:0], ring_din};
      ring_shifts++;
    end
  end

  // Response bits and the pure shift register
  // After 32 shifts the chip's register holds exactly the last 32 bits shifted in, so every later
  // ring_dout bit is known.
  always @(negedge ring_clk) begin
    if (ring_checks) begin
      if (!rst_n || ring_reset_edges > 0) begin
        if (ring_dout !== 1'b0 && $realtime - last_reset_time > 1.0)
          fail($sformatf("ring_dout is not 0 while the ring is in reset (rst_n %b, %0d edges to go, last reset %0.3f ns)", rst_n, ring_reset_edges, last_reset_time));
      end else if (ring_shifts < 32) begin
        ring_response[31 - ring_shifts] = ring_dout;
        if (ring_shifts == 31)
          check_ring_response();
      end else if (ring_dout !== ring_history[31]) begin
        fail($sformatf("ring_dout %b, expected %b: the ring register changed other than by shifting", ring_dout,
                       ring_history[31]));
      end
    end
    if (!ring_busy) begin
      ring_load = 1'b0;
      ring_din = 1'(next_random());
    end
  end

  task automatic ring_send(input bit write, input logic [14:0] address, input logic [15:0] data,
                           input logic [15:0] expected = '0, input logic [15:0] mask = '0,
                           input bit refused = 1'b0);
    logic [31:0] command = {write, address, data};
    ring_busy = 1'b1;
    for (int bit_index = 31 + ring_lead_edges; bit_index >= 0; bit_index--) begin
      @(negedge ring_clk);
      while (!rst_n || ring_reset_edges > 0)
        @(negedge ring_clk);
      ring_load = 1'b0;
      ring_din = (bit_index < 32) ? command[bit_index] : 1'(next_random());
    end
    @(negedge ring_clk);
    ring_din = 1'(next_random());
    ring_load = 1'b1;
    ring_next = '{valid: 1'b1, first: 1'b0, refused: refused, command: command, expected: expected, mask: mask};
    @(posedge ring_clk);
    ring_last_load = $realtime;
    ring_busy = 1'b0;
  endtask

  task automatic write_register(logic [14:0] address, logic [15:0] value);
    ring_send(1'b1, address, value);
  endtask

  task automatic check_register(logic [14:0] address, logic [15:0] expected, logic [15:0] mask = 16'hFFFF);
    ring_send(1'b0, address, '0, expected, mask);
  endtask

  // A response is loaded at the next command's load edge and leaves in the 32 edges after it, so the
  // ID read and the shifts that follow bring out the response of the command before it.
  task automatic ring_flush();
    ring_send(1'b0, ADDR_ID, '0, CHIP_ID, 16'hFFFF);
    repeat (32) @(negedge ring_clk);
    @(posedge ring_clk);
  endtask

  task automatic read_register(input logic [14:0] address, output logic [15:0] value);
    ring_send(1'b0, address, '0);
    ring_flush();
    value = ring_read_value;
  endtask

  // Pixel driver
  typedef struct {
    bit valid;
    bit start;
    logic [15:0] data;
    int index;
    int line;
  } sample_t;

  sample_t sample_queue [$];
  bit regular_traffic = 1'b0;
  real launch_latest = 5.0;
  int pixel_shift = 0;
  real stream_not_before = 0.0;
  real first_launch_due = -1.0;
  bit start_on_ready = 1'b0;
  real pixel_launch_time [0:MAX_PIXELS-1];
  real line_start_time [0:MAX_LINES-1];
  real line_end_time [0:MAX_LINES-1];
  int lines_started = 0;
  int lines_finished = 0;
  bit record_pairs = 1'b0;
  real valid_pair_times [$];
  int valid_pairs_sent = 0;

  function automatic sample_t idle_sample();
    sample_t sample;
    sample.valid = 1'b0;
    sample.start = 1'(next_random());
    sample.data = 16'(next_random());
    sample.index = -1;
    sample.line = -1;
    return sample;
  endfunction

  function automatic sample_t junk_sample(bit start);
    sample_t sample = idle_sample();
    sample.valid = 1'b1;
    sample.start = start;
    return sample;
  endfunction

  task automatic launch(sample_t sample);
    if (sample.index >= 0) begin
      pixel_launch_time[sample.index] = $realtime;
      if (sample.start) begin
        line_start_time[sample.line] = $realtime;
        lines_started = sample.line + 1;
      end
      if (sample.index == line_offset[sample.line + 1] - 1) begin
        line_end_time[sample.line] = $realtime;
        lines_finished = sample.line + 1;
      end
    end
    #(random_real(1.0, launch_latest));
    pix_valid = sample.valid;
    pix_line_start = sample.start;
    pix_data = sample.data;
  endtask

  // Samples leave in pairs, the first on the rising edge, so a producer that pushes pairs keeps its
  // own rising and falling positions.
  task automatic pixel_driver_loop();
    sample_t first;
    sample_t second;
    forever begin
      @(posedge pix_clk);
      if (sample_queue.size() >= 2 && $realtime >= stream_not_before && !start_on_ready) begin
        first = sample_queue.pop_front();
        second = sample_queue.pop_front();
        if (first_launch_due > 0.0) begin
          if ($realtime - first_launch_due > 0.01 || first_launch_due - $realtime > 0.01)
            fail($sformatf("bench: first sample launched at %0.3f ns, due at %0.3f ns", $realtime,
                           first_launch_due));
          first_launch_due = -1.0;
        end
      end else begin
        first = idle_sample();
        second = idle_sample();
      end
      if (first.valid || second.valid) begin
        valid_pairs_sent++;
        if (record_pairs)
          valid_pair_times.push_back($realtime);
      end
      launch(first);
      @(negedge pix_clk);
      launch(second);
    end
  endtask

  task automatic queue_idle(int count);
    repeat (count) sample_queue.push_back(idle_sample());
  endtask

  task automatic queue_junk_line(int length);
    for (int column = 0; column < length; column++)
      sample_queue.push_back(junk_sample(column == 0));
  endtask

  task automatic queue_line(int line, int gap_at = -1, int gap_length = 0);
    for (int column = 0; column < int'(case_lengths[line]); column++) begin
      sample_t sample;
      if (column == gap_at)
        queue_idle(gap_length);
      sample.valid = 1'b1;
      sample.start = (column == 0);
      sample.data = case_pixels[line_offset[line] + column] >> pixel_shift;
      sample.index = line_offset[line] + column;
      sample.line = line;
      sample_queue.push_back(sample);
    end
  endtask

  task automatic queue_even();
    if (sample_queue.size() % 2 != 0)
      queue_idle(1);
  endtask

  task automatic queue_case();
    lines_started = 0;
    lines_finished = 0;
    regular_traffic = 1'b1;
    for (int line = 0; line < case_line_count; line++) begin
      if (line > 0) begin
        queue_even();
        queue_idle(BLANKING_SAMPLES);
      end
      queue_line(line);
    end
    queue_even();
  endtask

  task automatic stop_traffic();
    sample_queue.delete();
  endtask

  // The first sample after ready leaves on the third rising pix_clk edge after ready rose, the earliest
  // edge from which every sample is accepted.
  function automatic real third_edge_after(real rise_time);
    int edges = int'($floor((rise_time - pix_grid) / PIX_PERIOD)) + 1;
    return pix_grid + real'(edges + 2) * PIX_PERIOD - 0.001;
  endfunction

  always @(posedge ready) begin
    if (start_on_ready) begin
      stream_not_before = third_edge_after($realtime);
      first_launch_due = stream_not_before + 0.001;
      start_on_ready = 1'b0;
    end
  end

  task automatic start_at_ready();
    if (ready === 1'b1) begin
      stream_not_before = third_edge_after(ready_rise_time);
      if (stream_not_before > $realtime)
        first_launch_due = stream_not_before + 0.001;
      start_on_ready = 1'b0;
    end else begin
      start_on_ready = 1'b1;
    end
  endtask

  task automatic wait_traffic_sent(real timeout_ns = 5.0e6);
    real deadline = $realtime + timeout_ns;
    while (sample_queue.size() > 0) begin
      #(100.0);
      if ($realtime > deadline) begin
        fail($sformatf("pixel traffic not sent in time, %0d samples left", sample_queue.size()));
        finish_run();
      end
    end
    @(posedge pix_clk);
  endtask

  task automatic wait_lines_started(int count, real timeout_ns = 5.0e6);
    real deadline = $realtime + timeout_ns;
    while (lines_started < count) begin
      @(posedge pix_clk);
      if ($realtime > deadline) begin
        fail($sformatf("line %0d never started", count - 1));
        finish_run();
      end
    end
  endtask

  task automatic wait_lines_finished(int count, real timeout_ns = 5.0e6);
    real deadline = $realtime + timeout_ns;
    while (lines_finished < count) begin
      @(posedge pix_clk);
      if ($realtime > deadline) begin
        fail($sformatf("line %0d never finished", count - 1));
        finish_run();
      end
    end
  endtask

  // Event receiver
  wire [31:0] received_word;
  real received_time;
  int received_count;
  int cut_count;
  int shortest_gap;
  int receiver_errors;
  bit event_checks = 1'b0;

  event_receiver receiver (
    .evt_clk(evt_clk),
    .evt_data(evt_data),
    .evt_valid(evt_valid),
    .check_enable(event_checks),
    .core_period(core_period),
    .word(received_word),
    .word_time(received_time),
    .word_count(received_count),
    .cut_count(cut_count),
    .shortest_gap(shortest_gap),
    .error_count(receiver_errors)
  );

  typedef enum int {EVENTS_IGNORE, EVENTS_NONE, EVENTS_EXACT, EVENTS_RECORD} event_mode_t;

  event_mode_t event_mode = EVENTS_IGNORE;
  logic [31:0] received_words [$];
  real received_times [$];
  int event_mismatches = 0;
  real last_reset_time = -1.0e9;

  // Queued events
  // A decision reaches the encoder within four line periods plus 64 cycles of its pixel, for lines sent
  // whole with the normal blanking. An event due at the encoder before the previous event's first byte
  // waited in the FIFO while that event was sent, so it must start five evt_clk periods after it.
  // Short lines end only at the next line start, so they give no bound.
  localparam int DECISION_CYCLES = 64;
  localparam int EVENT_CYCLES = 10;

  int queued_events = 0;

  function automatic real decision_due(logic [31:0] word);
    int newest = int'(word[31:21]) + 4;
    int column = int'(word[20:10]);
    if (!regular_traffic || newest >= case_line_count || int'(case_lengths[newest]) < LINE_PIXELS)
      return -1.0;
    return pixel_launch_time[line_offset[newest] + column] + launch_latest + real'(DECISION_CYCLES) * core_period;
  endfunction

  function automatic void check_queued_start(int index);
    real due;
    real spacing;
    if (index == 0 || received_times[index - 1] <= last_reset_time)
      return;
    due = decision_due(received_words[index]);
    if (due < 0.0 || due > received_times[index - 1])
      return;
    queued_events++;
    spacing = received_times[index] - received_times[index - 1];
    if (spacing < real'(EVENT_CYCLES) * core_period - 0.01 || spacing > real'(EVENT_CYCLES) * core_period + 0.01)
      fail($sformatf("event %0d %s was due at the encoder at %0.3f ns and waited, but started %0.3f ns after the one before, expected %0.3f ns",
                     index, event_text(received_words[index]), due, spacing, real'(EVENT_CYCLES) * core_period));
  endfunction

  always @(received_count) begin
    case (event_mode)
      EVENTS_IGNORE: ;
      EVENTS_NONE:
        fail($sformatf("unexpected event %s", event_text(received_word)));
      default: begin
        automatic int index = received_words.size();
        received_words.push_back(received_word);
        received_times.push_back(received_time);
        if (event_mode == EVENTS_EXACT) begin
          if (index >= case_event_count) begin
            fail($sformatf("case %s: event %0d %s is beyond the %0d expected", case_name, index,
                           event_text(received_word), case_event_count));
          end else if (received_word !== case_events[index]) begin
            event_mismatches++;
            if (event_mismatches <= 5)
              fail($sformatf("case %s: event %0d is %s, expected %s", case_name, index, event_text(received_word),
                             event_text(case_events[index])));
          end else begin
            check_queued_start(index);
          end
        end
      end
    endcase
  end

  // A word may be cut short only by a reset shortly before.
  always @(cut_count) begin
    if (event_mode != EVENTS_IGNORE && $realtime - last_reset_time > 3000.0)
      fail("an event was cut short with no reset");
  end

  task automatic expect_events(event_mode_t mode);
    received_words.delete();
    received_times.delete();
    event_mismatches = 0;
    queued_events = 0;
    event_mode = mode;
  endtask

  task automatic wait_events(int count, real timeout_ns);
    real deadline = $realtime + timeout_ns;
    while (received_words.size() < count) begin
      #(100.0);
      if ($realtime > deadline) begin
        fail($sformatf("case %s: %0d of %0d events arrived in time", case_name, received_words.size(), count));
        if (received_words.size() < case_event_count && received_words.size() < count)
          note($sformatf("first missing event %s", event_text(case_events[received_words.size()])));
        return;
      end
    end
  endtask

  // Every event of the case, and nothing after it
  task automatic check_all_events(real timeout_ns = 40000.0);
    wait_traffic_sent();
    wait_events(case_event_count, timeout_ns);
    #(3000.0);
    if (received_words.size() != case_event_count)
      fail($sformatf("case %s: %0d events received, %0d expected", case_name, received_words.size(),
                     case_event_count));
    else if (event_mismatches == 0)
      note($sformatf("case %s: all %0d events exact", case_name, case_event_count));
  endtask

  function automatic bit received_is_prefix();
    if (received_words.size() > case_event_count)
      return 1'b0;
    foreach (received_words[i])
      if (received_words[i] !== case_events[i])
        return 1'b0;
    return 1'b1;
  endfunction

  // Pad monitors
  bit x_checks = 1'b0;
  bit overflow_allowed = 1'b0;
  bit overflow_reported = 1'b0;
  real ready_rise_time = -1.0;
  real ready_fall_time = -1.0;

  always @(posedge ready) ready_rise_time = $realtime;

  always @(negedge ready) ready_fall_time = $realtime;

  real overflow_rise_time = -1.0;

  always @(posedge overflow) overflow_rise_time = $realtime;

  always @(posedge core_clk) begin
    if (x_checks && $isunknown({ready, overflow, evt_valid, evt_clk, ring_dout}))
      fail($sformatf("unknown value on ready %b, overflow %b, evt_valid %b, evt_clk %b, ring_dout %b", ready,
                     overflow, evt_valid, evt_clk, ring_dout));
    if (x_checks && overflow === 1'b1 && !overflow_allowed && !overflow_reported) begin
      overflow_reported = 1'b1;
      fail("overflow rose");
    end
    if (x_checks && !rst_n && $realtime - last_reset_time > 2.0 * core_period && evt_valid !== 1'b0)
      fail("evt_valid high during chip reset");
  end

  // Chip state that the bench expects
  logic [15:0] pad_value = 16'h0000;
  logic [15:0] cfar_scale = 16'd64;
  logic [15:0] score_floor = 16'd16;
  logic [15:0] control = 16'h0000;
  logic [15:0] status_sticky = 16'h0000;
  logic [15:0] loaded_table [0:511];
  bit table_known [0:511];
  int reset_generation = 0;

  task automatic enable_event_checks(int generation);
    core_cycles(6);
    if (generation == reset_generation)
      event_checks = 1'b1;
  endtask

  // Chip reset, exactly the minimum length
  // The release is kept 1 ns clear of a ring_clk rising edge, because the ring host counts the two
  // synchroniser edges exactly.
  task automatic chip_reset(real low_ns = RESET_LOW_NS);
    real offset;
    if (ring_busy)
      fail("bench: chip reset requested during a ring frame");
    offset = ($realtime + low_ns) - ring_last_rise;
    offset = offset - RING_PERIOD * $floor(offset / RING_PERIOD);
    if (offset < 1.0 || offset > RING_PERIOD - 1.0)
      #(2.0);
    rst_n = 1'b0;
    stop_traffic();
    reset_generation++;
    last_reset_time = $realtime;
    event_checks = 1'b0;
    ring_history = '0;
    ring_shifts = 32;
    ring_previous = '{valid: 1'b0, first: 1'b1, refused: 1'b0, command: '0, expected: '0, mask: '0};
    ring_owner = '{valid: 1'b0, first: 1'b0, refused: 1'b0, command: '0, expected: '0, mask: '0};
    ring_checks = 1'b1;
    pad_value = 16'h0000;
    cfar_scale = 16'd64;
    score_floor = 16'd16;
    control = 16'h0000;
    status_sticky = 16'h0000;
    fork
      begin
        core_cycles(2);
        x_checks = 1'b1;
      end
    join_none
    #(low_ns);

    // In test mode rst_n reaches the flops directly, so the release is put in the low phase of
    // core_clk, away from both edges.
    if (test_mode) begin
      @(negedge core_clk);
      #(core_period / 4.0);
    end
    rst_n = 1'b1;
    ring_reset_edges = test_mode ? 0 : 2;
    fork
      enable_event_checks(reset_generation);
    join_none
  endtask

  // First reset, with every clock running
  task automatic power_up();
    #(random_real(100.0, 200.0));
    chip_reset();
  endtask

  // Configuration, table and table_loaded
  task automatic write_configuration();
    pad_value = case_params[3][15:0];
    cfar_scale = {8'h00, case_params[4][7:0]};
    score_floor = {8'h00, case_params[5][7:0]};
    write_register(ADDR_PAD_VALUE, pad_value);
    write_register(ADDR_CFAR_SCALE, cfar_scale);
    write_register(ADDR_SCORE_FLOOR, score_floor);
  endtask

  // Only the entries that the case reads are needed for exact events, and a whole table costs 1.35 ms
  // of ring traffic, so most runs write just those.
  task automatic write_table(bit everything);
    int written = 0;
    if (!everything)
      mark_case_addresses();
    for (int entry = 0; entry < 512; entry++)
      if (everything || (address_used[entry] && (!table_known[entry] || loaded_table[entry] !== case_table[entry])))
      begin
        ring_send(1'b1, ADDR_TABLE + 15'(entry), case_table[entry]);
        loaded_table[entry] = case_table[entry];
        table_known[entry] = 1'b1;
        written++;
      end
    note($sformatf("%0d table entries written", written));
  endtask

  task automatic check_configuration();
    check_register(ADDR_ID, CHIP_ID);
    check_register(ADDR_PAD_VALUE, pad_value);
    check_register(ADDR_CFAR_SCALE, cfar_scale);
    check_register(ADDR_SCORE_FLOOR, score_floor);
    check_register(ADDR_CONTROL, control);
    check_register(ADDR_BIST_FAIL, 16'h0000);
  endtask

  // ready must not rise before table_loaded is written, and must rise within a command's time after it.
  task automatic set_table_loaded();
    real load_time;
    if (ready === 1'b1)
      fail("ready is high before table_loaded is set");
    control = TABLE_LOADED;
    write_register(ADDR_CONTROL, control);
    load_time = ring_last_load;
    if (ready_rise_time > last_reset_time && ready_rise_time < load_time)
      fail($sformatf("ready rose at %0.3f ns, before table_loaded was written at %0.3f ns", ready_rise_time,
                     load_time));
    fork
      check_ready_rises(load_time);
    join_none
  endtask

  task automatic check_ready_rises(real load_time);
    real deadline = load_time + COMMAND_CYCLES * core_period;
    while (ready !== 1'b1 && $realtime < deadline)
      @(posedge core_clk);
    if (ready !== 1'b1)
      fail($sformatf("ready did not rise within %0d cycles of the table_loaded write at %0.3f ns", COMMAND_CYCLES,
                     load_time));
  endtask

  task automatic wait_ready(real timeout_ns = 20000.0);
    real deadline = $realtime + timeout_ns;
    while (ready !== 1'b1) begin
      @(posedge core_clk);
      if ($realtime > deadline) begin
        fail("ready never rose");
        finish_run();
      end
    end
  endtask

  // Standard start of a case after a chip reset
  task automatic configure_case(bit whole_table);
    write_configuration();
    write_table(whole_table);
    check_configuration();
    check_register(ADDR_STATUS, 16'h0000);
    check_register(ADDR_LINES, 16'h0000);
    check_register(ADDR_EVENTS, 16'h0000);
    set_table_loaded();
  endtask

  task automatic check_case_counters(int dropped, bit overflowed = 1'b0);
    check_register(ADDR_LINES, 16'(case_lines_ended()));
    check_register(ADDR_SHORT_LINES, 16'(case_short_lines()));
    check_register(ADDR_LONG_LINES, 16'(case_long_lines()));
    check_register(ADDR_CUT_LINES, 16'(case_cut_lines()));
    if (dropped >= 0)
      check_register(ADDR_DROPPED, 16'(dropped));
    if (!overflowed) begin
      check_register(ADDR_EVENTS, 16'(case_event_count));
      check_register(ADDR_EVENTS_LOST, 16'h0000);
      check_register(ADDR_STATUS, STATUS_READY | status_sticky);
    end
    check_register(ADDR_CONTROL, control);
    ring_flush();
  endtask

  // Pipeline reset through CONTROL, with its timing at the ready pad
  real command_delay = 0.0;

  task automatic pipeline_reset(output real fall_time, output real rise_time, input bit stop_at_fall = 1'b1);
    real load_time;
    write_register(ADDR_CONTROL, control | PIPELINE_RESET);
    load_time = ring_last_load;
    last_reset_time = load_time;
    wait_ready_fall(load_time, fall_time);
    command_delay = fall_time - load_time;
    if (stop_at_fall)
      stop_traffic();
    wait_ready(5000.0);
    rise_time = ready_rise_time;
    if (rise_time - fall_time > 24.0 * core_period + 6.0 * PIX_PERIOD + 0.01)
      fail($sformatf("pipeline reset held ready low for %0.3f ns, at most %0.3f ns allowed", rise_time - fall_time,
                     24.0 * core_period + 6.0 * PIX_PERIOD));
  endtask

  // Aimed pipeline reset
  // One stretched ring_clk low phase moves the load edge so that ready falls at about fall_target. The
  // delay from load edge to ready fall is taken from the previous pipeline reset.
  task automatic pipeline_reset_at(input real fall_target, output real fall_time, output real rise_time);
    real load_target = fall_target - command_delay;
    real stretch;
    wait_until(load_target - 33.0 * RING_PERIOD - 2.0 * RING_PERIOD);
    do begin
      @(posedge ring_clk);
      stretch = load_target - $realtime - 33.0 * RING_PERIOD;
      if (stretch < 0.0) begin
        fail("bench: pipeline reset aim missed");
        stretch = 0.0;
      end
    end while (stretch >= RING_PERIOD);
    ring_stretch = stretch;
    pipeline_reset(fall_time, rise_time);
  endtask

  task automatic wait_ready_fall(input real load_time, output real fall_time);
    real deadline = load_time + COMMAND_CYCLES * core_period;
    while (!(ready_fall_time > load_time) && $realtime < deadline)
      @(posedge core_clk);
    if (!(ready_fall_time > load_time)) begin
      fail($sformatf("ready did not fall within %0d cycles of the command loaded at %0.3f ns", COMMAND_CYCLES,
                     load_time));
      fall_time = $realtime;
    end else begin
      fall_time = ready_fall_time;
    end
  endtask

  // Dropped pairs around a spell of ready low
  // Pairs wholly inside the time that the pixel side cannot accept must be counted, and pairs well
  // outside it must not.
  function automatic void dropped_bounds(real fall_time, real rise_time, output int least, output int most);
    least = 0;
    most = 0;
    foreach (valid_pair_times[i]) begin
      real launch_time = valid_pair_times[i];
      if (launch_time > fall_time + 4.0 * PIX_PERIOD && launch_time + PIX_PERIOD / 2.0 < rise_time)
        least++;
      if (launch_time > fall_time - 2.0 * PIX_PERIOD && launch_time < rise_time + 3.0 * PIX_PERIOD)
        most++;
    end
  endfunction

  task automatic check_dropped_within(int base, int least, int most);
    logic [15:0] dropped;
    read_register(ADDR_DROPPED, dropped);
    if (int'(dropped) < base + least || int'(dropped) > base + most)
      fail($sformatf("DROPPED is %0d, expected %0d to %0d", dropped, base + least, base + most));
    else
      note($sformatf("DROPPED %0d, within %0d to %0d", dropped, base + least, base + most));
  endtask

  // End of a run
  task automatic finish_run();
    int total = failures + receiver_errors;
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL run %s: %0d checks failed", test_name, total);
    $finish;
  endtask

  task automatic watchdog();
    #(watchdog_ns);
    fail($sformatf("watchdog: the run did not end within %0.0f ns", watchdog_ns));
    finish_run();
  endtask

  // workload: throughput at the full pixel rate
  task automatic run_workload();
    real first_time = -1.0;
    real last_time = -1.0;
    int first_line = -1;
    int last_line = -1;
    real lines_per_second;
    real first_column_time = 0.0;
    real last_column_time = 0.0;
    load_case("workload");
    power_up();
    configure_case(1'b1);
    expect_events(EVENTS_EXACT);
    queue_case();
    start_at_ready();
    check_all_events();
    check_case_counters(0);

    foreach (received_words[i]) begin
      int line = int'(received_words[i][31:21]);
      real column_time = received_times[i] - real'(received_words[i][20:10]) * PIX_PERIOD / 2.0;
      if (first_line < 0) begin
        first_line = line;
        first_time = received_times[i];
        first_column_time = column_time;
      end
      if (line != last_line) begin
        last_line = line;
        last_time = received_times[i];
        last_column_time = column_time;
      end
    end
    if (last_line <= first_line || last_time <= first_time) begin
      fail("workload gives events on fewer than two lines");
      return;
    end
    lines_per_second = real'(last_line - first_line) / ((last_time - first_time) * 1.0e-9);
    $display("FIGURE lines_per_s %0.0f", lines_per_second);
    note($sformatf("with each event time taken back to its column 0, %0.0f lines/s",
                   real'(last_line - first_line) / ((last_column_time - first_column_time) * 1.0e-9)));
    $display("FIGURE traffic_start_ns %0.0f", line_start_time[0]);
    $display("FIGURE traffic_end_ns %0.0f", received_times[received_times.size() - 1]);
    if (lines_per_second < 45000.0)
      fail($sformatf("%0.0f lines/s, at least 45000 required", lines_per_second));
  endtask

  // latency: from a target pixel at the pads to its event's first byte
  task automatic run_latency();
    real line_period;
    real worst = -1.0e9;
    load_case("latency");
    power_up();
    configure_case(1'b0);
    expect_events(EVENTS_EXACT);
    queue_case();
    start_at_ready();
    check_all_events();
    check_case_counters(0);

    line_period = (line_start_time[case_line_count - 1] - line_start_time[0]) / real'(case_line_count - 1);
    for (int line = 1; line < case_line_count; line++)
      if (line_start_time[line] - line_start_time[line - 1] < line_period - 0.01
          || line_start_time[line] - line_start_time[line - 1] > line_period + 0.01)
        fail("bench: latency lines are not evenly spaced");
    foreach (received_words[i]) begin
      int line = int'(received_words[i][31:21]);
      int column = int'(received_words[i][20:10]);
      real cycles;
      if (line >= case_line_count || column >= stored_length(line)) begin
        fail($sformatf("event %s names a pixel that was not sent", event_text(received_words[i])));
        continue;
      end
      cycles = (received_times[i] - pixel_launch_time[line_offset[line] + column] - 4.0 * line_period)
               / core_period - 4.0;
      if (cycles > worst)
        worst = cycles;
    end
    if (received_words.size() == 0) begin
      fail("latency case gives no event");
      return;
    end
    $display("FIGURE latency_cycles %0.1f", worst);
    if (worst > 64.0)
      fail($sformatf("latency %0.1f cycles, at most 64 allowed", worst));
  endtask

  // Second case of a run: new configuration, changed table entries, pipeline reset
  task automatic next_case(string name);
    real fall_time;
    real rise_time;
    load_case(name);
    write_configuration();
    write_table(1'b0);
    check_configuration();
    ring_flush();
    pipeline_reset(fall_time, rise_time);
    check_register(ADDR_LINES, 16'h0000);
    check_register(ADDR_EVENTS, 16'h0000);
    ring_flush();
  endtask

  task automatic count_scales();
    int per_scale [4] = '{0, 0, 0, 0};
    for (int i = 0; i < case_event_count; i++)
      per_scale[case_events[i][9:8]]++;
    note($sformatf("case %s: events by scale %0d, %0d, %0d, %0d", case_name, per_scale[0], per_scale[1],
                   per_scale[2], per_scale[3]));
  endtask

  // scales and edges: every scale, then targets at both ends of the line
  task automatic run_scales_edges();
    load_case("scales");
    power_up();
    configure_case(1'b0);
    count_scales();
    expect_events(EVENTS_EXACT);
    queue_case();
    start_at_ready();
    check_all_events();
    check_case_counters(0);

    next_case("edges");
    expect_events(EVENTS_EXACT);
    queue_case();
    start_at_ready();
    check_all_events();
    check_case_counters(0);
  endtask

  // malformed: short and long lines, line starts on falling-edge samples, no blanking
  // A line that follows a very short line keeps its blanking, because back-to-back pad runs may fill
  // the input FIFO, which the specification allows.
  task automatic run_malformed();
    int odd_starts = 0;
    load_case("malformed");
    power_up();
    configure_case(1'b0);
    expect_events(EVENTS_EXACT);

    lines_started = 0;
    lines_finished = 0;
    for (int column = 0; column < 41; column++)
      sample_queue.push_back(junk_sample(1'b0));
    for (int line = 0; line < case_line_count; line++) begin
      if (line > 0 && int'(case_lengths[line - 1]) < 256)
        queue_idle(BLANKING_SAMPLES + (sample_queue.size() % 2));
      if (line == 2)
        queue_idle(1);
      if (sample_queue.size() % 2 != 0)
        odd_starts++;
      queue_line(line, (line == 3) ? 100 : -1, 7);
    end
    queue_even();
    note($sformatf("%0d line starts on falling-edge samples", odd_starts));
    if (odd_starts == 0)
      fail("bench: no line start fell on a falling-edge sample");
    start_at_ready();
    check_all_events();
    check_case_counters(0);
  endtask

  // ring: back-to-back frames during traffic, every response checked
  logic [15:0] alias_addresses [6] = '{16'h4003, 16'h2004, 16'h0105, 16'h0011, 16'h1200, 16'h7FFF};

  task automatic random_ring_command(int first_entry, int last_entry, bit writes);
    int choice = random_below(writes ? 12 : 8);
    case (choice)
      0: check_register(ADDR_ID, CHIP_ID);
      1: check_register(ADDR_CONTROL, control);
      2: check_register(ADDR_STATUS, STATUS_READY | status_sticky);
      3: check_register(ADDR_PAD_VALUE, pad_value);
      4: check_register(ADDR_CFAR_SCALE, cfar_scale);
      5: check_register(ADDR_SCORE_FLOOR, score_floor);
      6: check_register(15'(alias_addresses[random_below(6)]), 16'h0000);
      7: check_register(ADDR_TABLE + 15'(random_below(512)), 16'h0000);
      8: write_register(ADDR_CFAR_SCALE, cfar_scale);
      9: write_register(ADDR_SCORE_FLOOR, score_floor);
      10: write_register(15'(alias_addresses[random_below(6)]), 16'(next_random()));
      default: begin
        int entry = first_entry + random_below(last_entry - first_entry + 1);
        write_register(ADDR_TABLE + 15'(entry), loaded_table[entry]);
      end
    endcase
  endtask

  function automatic string table_state(int kind);
    case (kind)
      0: return "as loaded";
      1: return "zeroed";
      2: return "restored";
      default: return "changing";
    endcase
  endfunction

  function automatic bit same_words(logic [31:0] first [$], logic [31:0] second [$]);
    if (first.size() != second.size())
      return 1'b0;
    foreach (first[i])
      if (first[i] !== second[i])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic int table_class(int centre, real zero_first, real zero_done, real restore_first,
                                     real restore_done);
    int newest = centre + 4;
    real decided_end = line_end_time[newest] + 1000.0;
    if (decided_end <= zero_first)
      return 0;
    if (line_start_time[newest] > zero_done && decided_end <= restore_first)
      return 1;
    if (line_start_time[newest] > restore_done)
      return 2;
    return 3;
  endfunction

  task automatic run_ring();
    int first_entry = 511;
    int last_entry = 0;
    real zero_first;
    real zero_done;
    real restore_first;
    real restore_done;
    int checked [3] = '{0, 0, 0};
    int lines_reads = 0;
    logic [15:0] lines;
    logic [15:0] previous_lines = '0;

    load_case("workload");
    if (case_line_count < 14)
      fail("ring run needs at least 14 lines");
    mark_case_addresses();
    foreach (address_used[i])
      if (address_used[i]) begin
        if (i < first_entry)
          first_entry = i;
        last_entry = i;
      end
    note($sformatf("table entries %0d to %0d are read by the decided lines", first_entry, last_entry));

    power_up();
    configure_case(1'b0);
    expect_events(EVENTS_RECORD);
    queue_case();
    start_at_ready();
    wait_ready();

    // Unlisted addresses, some of them aliases of registers or used table entries in their low bits
    alias_addresses[4] = 16'(ADDR_TABLE) + 16'd512 + 16'(first_entry);
    foreach (alias_addresses[i])
      write_register(15'(alias_addresses[i]), 16'(next_random()) | 16'h0100);
    foreach (alias_addresses[i])
      check_register(15'(alias_addresses[i]), 16'h0000);
    check_configuration();
    check_register(ADDR_STATUS, STATUS_READY);

    // Mixed frames, same values
    while (lines_finished < 10) begin
      random_ring_command(first_entry, last_entry, 1'b1);
      if (random_below(16) == 0) begin
        pad_value = pad_value ^ 16'h5A5A;
        write_register(ADDR_PAD_VALUE, pad_value);
      end
      if (random_below(8) == 0) begin
        ring_send(1'b0, ADDR_LINES, '0);
        ring_send(1'b0, ADDR_DROPPED, '0, 16'h0000, 16'hFFFF);
      end
    end

    // Zero the entries in use, then restore them
    wait_until(line_end_time[9] + 1000.0);
    zero_first = $realtime;
    for (int entry = first_entry; entry <= last_entry; entry++)
      write_register(ADDR_TABLE + 15'(entry), 16'h0000);
    zero_done = ring_last_load + COMMAND_CYCLES * core_period;
    while (lines_started < case_line_count && line_start_time[lines_started - 1] < zero_done)
      random_ring_command(first_entry, last_entry, 1'b0);
    wait_lines_finished(lines_started);
    wait_until(line_end_time[lines_finished - 1] + 1000.0);
    restore_first = $realtime;
    for (int entry = first_entry; entry <= last_entry; entry++)
      write_register(ADDR_TABLE + 15'(entry), loaded_table[entry]);
    restore_done = ring_last_load + COMMAND_CYCLES * core_period;
    while (sample_queue.size() > 0)
      random_ring_command(first_entry, last_entry, 1'b0);
    ring_flush();
    wait_traffic_sent();
    #(40000.0);

    note($sformatf("table zeroed from %0.0f to %0.0f ns, restored from %0.0f to %0.0f ns", zero_first, zero_done,
                   restore_first, restore_done));

    // LINES read during traffic
    foreach (ring_log[i])
      if (ring_log[i].command[31:16] == {1'b0, ADDR_LINES}) begin
        lines = ring_log[i].response[15:0];
        if (lines < previous_lines || int'(lines) > ring_log[i].lines_sent)
          fail($sformatf("LINES read %0d during traffic, previous %0d, %0d lines sent", lines, previous_lines,
                         ring_log[i].lines_sent));
        previous_lines = lines;
        lines_reads++;
      end
    note($sformatf("%0d LINES reads during traffic, last %0d", lines_reads, previous_lines));

    // Events by line against the table each line saw
    for (int centre = 4; centre + 4 < case_line_count; centre++) begin
      int kind = table_class(centre, zero_first, zero_done, restore_first, restore_done);
      logic [31:0] expected [$];
      logic [31:0] got [$];
      for (int i = 0; i < case_event_count; i++)
        if (int'(case_events[i][31:21]) == centre)
          expected.push_back(case_events[i]);
      foreach (received_words[i])
        if (int'(received_words[i][31:21]) == centre)
          got.push_back(received_words[i]);
      if (kind == 1) begin
        if (got.size() != 0)
          fail($sformatf("centre line %0d was decided with a zeroed table but gave %0d events", centre,
                         got.size()));
        if (expected.size() > 0)
          checked[1]++;
      end else if (kind != 3) begin
        if (!same_words(got, expected))
          fail($sformatf("centre line %0d: %0d events, expected %0d, or they differ", centre, got.size(),
                         expected.size()));
        if (expected.size() > 0)
          checked[kind]++;
      end
      note($sformatf("centre line %0d (line %0d sent from %0.0f to %0.0f ns): table %s, %0d events, %0d expected",
                     centre, centre + 4, line_start_time[centre + 4], line_end_time[centre + 4], table_state(kind),
                     got.size(), expected.size()));
    end
    foreach (received_words[i])
      if (i > 0 && received_words[i][31:10] <= received_words[i - 1][31:10])
        fail($sformatf("events out of raster order: %s after %s", event_text(received_words[i]),
                       event_text(received_words[i - 1])));
    if (checked[0] == 0 || checked[1] == 0 || checked[2] == 0)
      fail($sformatf("table change not shown: lines with events before %0d, zeroed %0d, restored %0d", checked[0],
                     checked[1], checked[2]));
    check_register(ADDR_LINES, 16'(case_lines_ended()));
    check_register(ADDR_EVENTS, 16'(received_words.size()));
    check_register(ADDR_EVENTS_LOST, 16'h0000);
    check_register(ADDR_DROPPED, 16'h0000);
    check_register(ADDR_STATUS, STATUS_READY);
    ring_flush();
    note($sformatf("%0d ring frames", ring_frames));
  endtask

  // bist: march test started in mid-traffic
  task automatic wait_bist_end(output logic [15:0] status);
    real deadline = $realtime + 200000.0;
    do begin
      read_register(ADDR_STATUS, status);
      if (ready === 1'b1)
        fail("ready is high during BIST");
      if ($realtime > deadline) begin
        fail("BIST did not finish within 200 us");
        finish_run();
      end
    end while (status[1]);
    note($sformatf("BIST done, STATUS %04h", status));
  endtask

  task automatic run_bist();
    real load_time;
    real fall_time;
    int events_before;
    logic [15:0] status;
    int least;
    int most;

    load_case("bist_after");
    power_up();
    configure_case(1'b0);
    expect_events(EVENTS_EXACT);
    queue_case();
    start_at_ready();
    wait_ready();
    wait_lines_started(case_line_count > 10 ? 10 : case_line_count);
    record_pairs = 1'b1;
    valid_pair_times.delete();

    // Start during traffic
    control = TABLE_LOADED | BIST_START;
    write_register(ADDR_CONTROL, control);
    control = 16'h0000;
    load_time = ring_last_load;
    last_reset_time = load_time;
    wait_ready_fall(load_time, fall_time);
    #(3000.0);
    if (!received_is_prefix())
      fail("events before the BIST start are not the expected ones");
    events_before = received_words.size();
    event_mode = EVENTS_NONE;
    note($sformatf("BIST started, %0d events before it", events_before));

    check_register(ADDR_STATUS, STATUS_BIST_BUSY, STATUS_BIST_BUSY | STATUS_BIST_DONE | STATUS_READY);
    ring_send(1'b1, ADDR_TABLE + 15'd7, 16'hBEEF);
    check_register(ADDR_STATUS, STATUS_BIST_BUSY | STATUS_TABLE_WRITE_REFUSED,
                   STATUS_BIST_BUSY | STATUS_TABLE_WRITE_REFUSED | STATUS_READY);
    ring_flush();

    // Wait for the end
    wait_bist_end(status);
    foreach (table_known[i])
      table_known[i] = 1'b0;

    check_register(ADDR_STATUS, STATUS_BIST_DONE | STATUS_TABLE_WRITE_REFUSED);
    check_register(ADDR_BIST_FAIL, 16'h0000);
    check_register(ADDR_CONTROL, 16'h0000);
    check_register(ADDR_LINES, 16'h0000);
    check_register(ADDR_EVENTS, 16'h0000);
    write_register(ADDR_CONTROL, CLEAR_STICKY);
    check_register(ADDR_STATUS, STATUS_BIST_DONE);
    ring_flush();
    status_sticky = STATUS_BIST_DONE;
    #(5000.0);
    if (ready === 1'b1)
      fail("ready rose after BIST with the table not written again");
    stop_traffic();
    wait_traffic_sent();
    record_pairs = 1'b0;
    dropped_bounds(fall_time, 1.0e12, least, most);

    // Second start clears bist_done
    write_register(ADDR_CONTROL, BIST_START);
    check_register(ADDR_STATUS, STATUS_BIST_BUSY,
                   STATUS_BIST_BUSY | STATUS_BIST_DONE | STATUS_BIST_FAIL | STATUS_READY);
    check_register(ADDR_BIST_FAIL, 16'h0000);
    wait_bist_end(status);
    check_register(ADDR_STATUS, STATUS_BIST_DONE);
    check_register(ADDR_BIST_FAIL, 16'h0000);
    check_register(ADDR_CONTROL, 16'h0000);
    ring_flush();

    // Reload and detect
    write_table(1'b0);
    check_register(ADDR_STATUS, STATUS_BIST_DONE);
    set_table_loaded();
    expect_events(EVENTS_EXACT);
    queue_case();
    start_at_ready();
    check_all_events();
    check_case_counters(-1);
    check_dropped_within(0, least, most);
  endtask

  // resets: pipeline reset and chip reset alone in mid-traffic, then exact events after each
  task automatic stop_during_event();
    @(posedge evt_valid);
    repeat (1 + random_below(3)) @(posedge evt_clk);
  endtask

  task automatic send_before_case();
    real fall_time;
    real rise_time;
    load_case("reset_before");
    write_configuration();
    write_table(1'b0);
    ring_flush();
    pipeline_reset(fall_time, rise_time);
    expect_events(EVENTS_EXACT);
    queue_case();
    start_at_ready();
    wait_ready();
    wait_lines_started(case_line_count > 10 ? 10 : case_line_count);
  endtask

  task automatic send_after_case(int dropped_base, int least, int most);
    load_case("reset_after");
    write_configuration();
    write_table(1'b0);
    check_configuration();
    ring_flush();
    if (control != TABLE_LOADED)
      set_table_loaded();
    expect_events(EVENTS_EXACT);
    queue_case();
    start_at_ready();
    check_all_events();
    check_case_counters(-1);
    check_dropped_within(dropped_base, least, most);
  endtask

  task automatic run_resets();
    real fall_time;
    real rise_time;
    int cuts;
    int least;
    int most;
    logic [31:0] first_words [$];

    load_case("reset_before");
    power_up();
    configure_case(1'b0);
    ring_flush();

    // Pipeline reset during traffic
    expect_events(EVENTS_EXACT);
    queue_case();
    start_at_ready();
    wait_ready();
    wait_lines_started(case_line_count > 10 ? 10 : case_line_count);
    record_pairs = 1'b1;
    valid_pair_times.delete();
    pipeline_reset(fall_time, rise_time);
    stop_traffic();
    #(3000.0);
    record_pairs = 1'b0;
    if (!received_is_prefix())
      fail("events before the pipeline reset are not the expected ones");
    note($sformatf("pipeline reset after %0d events, ready low %0.1f ns", received_words.size(),
                   rise_time - fall_time));
    dropped_bounds(fall_time, rise_time, least, most);
    check_register(ADDR_LINES, 16'h0000);
    check_register(ADDR_SHORT_LINES, 16'h0000);
    check_register(ADDR_LONG_LINES, 16'h0000);
    check_register(ADDR_EVENTS, 16'h0000);
    check_register(ADDR_EVENTS_LOST, 16'h0000);
    check_register(ADDR_STATUS, STATUS_READY);
    ring_flush();
    send_after_case(0, least, most);

    // Chip reset during an event
    send_before_case();
    cuts = cut_count;
    stop_during_event();
    stop_traffic();
    chip_reset();
    if (!received_is_prefix())
      fail("events before the chip reset are not the expected ones");
    note($sformatf("chip reset during event output after %0d events", received_words.size()));
    event_mode = EVENTS_NONE;
    check_register(ADDR_PAD_VALUE, 16'h0000);
    check_register(ADDR_CFAR_SCALE, 16'd64);
    check_register(ADDR_SCORE_FLOOR, 16'd16);
    check_register(ADDR_CONTROL, 16'h0000);
    check_register(ADDR_STATUS, 16'h0000);
    check_register(ADDR_DROPPED, 16'h0000);
    check_register(ADDR_LINES, 16'h0000);
    ring_flush();
    if (cut_count != cuts + 1)
      fail($sformatf("%0d cut words seen at the chip reset, expected 1", cut_count - cuts));
    send_after_case(0, 0, 0);

    // Both resets together
    queue_junk_traffic(100);
    start_at_ready();
    #(random_real(200.0, 400.0));
    write_register(ADDR_CONTROL, control | PIPELINE_RESET);
    last_reset_time = ring_last_load;
    wait_ready_fall(ring_last_load, fall_time);
    #(random_real(0.0, 24.0 * core_period));
    chip_reset();
    send_after_case(0, 0, 0);

    // Table kept through a chip reset
    // Pixels shifted down by 8 bits keep every widest-Gaussian mean under 128 counts, and every
    // column then reads TABLE[0] alone. TABLE[0] is set to 0xFFFF and SCORE_FLOOR to 24 to make the
    // faint targets score while the rounding noise does not.
    load_case("scales");
    pixel_shift = 8;
    write_dark_configuration();
    write_register(ADDR_TABLE, 16'hFFFF);
    loaded_table[0] = 16'hFFFF;
    table_known[0] = 1'b1;
    ring_flush();
    pipeline_reset(fall_time, rise_time);
    send_dark_scene();
    first_words = received_words;

    chip_reset();
    write_dark_configuration();
    set_table_loaded();
    send_dark_scene();
    pixel_shift = 0;
    note($sformatf("dark scene: %0d events with TABLE[0] written, %0d after the chip reset", first_words.size(),
                   received_words.size()));
    if (first_words.size() == 0)
      fail("the dark scene gives no event, so it shows nothing of TABLE[0]");
    else if (!same_words(first_words, received_words))
      fail("events of the dark scene differ after a chip reset, which must leave the table as it was");
  endtask

  task automatic write_dark_configuration();
    write_configuration();
    score_floor = 16'd24;
    write_register(ADDR_SCORE_FLOOR, score_floor);
  endtask

  task automatic send_dark_scene();
    expect_events(EVENTS_RECORD);
    queue_case();
    start_at_ready();
    wait_traffic_sent();
    #(20000.0);
    check_register(ADDR_LINES, 16'(case_lines_ended()));
    check_register(ADDR_EVENTS, 16'(received_words.size()));
    check_register(ADDR_EVENTS_LOST, 16'h0000);
    ring_flush();
  endtask

  // crossings: resets swept over the cycles of a ring command and of a pixel pair crossing
  task automatic check_lines_after_reset(int sent);
    check_register(ADDR_LINES, 16'(sent));
    check_register(ADDR_SHORT_LINES, 16'(sent));
    ring_flush();
  endtask

  task automatic queue_check_lines(int count);
    for (int line = 0; line < count; line++) begin
      queue_junk_line(16);
      queue_even();
      queue_idle(BLANKING_SAMPLES);
    end
    sample_queue.push_back(junk_sample(1'b1));
    queue_even();
  endtask

  // Short lines cost the chip a pad run each, so junk lines keep the normal blanking.
  task automatic queue_junk_traffic(int lines);
    repeat (lines) begin
      queue_junk_line(16);
      queue_even();
      queue_idle(BLANKING_SAMPLES);
    end
  endtask

  task automatic run_crossings();
    real fall_time;
    real rise_time;
    real load_time;
    int points = 24;

    load_case("reset_after");
    power_up();
    configure_case(1'b0);
    ring_flush();
    wait_ready();

    // Chip reset against a ring command and a pixel pair
    for (int point = 0; point < points; point++) begin
      queue_junk_traffic(200);
      #(random_real(100.0, 300.0));
      write_register(ADDR_PAD_VALUE, 16'h1000 + 16'(point));
      load_time = ring_last_load;
      wait_until(load_time + 3.5 * point + random_real(0.0, 0.5));
      chip_reset();
      stop_traffic();
      check_register(ADDR_PAD_VALUE, 16'h0000);
      check_register(ADDR_CONTROL, 16'h0000);
      check_register(ADDR_STATUS, 16'h0000);
      set_table_loaded();
      wait_ready();
      queue_check_lines(2);
      start_at_ready();
      wait_traffic_sent();
      #(500.0);
      check_register(ADDR_DROPPED, 16'h0000);
      check_lines_after_reset(2);
    end

    // Pipeline reset against a pixel pair
    for (int point = 0; point < 16; point++) begin
      ring_stretch = random_real(1.0, 7.0);
      queue_junk_traffic(200);
      #(random_real(100.0, 300.0));
      pipeline_reset(fall_time, rise_time);
      stop_traffic();
      queue_check_lines(2);
      start_at_ready();
      wait_traffic_sent();
      #(500.0);
      check_lines_after_reset(2);
    end

    // Chip reset while a pipeline reset runs
    queue_junk_traffic(100);
    write_register(ADDR_CONTROL, control | PIPELINE_RESET);
    last_reset_time = ring_last_load;
    wait_ready_fall(ring_last_load, fall_time);
    #(random_real(0.0, 24.0 * core_period));
    chip_reset();
    stop_traffic();
    write_configuration();
    check_configuration();
    set_table_loaded();
    expect_events(EVENTS_EXACT);
    queue_case();
    start_at_ready();
    check_all_events();
    check_case_counters(0);
  endtask

  // event_output: dense event output, resets during a word
  real event_offset [0:MAX_EVENTS-1];

  task automatic run_event_output();
    real fall_time;
    real rise_time;
    real line_period = real'(LINE_PIXELS + BLANKING_SAMPLES) * PIX_PERIOD / 2.0;
    int cuts;
    int target;

    load_case("burst_small");
    power_up();
    configure_case(1'b0);
    ring_flush();

    // Chip reset during a word
    expect_events(EVENTS_EXACT);
    queue_case();
    start_at_ready();
    wait_events(case_event_count / 2 + 1, 5.0e6);
    cuts = cut_count;
    stop_during_event();
    chip_reset();
    stop_traffic();
    if (!received_is_prefix())
      fail("events before the chip reset are not the expected ones");
    event_mode = EVENTS_NONE;
    #(1000.0);
    if (cut_count != cuts + 1)
      fail($sformatf("%0d cut words seen at the chip reset, expected 1", cut_count - cuts));

    // Everything after it, with the arrival of each event after its line start
    write_configuration();
    check_configuration();
    set_table_loaded();
    wait_ready();
    pipeline_reset(fall_time, rise_time);
    expect_events(EVENTS_EXACT);
    queue_case();
    start_at_ready();
    check_all_events();
    check_case_counters(0);
    note($sformatf("shortest gap between events %0d evt_clk periods, %0d queued events", shortest_gap,
                   queued_events));
    if (queued_events == 0)
      fail("bench: no event of the burst waited in the FIFO");
    if (received_words.size() != case_event_count) begin
      fail("event output run needs every event of the first full pass");
      return;
    end
    foreach (received_words[i])
      event_offset[i] = received_times[i] - line_start_time[received_words[i][31:21] + 4];

    // Pipeline reset aimed at the second byte of a late event
    // A ready fall up to about 5 cycles after the first byte still cuts the event, so we aim at
    // 2.5 cycles, the middle of that window, to leave a cycle or two of aim error either way.
    target = (case_event_count * 3) / 4;
    pipeline_reset(fall_time, rise_time);
    expect_events(EVENTS_EXACT);
    queue_case();
    start_at_ready();
    wait_lines_started(1);
    cuts = cut_count;
    pipeline_reset_at(line_start_time[0] + real'(case_events[target][31:21] + 4) * line_period + event_offset[target]
                      + 2.5 * core_period, fall_time, rise_time);
    #(3000.0);
    if (!received_is_prefix())
      fail("events before the pipeline reset are not the expected ones");
    note($sformatf("pipeline reset at %0.3f ns after %0d events, aimed at event %0d, %0d cut", fall_time,
                   received_words.size(), target, cut_count - cuts));
    if (cut_count != cuts + 1 || received_words.size() != target)
      fail($sformatf("pipeline reset during event %0d: %0d events and %0d cut words, expected %0d and 1", target,
                     received_words.size(), cut_count - cuts, target));

    // And everything after that
    expect_events(EVENTS_EXACT);
    queue_case();
    start_at_ready();
    check_all_events();
    check_case_counters(-1);
  endtask

  // overflow: event FIFO full, then input FIFO full
  task automatic run_overflow();
    int cursor = 0;
    int following = 0;
    logic [15:0] events_written;
    logic [15:0] events_lost;
    logic [15:0] status;
    logic [15:0] dropped;
    logic [15:0] lines;
    real fall_time;
    real rise_time;
    int tiny_lines = 300;
    bit input_overflowed;

    load_case("burst");
    power_up();
    configure_case(1'b0);
    overflow_allowed = 1'b1;
    expect_events(EVENTS_RECORD);
    queue_case();
    start_at_ready();
    wait_traffic_sent();
    #(60000.0);

    // Arrived events in order
    foreach (received_words[i]) begin
      while (cursor < case_event_count && case_events[cursor] !== received_words[i])
        cursor++;
      if (cursor == case_event_count) begin
        fail($sformatf("event %0d %s is not in the expected order", i, event_text(received_words[i])));
        break;
      end
      cursor++;
      check_queued_start(i);
    end
    note($sformatf("%0d queued events", queued_events));

    // Drain of the full FIFO
    // The overflow pad settles within 17 ns of the drop that found 256 events in the FIFO. We allow for
    // one event started in that time and one more for the event being sent, and the 254 after the rise
    // must all leave back to back.
    while (following < received_times.size() && received_times[following] <= overflow_rise_time)
      following++;
    if (overflow_rise_time > 0.0 && received_times.size() - following < 254)
      fail($sformatf("%0d events arrived after overflow rose at %0.3f ns, at least 254 expected",
                     received_times.size() - following, overflow_rise_time));
    for (int i = following + 1; overflow_rise_time > 0.0 && i < following + 254 && i < received_times.size(); i++)
    begin
      real spacing = received_times[i] - received_times[i - 1];
      if (spacing < real'(EVENT_CYCLES) * core_period - 0.01 || spacing > real'(EVENT_CYCLES) * core_period + 0.01)
      begin
        fail($sformatf("event %0d started %0.3f ns after the one before, while the FIFO that overflowed at %0.3f ns drained",
                       i, spacing, overflow_rise_time));
        break;
      end
    end
    read_register(ADDR_EVENTS, events_written);
    read_register(ADDR_EVENTS_LOST, events_lost);
    read_register(ADDR_STATUS, status);
    note($sformatf("%0d of %0d events arrived, EVENTS %0d, EVENTS_LOST %0d, STATUS %04h", received_words.size(),
                   case_event_count, events_written, events_lost, status));
    if (overflow !== 1'b1)
      fail("overflow did not rise");
    if (events_lost == 0)
      fail("EVENTS_LOST is 0");
    if (int'(events_written) + int'(events_lost) != case_event_count % 65536)
      fail($sformatf("EVENTS + EVENTS_LOST = %0d, %0d events decided", events_written + events_lost,
                     case_event_count));
    if (int'(events_written) != received_words.size())
      fail($sformatf("EVENTS is %0d, %0d events arrived", events_written, received_words.size()));
    if (status !== (STATUS_READY | STATUS_EVENT_OVERFLOW))
      fail($sformatf("STATUS %04h, expected %04h", status, STATUS_READY | STATUS_EVENT_OVERFLOW));
    check_register(ADDR_DROPPED, 16'h0000);
    check_register(ADDR_LINES, 16'(case_lines_ended()));

    // Sticky bit cleared
    write_register(ADDR_CONTROL, control | CLEAR_STICKY);
    check_register(ADDR_STATUS, STATUS_READY);
    check_register(ADDR_EVENTS_LOST, events_lost);
    ring_flush();
    if (overflow !== 1'b0)
      fail("overflow still high after clear_sticky");

    // Input FIFO against tiny lines with no blanking
    pipeline_reset(fall_time, rise_time);
    expect_events(EVENTS_NONE);
    for (int line = 0; line < tiny_lines; line++) begin
      sample_queue.push_back(junk_sample(1'b1));
      sample_queue.push_back(junk_sample(1'b0));
    end
    start_at_ready();
    wait_traffic_sent();
    #(3000.0);
    read_register(ADDR_DROPPED, dropped);
    read_register(ADDR_LINES, lines);
    read_register(ADDR_STATUS, status);
    note($sformatf("%0d two-pixel lines: DROPPED %0d, LINES %0d, STATUS %04h, overflow %b", tiny_lines, dropped,
                   lines, status, overflow));
    input_overflowed = (status & STATUS_INPUT_OVERFLOW) != 0;
    if (overflow !== input_overflowed)
      fail("overflow pad does not follow STATUS.input_overflow");
    if (input_overflowed && dropped == 0)
      fail("input_overflow set with DROPPED 0");
    if (!input_overflowed && dropped != 0)
      fail("pairs dropped with ready high and no input_overflow");
    if (dropped == 0 && int'(lines) != tiny_lines - 1)
      fail($sformatf("LINES %0d with nothing dropped, expected %0d", lines, tiny_lines - 1));
    if (int'(lines) > tiny_lines - 1)
      fail("more lines counted than sent");

    // Pipeline reset clears input_overflow but not DROPPED
    pipeline_reset(fall_time, rise_time);
    check_register(ADDR_STATUS, STATUS_READY);
    check_register(ADDR_DROPPED, dropped);
    check_register(ADDR_EVENTS_LOST, 16'h0000);
    check_register(ADDR_EVENTS, 16'h0000);
    ring_flush();
    core_cycles(4);
    if (overflow !== 1'b0)
      fail("overflow still high after the pipeline reset");
  endtask

  // ready: stopped pix_clk, ready timing, samples before ready, acceptance window
  task automatic run_ready();
    real fall_time;
    real rise_time;
    int junk_pairs;
    int least;
    int most;
    logic [15:0] status;

    load_case("latency");

    // pix_clk stopped through reset
    #(random_real(100.0, 200.0));
    pix_clock_enable = 1'b0;
    #(3.0 * PIX_PERIOD);
    chip_reset();
    control = TABLE_LOADED;
    write_register(ADDR_CONTROL, control);
    check_register(ADDR_CONTROL, TABLE_LOADED);
    check_register(ADDR_STATUS, 16'h0000);
    ring_flush();
    #(5000.0);
    if (ready !== 1'b0)
      fail("ready rose with pix_clk stopped");
    pix_clock_enable = 1'b1;
    #(10.0 * RING_PERIOD);

    // Normal start, with samples sent before ready
    chip_reset();
    valid_pairs_sent = 0;
    for (int line = 0; line < 40; line++) begin
      queue_junk_line(16 + 2 * random_below(40));
      queue_even();
    end
    stream_not_before = $realtime + 1000.0;
    wait_traffic_sent();
    configure_case(1'b0);
    junk_pairs = valid_pairs_sent;
    note($sformatf("%0d pairs sent before ready", junk_pairs));

    // Traffic, then a pipeline reset under a continuous stream
    wait_ready();
    queue_junk_traffic(100);
    start_at_ready();
    #(3000.0);
    record_pairs = 1'b1;
    valid_pair_times.delete();
    pipeline_reset(fall_time, rise_time, 1'b0);
    #(1000.0);
    stop_traffic();
    record_pairs = 1'b0;
    dropped_bounds(fall_time, rise_time, least, most);
    check_dropped_within(junk_pairs, least, most);

    // First line at the earliest time after ready
    chip_reset();
    write_configuration();
    set_table_loaded();
    expect_events(EVENTS_EXACT);
    queue_case();
    start_at_ready();
    check_all_events();
    check_case_counters(0);
    read_register(ADDR_STATUS, status);
    if (status[0] !== ready)
      fail("STATUS.ready differs from the ready pad");
  endtask

  // ring_busy: ring loads while a table write waits behind a pipeline reset
  // With pix_clk stopped the pipeline reset cannot end, so a table write after it stays outstanding,
  // and every load in that time must be refused with a response of all zeros. Its command is
  // discarded, so two of the refused commands are writes that must leave no trace. In the dark scene
  // every column reads TABLE[0] alone, which shows that the waiting write took effect in the end.
  task automatic run_ring_busy();
    real fall_time;
    real restart_time;
    real recovery_limit = 24.0 * core_period + 6.0 * PIX_PERIOD;
    int refusals;
    logic [31:0] first_words [$];

    load_case("scales");
    power_up();
    expect_events(EVENTS_NONE);
    pixel_shift = 8;

    // Dark scene with TABLE[0] written as usual
    write_dark_configuration();
    write_register(ADDR_TABLE, 16'hFFFF);
    loaded_table[0] = 16'hFFFF;
    table_known[0] = 1'b1;
    set_table_loaded();
    send_dark_scene();
    first_words = received_words;
    if (first_words.size() == 0)
      fail("the dark scene gives no event, so it shows nothing of TABLE[0]");
    write_register(ADDR_TABLE, 16'h0000);
    loaded_table[0] = 16'h0000;
    ring_flush();

    // Pipeline reset with pix_clk stopped
    pix_clock_enable = 1'b0;
    #(3.0 * PIX_PERIOD);
    write_register(ADDR_CONTROL, control | PIPELINE_RESET);
    last_reset_time = ring_last_load;
    wait_ready_fall(ring_last_load, fall_time);
    check_register(ADDR_STATUS, STATUS_PIPELINE_RESET_BUSY);

    // Table write behind it, then loads that find it outstanding
    write_register(ADDR_TABLE, 16'hFFFF);
    loaded_table[0] = 16'hFFFF;
    refusals = ring_refusals;
    ring_send(1'b0, ADDR_ID, '0, '0, '0, 1'b1);
    ring_send(1'b1, ADDR_SCORE_FLOOR, score_floor ^ 16'h00C3, '0, '0, 1'b1);
    ring_send(1'b0, ADDR_STATUS, '0, '0, '0, 1'b1);
    ring_send(1'b1, ADDR_PAD_VALUE, pad_value ^ 16'h5A5A, '0, '0, 1'b1);
    if (ready !== 1'b0)
      fail("ready rose while the pipeline reset waited for pix_clk");

    // pix_clk again
    // The table write completes within a command's time of the end of the pipeline reset, and the
    // ring sees that three ring_clk periods later at most. A frame of 33 edges covers both.
    restart_time = $realtime;
    pix_clock_enable = 1'b1;
    while (ready !== 1'b1 && $realtime < restart_time + recovery_limit)
      @(posedge core_clk);
    if (ready !== 1'b1)
      fail($sformatf("ready did not rise within %0.3f ns of pix_clk starting again", recovery_limit));
    wait_ready();
    note($sformatf("pipeline reset ended %0.3f ns after pix_clk started again", ready_rise_time - restart_time));
    check_register(ADDR_PAD_VALUE, pad_value);
    check_register(ADDR_SCORE_FLOOR, score_floor);
    check_register(ADDR_STATUS, STATUS_READY);
    check_register(ADDR_CONTROL, control);
    ring_flush();
    if (ring_refusals - refusals != 4)
      fail($sformatf("%0d refused loads checked, 4 sent", ring_refusals - refusals));

    // Dark scene after the table write that waited
    send_dark_scene();
    pixel_shift = 0;
    note($sformatf("dark scene: %0d events with TABLE[0] written as usual, %0d after the write that waited",
                   first_words.size(), received_words.size()));
    if (!same_words(first_words, received_words))
      fail("events of the dark scene differ after the table write that waited behind the pipeline reset");
  endtask

  // test_mode: every reset straight from rst_n, all domains on core_clk
  // With table_loaded clear, ready stays low and every valid pair from the one launched on the first
  // rising edge after rst_n rises must be dropped and counted. Launches stay within 3 ns of their edge
  // to fit the 4.25 ns half period, and each ring command gets 256 idle edges ahead of it because the
  // ring shifts at the core rate and a command may take 256 cycles.
  task automatic run_test_mode();
    int pairs;
    launch_latest = 3.0;
    ring_lead_edges = COMMAND_CYCLES;
    for (int round = 0; round < 3; round++) begin
      #(random_real(100.0, 200.0));
      chip_reset();
      pairs = 8 + random_below(24);
      for (int sample = 0; sample < 2 * pairs; sample++)
        sample_queue.push_back(junk_sample(sample == 0));
      wait_traffic_sent();
      core_cycles(8);
      if (ready !== 1'b0)
        fail("ready is high with table_loaded clear");
      check_register(ADDR_DROPPED, 16'(pairs));
      check_register(ADDR_STATUS, 16'h0000);
      check_register(ADDR_CONTROL, 16'h0000);
      check_register(ADDR_LINES, 16'h0000);
      ring_flush();
      note($sformatf("%0d pairs sent from the first edge after the reset", pairs));
    end

    // ready in test mode
    set_table_loaded();
    wait_ready();
    check_register(ADDR_STATUS, STATUS_READY);
    check_register(ADDR_DROPPED, 16'(pairs));
    ring_flush();
  endtask

  // A run may chain tests, as in +test=ready,ring_busy. Each one starts with its own chip reset.
  string tests [$];

  function automatic void split_tests(string list);
    int start = 0;
    for (int index = 0; index <= list.len(); index++)
      if (index == list.len() || list[index] == ",") begin
        tests.push_back(list.substr(start, index - 1));
        start = index + 1;
      end
  endfunction

  // Main
  initial begin
    // The chip starts from random state, so reset acts at time 0, ahead of
    // the first clock edge, and nothing is judged before it.
    rst_n = 1'b0;
    void'($value$plusargs("test=%s", test_name));
    split_tests(test_name);
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_root));
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 8.5;
    random_state = random_state ^ (32'(seed) * 32'h9E3779B1);
    if (random_state == 0)
      random_state = 32'h1;
    core_phase = random_real(0.0, core_period);
    pix_phase = random_real(0.0, PIX_PERIOD);
    ring_phase = random_real(0.0, RING_PERIOD);
    foreach (table_known[i])
      table_known[i] = 1'b0;
    note($sformatf("run %s, seed %0d, core_clk %0.3f ns, phases %0.3f %0.3f %0.3f ns", test_name, seed, core_period,
                   core_phase, pix_phase, ring_phase));

    watchdog_ns = 0.0;
    foreach (tests[i])
      case (tests[i])
        "workload": watchdog_ns += 3.0e6;
        "bist": watchdog_ns += 6.0e6;
        default: watchdog_ns += 5.0e6;
      endcase
    test_mode = (tests[0] == "test_mode");
    clocks_on_core = test_mode;
    if (test_mode && tests.size() > 1)
      fail("test_mode must run alone, because it puts every domain on core_clk from the start");
    fork
      core_clock_loop();
      pix_clock_loop();
      ring_clock_loop();
      pixel_driver_loop();
      watchdog();
    join_none

    foreach (tests[i]) begin
      test_name = tests[i];
      if (i > 0)
        note($sformatf("run %s", test_name));
      case (test_name)
        "workload": run_workload();
        "latency": run_latency();
        "scales_edges": run_scales_edges();
        "malformed": run_malformed();
        "ring": run_ring();
        "bist": run_bist();
        "resets": run_resets();
        "crossings": run_crossings();
        "event_output": run_event_output();
        "overflow": run_overflow();
        "ready": run_ready();
        "ring_busy": run_ring_busy();
        "test_mode": run_test_mode();
        default: fail({"unknown test ", test_name});
      endcase

      // A response leaves only with the next frame, so the last command of a test is checked here.
      if (ring_checks)
        ring_flush();
    end
    #(1000.0);
    finish_run();
  end

endmodule
