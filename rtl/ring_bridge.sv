// Ring command and response crossing between ring_clk and core_clk.
//
// A load edge copies the command into a held register and flips a toggle,
// which the core picks up through a synchroniser. The core keeps the command
// valid until control_registers reports it done, then stores the response and
// returns the toggle value it served. The ring side counts the previous command
// as done once that value is back, and loads zeros otherwise. A load that finds
// the previous command still outstanding is refused, so the toggle moves only
// once per completed command. After its own reset the core first adopts the
// ring's toggle, so it never replays an old command.

module ring_bridge (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        command_load,
  input  logic [31:0] command,
  output logic [31:0] response,
  output logic        core_alive,

  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        command_valid,
  output logic        command_write,
  output logic [14:0] command_address,
  output logic [15:0] command_data,
  input  logic        command_done,
  input  logic [15:0] response_data,
  output logic        ring_alive
);

  // ring side
  logic [31:0] command_hold_reg;
  logic        command_toggle_reg;
  logic        issued_reg;
  logic        ring_alive_reg;
  logic        done_toggle_sync;
  logic        previous_done;
  logic        outstanding;
  logic        command_taken;

  // core side
  logic        core_alive_reg;
  logic [1:0]  prime_count_reg;
  logic        primed;
  logic        command_toggle_sync;
  logic        toggle_seen_reg;
  logic        command_valid_reg;
  logic [31:0] command_reg;
  logic [30:0] response_hold_reg;
  logic        done_toggle_reg;

  // A refused load must leave the toggle alone. Two flips while the core is
  // busy would let the old done toggle match again and load a stale response
  // with done set.
  assign command_taken = command_load && !outstanding;

  // held command
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      command_hold_reg   <= '0;
      command_toggle_reg <= 1'b0;
      issued_reg         <= 1'b0;
    end else if (command_taken) begin
      command_hold_reg   <= command;
      command_toggle_reg <= ~command_toggle_reg;
      issued_reg         <= 1'b1;
    end else if (!core_alive) begin
      issued_reg         <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_alive_reg <= 1'b0;
    end else begin
      ring_alive_reg <= 1'b1;
    end
  end

  sync_2ff u_done_sync (
    .clk  (ring_clk),
    .rst_n(ring_rst_n),
    .d    (done_toggle_reg),
    .q    (done_toggle_sync)
  );

  sync_2ff u_core_alive_sync (
    .clk  (ring_clk),
    .rst_n(ring_rst_n),
    .d    (core_alive_reg),
    .q    (core_alive)
  );

  // response frame
  assign previous_done = issued_reg && done_toggle_sync == command_toggle_reg;
  assign outstanding   = issued_reg && done_toggle_sync != command_toggle_reg;
  assign response      = previous_done ? {1'b1, response_hold_reg} : '0;

  // command into the core
  sync_2ff u_command_sync (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    (command_toggle_reg),
    .q    (command_toggle_sync)
  );

  sync_2ff u_ring_alive_sync (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    (ring_alive_reg),
    .q    (ring_alive)
  );

  // adopt the ring toggle after reset
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      prime_count_reg <= '0;
      core_alive_reg  <= 1'b0;
    end else begin
      if (!primed) begin
        prime_count_reg <= prime_count_reg + 2'd1;
      end
      core_alive_reg <= primed;
    end
  end

  assign primed = prime_count_reg == 2'd3;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      toggle_seen_reg   <= 1'b0;
      command_valid_reg <= 1'b0;
      command_reg       <= '0;
      response_hold_reg <= '0;
      done_toggle_reg   <= 1'b0;
    end else if (!primed) begin
      toggle_seen_reg   <= command_toggle_sync;
      done_toggle_reg   <= command_toggle_sync;
    end else if (command_done) begin
      command_valid_reg <= 1'b0;
      response_hold_reg <= {command_reg[30:16], response_data};
      done_toggle_reg   <= toggle_seen_reg;
    end else if (!command_valid_reg && command_toggle_sync != toggle_seen_reg) begin
      toggle_seen_reg   <= command_toggle_sync;
      command_valid_reg <= 1'b1;
      command_reg       <= command_hold_reg;
    end
  end

  assign command_valid   = command_valid_reg;
  assign command_write   = command_reg[31];
  assign command_address = command_reg[30:16];
  assign command_data    = command_reg[15:0];

endmodule
