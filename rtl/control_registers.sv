// Register map, command execution and the pipeline-reset sequence.
//
// A ring command is executed in the cycle it becomes valid, except a table
// write, which holds table_wr_req until the normalizer reports the write. A
// pipeline reset (or a BIST run) raises pipe_clear and the request to the
// pixel side together, and releases the core side first once the pixel side
// has answered. ready is the AND of every condition that lets pixels in.

module control_registers (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        command_valid,
  input  logic        command_write,
  input  logic [14:0] command_address,
  input  logic [15:0] command_data,
  output logic        command_done,
  output logic [15:0] response_data,

  input  logic        ring_alive,
  input  logic        pix_alive,
  input  logic        pipe_ack,
  input  logic        input_overflow,
  input  logic [15:0] dropped_gray,
  output logic        pipe_req,
  output logic        pipe_clear,

  output logic [15:0] pad_value,
  output logic [7:0]  cfar_scale,
  output logic [7:0]  score_floor,

  output logic        table_wr_req,
  output logic [8:0]  table_wr_addr,
  output logic [15:0] table_wr_data,
  input  logic        table_wr_done,
  output logic        clear_sticky,

  input  logic [15:0] lines_count,
  input  logic [15:0] short_lines,
  input  logic [15:0] long_lines,
  input  logic [15:0] cut_lines,
  input  logic [15:0] events_count,
  input  logic [15:0] events_lost,
  input  logic        event_overflow,

  output logic        bist_start,
  output logic        pipe_held,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic [9:0]  bist_result,

  output logic        ready,
  output logic        overflow
);

  localparam logic [15:0] CHIP_ID = 16'h4D46;

  // The write side clears one pix_clk period after its acknowledge rises, and
  // that clear needs a few more core cycles to cross back. We hold the read
  // side this many cycles after the acknowledge, which covers pix_clk periods
  // up to about 50 ns.
  localparam int SETTLE_CYCLES = 8;

  typedef enum logic [1:0] {
    PIPE_IDLE,
    PIPE_CLEAR,
    PIPE_SETTLE,
    PIPE_RELEASE
  } pipe_state_t;

  logic        pix_alive_sync;
  logic        pipe_ack_sync;
  logic        input_overflow_sync;
  logic [15:0] dropped_sync;
  logic [15:0] dropped_binary;
  logic [15:0] dropped_reg;

  logic        execute;
  logic        write_control;
  logic        address_is_table;
  logic        table_start;
  logic        table_refuse;
  logic        pipe_command;
  logic        bist_command;
  logic        clear_command;

  logic        table_loaded_reg;
  logic [15:0] pad_value_reg;
  logic [7:0]  cfar_scale_reg;
  logic [7:0]  score_floor_reg;
  logic        table_wr_req_reg;
  logic [8:0]  table_wr_addr_reg;
  logic [15:0] table_wr_data_reg;
  logic        table_write_refused_reg;
  logic        clear_sticky_reg;
  logic        bist_start_reg;

  pipe_state_t pipe_state_reg;
  logic [3:0]  settle_count_reg;
  logic        pipe_pending_reg;
  logic        pipe_clear_reg;
  logic        pipe_req_reg;
  logic        pipe_busy;

  logic        ready_reg;
  logic        overflow_reg;
  logic [15:0] read_data;

  // pixel-side inputs
  sync_2ff u_pix_alive_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (pix_alive),
    .q    (pix_alive_sync)
  );

  sync_2ff u_pipe_ack_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (pipe_ack),
    .q    (pipe_ack_sync)
  );

  sync_2ff u_input_overflow_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (input_overflow),
    .q    (input_overflow_sync)
  );

  sync_2ff #(
    .WIDTH(16)
  ) u_dropped_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (dropped_gray),
    .q    (dropped_sync)
  );

  for (genvar i = 0; i < 16; i++) begin : g_dropped_binary
    assign dropped_binary[i] = ^dropped_sync[15:i];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_reg <= '0;
    end else begin
      dropped_reg <= dropped_binary;
    end
  end

  // command decode
  assign execute          = command_valid && !table_wr_req_reg;
  assign write_control    = execute && command_write && command_address == 15'h0001;
  assign address_is_table = command_address[14:9] == 6'b001000;
  assign table_start      = execute && command_write && address_is_table && !bist_busy;
  assign table_refuse     = execute && command_write && address_is_table && bist_busy;
  assign pipe_command     = write_control && command_data[1];
  assign bist_command     = write_control && command_data[2] && !bist_busy;
  assign clear_command    = write_control && command_data[3];
  assign command_done     = (execute && !table_start) || (table_wr_req_reg && table_wr_done);

  // configuration
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pad_value_reg   <= 16'd0;
      cfar_scale_reg  <= 8'd64;
      score_floor_reg <= 8'd16;
    end else if (execute && command_write) begin
      if (command_address == 15'h0003) begin
        pad_value_reg <= command_data;
      end
      if (command_address == 15'h0004) begin
        cfar_scale_reg <= command_data[7:0];
      end
      if (command_address == 15'h0005) begin
        score_floor_reg <= command_data[7:0];
      end
    end
  end

  // The march overwrites the table, so table_loaded stays clear for the whole
  // run even if the host sets it meanwhile.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_loaded_reg <= 1'b0;
    end else if (bist_command || bist_busy) begin
      table_loaded_reg <= 1'b0;
    end else if (write_control) begin
      table_loaded_reg <= command_data[0];
    end
  end

  // command pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_sticky_reg <= 1'b0;
      bist_start_reg   <= 1'b0;
    end else begin
      clear_sticky_reg <= clear_command;
      bist_start_reg   <= bist_command;
    end
  end

  // table write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_wr_req_reg  <= 1'b0;
      table_wr_addr_reg <= '0;
      table_wr_data_reg <= '0;
    end else if (table_start) begin
      table_wr_req_reg  <= 1'b1;
      table_wr_addr_reg <= command_address[8:0];
      table_wr_data_reg <= command_data;
    end else if (table_wr_done) begin
      table_wr_req_reg  <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_write_refused_reg <= 1'b0;
    end else if (table_refuse) begin
      table_write_refused_reg <= 1'b1;
    end else if (clear_command) begin
      table_write_refused_reg <= 1'b0;
    end
  end

  // pipeline reset sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_state_reg   <= PIPE_IDLE;
      settle_count_reg <= '0;
      pipe_pending_reg <= 1'b0;
      pipe_clear_reg   <= 1'b0;
      pipe_req_reg     <= 1'b0;
    end else begin
      case (pipe_state_reg)
        PIPE_IDLE: begin
          if (pipe_command || pipe_pending_reg || bist_busy) begin
            pipe_state_reg   <= PIPE_CLEAR;
            pipe_pending_reg <= 1'b0;
            pipe_clear_reg   <= 1'b1;
            pipe_req_reg     <= 1'b1;
          end
        end
        PIPE_CLEAR: begin
          settle_count_reg <= '0;
          if (pipe_ack_sync) begin
            pipe_state_reg <= PIPE_SETTLE;
          end
        end
        PIPE_SETTLE: begin
          if (settle_count_reg != 4'(SETTLE_CYCLES - 1)) begin
            settle_count_reg <= settle_count_reg + 4'd1;
          end else if (!bist_busy) begin
            pipe_state_reg <= PIPE_RELEASE;
            pipe_clear_reg <= 1'b0;
            pipe_req_reg   <= 1'b0;
          end
        end
        default: begin
          if (pipe_command) begin
            pipe_pending_reg <= 1'b1;
          end
          if (!pipe_ack_sync) begin
            pipe_state_reg <= PIPE_IDLE;
          end
        end
      endcase
    end
  end

  assign pipe_busy = pipe_state_reg != PIPE_IDLE || pipe_pending_reg;
  assign pipe_held = pipe_state_reg == PIPE_SETTLE && settle_count_reg == 4'(SETTLE_CYCLES - 1);

  // pads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_reg    <= 1'b0;
      overflow_reg <= 1'b0;
    end else begin
      ready_reg    <= ring_alive && pix_alive_sync && !pipe_busy && !pipe_command
                      && !bist_busy && !bist_command && table_loaded_reg;
      overflow_reg <= event_overflow || input_overflow_sync;
    end
  end

  // read data
  always_comb begin
    case (command_address)
      15'h0000: read_data = CHIP_ID;
      15'h0001: read_data = {15'd0, table_loaded_reg};
      15'h0002: read_data = {8'd0, pipe_busy, input_overflow_sync, event_overflow,
                             table_write_refused_reg, |bist_result, bist_done, bist_busy, ready_reg};
      15'h0003: read_data = pad_value_reg;
      15'h0004: read_data = {8'd0, cfar_scale_reg};
      15'h0005: read_data = {8'd0, score_floor_reg};
      15'h0006: read_data = lines_count;
      15'h0007: read_data = short_lines;
      15'h0008: read_data = long_lines;
      15'h0009: read_data = dropped_reg;
      15'h000A: read_data = events_lost;
      15'h000B: read_data = {6'd0, bist_result};
      15'h000C: read_data = events_count;
      15'h000D: read_data = cut_lines;
      default:  read_data = 16'd0;
    endcase
  end

  assign response_data = command_write ? command_data : read_data;

  assign pad_value     = pad_value_reg;
  assign cfar_scale    = cfar_scale_reg;
  assign score_floor   = score_floor_reg;
  assign table_wr_req  = table_wr_req_reg;
  assign table_wr_addr = table_wr_addr_reg;
  assign table_wr_data = table_wr_data_reg;
  assign clear_sticky  = clear_sticky_reg;
  assign bist_start    = bist_start_reg;
  assign pipe_clear    = pipe_clear_reg;
  assign pipe_req      = pipe_req_reg;
  assign ready         = ready_reg;
  assign overflow      = overflow_reg;

endmodule
