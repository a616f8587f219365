// Line writer.
// We take one pixel per cycle from the pair FIFO, cut and count lines, and pack four pixels
// into a word. Each finished word is read from all eight line buffers and then written into
// the buffer that held the oldest line, at the same address. A sequencer then hands the window
// one column per cycle, in step with the buffer serializers, and at each line end it adds the
// 24 flush columns that drain the filters, the CFAR and its neighbour check.
module line_writer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        pipe_clear,
  input  logic        fifo_valid,
  input  logic [35:0] fifo_data,
  output logic        fifo_pop,
  output logic [7:0]  buffer_men,
  output logic [7:0]  buffer_wen,
  output logic        buffer_ren,
  output logic [8:0]  buffer_addr,
  output logic [63:0] buffer_din,
  output logic        buffer_capture,
  output logic        buffer_shift,
  output logic        buffer_select_restart,
  output logic        column_valid,
  output logic        column_first,
  output logic        column_flush,
  output logic [2:0]  column_rotate,
  output logic [7:0]  column_rows_valid,
  output logic [15:0] column_pixel,
  output logic [15:0] lines_count,
  output logic [15:0] short_lines,
  output logic [15:0] long_lines,
  output logic [15:0] cut_lines
);

  localparam logic [4:0] FLUSH_COLUMNS = 5'd24;
  localparam logic [10:0] LAST_COLUMN = 11'd2047;

  typedef enum logic [1:0] {
    LINE_IDLE,
    LINE_ACTIVE,
    LINE_FULL
  } line_state_t;

  logic        entry_a_valid;
  logic        entry_a_start;
  logic        entry_b_valid;
  logic        entry_b_start;
  logic [15:0] entry_a_data;
  logic [15:0] entry_b_data;
  logic        entry_clk;
  logic        pixel_present;
  logic        pixel_start;
  logic [15:0] pixel_data;
  logic        pixel_take;
  logic        entry_drained;

  line_state_t line_state;
  logic        long_counted;
  logic [10:0] column_count;
  logic        line_active;
  logic        end_short;
  logic        word_full;
  logic        issue_needed;
  logic        issue;
  logic        issue_line_end;
  logic [2:0]  issue_count;
  logic        issue_access;
  logic [4:0]  issue_columns;
  logic [4:0]  issue_timer;

  logic [15:0] lane [0:2];
  logic [63:0] write_data;
  logic        write_clk;

  logic        job_valid;
  logic        job_start;
  logic        job_line_end;
  logic [2:0]  job_count;
  logic [8:0]  job_address;
  logic [2:0]  job_slot;
  logic        read_reg;
  logic [7:0]  men_reg;
  logic [7:0]  wen_reg;
  logic        ren_reg;
  logic [7:0]  slot_select;

  logic [63:0] row_word;
  logic        row_clk;

  logic [2:0]  sequence_real;
  logic [4:0]  sequence_flush;
  logic [10:0] sequence_column;
  logic [11:0] sequence_length;
  logic [2:0]  sequence_slot;
  logic        emit_real;
  logic        emit_flush;
  logic        slot_update;
  logic [7:0][11:0] slot_length;
  logic [7:0]  slot_written;
  logic [11:0] centre_length;
  logic        centre_cut;
  logic        pixel_clk;

  // pair entry
  assign pixel_present = entry_a_valid | entry_b_valid;
  assign pixel_start = entry_a_valid ? entry_a_start : entry_b_start;
  assign pixel_data = entry_a_valid ? entry_a_data : entry_b_data;
  assign entry_drained = !pixel_present || (pixel_take && !(entry_a_valid && entry_b_valid));
  assign fifo_pop = fifo_valid && entry_drained && !pipe_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_a_valid <= 1'b0;
      entry_b_valid <= 1'b0;
      entry_a_start <= 1'b0;
      entry_b_start <= 1'b0;
    end else if (pipe_clear) begin
      entry_a_valid <= 1'b0;
      entry_b_valid <= 1'b0;
      entry_a_start <= 1'b0;
      entry_b_start <= 1'b0;
    end else if (fifo_pop) begin
      entry_a_valid <= fifo_data[35];
      entry_a_start <= fifo_data[34];
      entry_b_valid <= fifo_data[17];
      entry_b_start <= fifo_data[16];
    end else if (pixel_take) begin
      if (entry_a_valid) begin
        entry_a_valid <= 1'b0;
      end else begin
        entry_b_valid <= 1'b0;
      end
    end
  end

  clock_gate u_entry_gate (
    .clk(clk),
    .enable(fifo_pop),
    .test_enable(scan_en),
    .gated_clk(entry_clk)
  );

  always_ff @(posedge entry_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_a_data <= '0;
      entry_b_data <= '0;
    end else begin
      entry_a_data <= fifo_data[33:18];
      entry_b_data <= fifo_data[15:0];
    end
  end

  // line cutting
  assign line_active = (line_state == LINE_ACTIVE);
  assign end_short = pixel_start && line_active;
  assign word_full = !pixel_start && line_active && (column_count[1:0] == 2'd3);
  assign issue_needed = end_short || word_full;

  // A new word waits while the sequencer still has columns of the last one to hand out.
  assign pixel_take = pixel_present && !(issue_needed && (issue_timer != 5'd0)) && !pipe_clear;
  assign issue = pixel_take && issue_needed;
  assign issue_line_end = end_short || (column_count == LAST_COLUMN);
  assign issue_count = end_short ? {1'b0, column_count[1:0]} : 3'd4;
  assign issue_access = (issue_count != 3'd0);
  assign issue_columns = issue_line_end ? 5'(issue_count) + FLUSH_COLUMNS : 5'(issue_count);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_state <= LINE_IDLE;
      long_counted <= 1'b0;
      column_count <= '0;
      issue_timer <= '0;
      lines_count <= '0;
      short_lines <= '0;
      long_lines <= '0;
    end else if (pipe_clear) begin
      line_state <= LINE_IDLE;
      long_counted <= 1'b0;
      column_count <= '0;
      issue_timer <= '0;
      lines_count <= '0;
      short_lines <= '0;
      long_lines <= '0;
    end else begin
      if (issue) begin
        issue_timer <= issue_columns - 5'd1;
      end else if (issue_timer != 5'd0) begin
        issue_timer <= issue_timer - 5'd1;
      end

      if (pixel_take) begin
        if (pixel_start) begin
          line_state <= LINE_ACTIVE;
          long_counted <= 1'b0;
          column_count <= 11'd1;
          if (line_active) begin
            lines_count <= lines_count + 16'd1;
            short_lines <= short_lines + 16'd1;
          end
        end else if (line_active) begin
          column_count <= column_count + 11'd1;
          if (column_count == LAST_COLUMN) begin
            line_state <= LINE_FULL;
            lines_count <= lines_count + 16'd1;
          end
        end else if (line_state == LINE_FULL && !long_counted) begin
          long_counted <= 1'b1;
          long_lines <= long_lines + 16'd1;
        end
      end
    end
  end

  // word assembly
  for (genvar k = 0; k < 3; k++) begin : g_lane
    localparam logic [1:0] POSITION = 2'(k);
    logic        lane_enable;
    logic        lane_clk;
    logic [15:0] value;

    assign lane_enable = pixel_take && (pixel_start ? (POSITION == 2'd0) : (line_active && column_count[1:0] == POSITION));

    clock_gate u_lane_gate (
      .clk(clk),
      .enable(lane_enable),
      .test_enable(scan_en),
      .gated_clk(lane_clk)
    );

    always_ff @(posedge lane_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= pixel_data;
      end
    end

    assign lane[k] = value;
  end

  // A short line's last word is written whole. Lanes past its end hold stale pixels that
  // the stored length masks later.
  clock_gate u_write_gate (
    .clk(clk),
    .enable(issue),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_data <= '0;
      job_line_end <= 1'b0;
      job_count <= '0;
      job_address <= '0;
      job_slot <= '0;
    end else begin
      write_data <= {pixel_data, lane[2], lane[1], lane[0]};
      job_line_end <= issue_line_end;
      job_count <= issue_count;
      job_address <= column_count[10:2];
      job_slot <= lines_count[2:0];
    end
  end

  hold_delay #(.WIDTH(64)) u_write_delay (
    .d(write_data),
    .q(buffer_din)
  );

  // buffer access: read all eight, then write the oldest
  always_comb begin
    slot_select = '0;
    slot_select[job_slot] = 1'b1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_valid <= 1'b0;
      job_start <= 1'b0;
      read_reg <= 1'b0;
      men_reg <= '0;
      wen_reg <= '0;
      ren_reg <= 1'b0;
      buffer_capture <= 1'b0;
      buffer_addr <= '0;
    end else if (pipe_clear) begin
      job_valid <= 1'b0;
      job_start <= 1'b0;
      read_reg <= 1'b0;
      men_reg <= '0;
      wen_reg <= '0;
      ren_reg <= 1'b0;
      buffer_capture <= 1'b0;
    end else begin
      job_valid <= issue;
      job_start <= job_valid;
      read_reg <= issue && issue_access;
      ren_reg <= issue && issue_access;
      buffer_capture <= read_reg;
      if (issue && issue_access) begin
        men_reg <= '1;
        wen_reg <= '0;
      end else if (read_reg) begin
        men_reg <= slot_select;
        wen_reg <= slot_select;
      end else begin
        men_reg <= '0;
        wen_reg <= '0;
      end
      if (issue) begin
        buffer_addr <= column_count[10:2];
      end
    end
  end

  // The enables are cut at once so that no access starts while a pipeline clear or BIST runs.
  assign buffer_men = men_reg & {8{!pipe_clear}};
  assign buffer_wen = wen_reg & {8{!pipe_clear}};
  assign buffer_ren = ren_reg & !pipe_clear;

  // row 8 copy of the word
  clock_gate u_row_gate (
    .clk(clk),
    .enable(buffer_capture),
    .test_enable(scan_en),
    .gated_clk(row_clk)
  );

  always_ff @(posedge row_clk or negedge rst_n) begin
    if (!rst_n) begin
      row_word <= '0;
    end else begin
      row_word <= write_data;
    end
  end

  // column sequencer
  // The slot about to be overwritten is written only from line 8 on, which is also the first
  // line whose centre line can make events.
  assign centre_length = slot_length[sequence_slot ^ 3'd4];
  assign centre_cut = slot_written[sequence_slot] && (sequence_length < centre_length);
  assign emit_real = (sequence_real != 3'd0);
  assign emit_flush = !emit_real && (sequence_flush != 5'd0);
  assign slot_update = emit_flush && (sequence_flush == FLUSH_COLUMNS);
  assign buffer_shift = emit_real;
  // The buffers' own select counters restart wherever sequence_column restarts at a word start.
  assign buffer_select_restart = pipe_clear || job_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sequence_real <= '0;
      sequence_flush <= '0;
      sequence_column <= '0;
      sequence_length <= '0;
      sequence_slot <= '0;
      slot_length <= '0;
      slot_written <= '0;
      cut_lines <= '0;
      column_valid <= 1'b0;
      column_first <= 1'b0;
      column_flush <= 1'b0;
      column_rotate <= '0;
      column_rows_valid <= '0;
    end else if (pipe_clear) begin
      sequence_real <= '0;
      sequence_flush <= '0;
      sequence_column <= '0;
      sequence_length <= '0;
      sequence_slot <= '0;
      slot_length <= '0;
      slot_written <= '0;
      cut_lines <= '0;
      column_valid <= 1'b0;
      column_first <= 1'b0;
      column_flush <= 1'b0;
      column_rotate <= '0;
      column_rows_valid <= '0;
    end else begin
      // A new job lands exactly as the previous one hands out its last column.
      if (job_start) begin
        sequence_real <= job_count;
        sequence_flush <= job_line_end ? FLUSH_COLUMNS : 5'd0;
        sequence_column <= {job_address, 2'b00};
        sequence_length <= {1'b0, job_address, 2'b00} + 12'(job_count);
      end else if (emit_real) begin
        sequence_real <= sequence_real - 3'd1;
        sequence_column <= sequence_column + 11'd1;
      end else if (emit_flush) begin
        sequence_flush <= sequence_flush - 5'd1;
      end

      // The stored length changes only after the line's last real column has passed.
      if (slot_update) begin
        slot_length[sequence_slot] <= sequence_length;
        slot_written[sequence_slot] <= 1'b1;
        sequence_slot <= sequence_slot + 3'd1;
        if (centre_cut) begin
          cut_lines <= cut_lines + 16'd1;
        end
      end

      column_valid <= emit_real || emit_flush;
      column_first <= emit_real && (sequence_column == 11'd0);
      column_flush <= emit_flush;
      column_rotate <= sequence_slot;
      for (int s = 0; s < 8; s++) begin
        column_rows_valid[s] <= slot_written[s] && ({1'b0, sequence_column} < slot_length[s]);
      end
    end
  end

  clock_gate u_pixel_gate (
    .clk(clk),
    .enable(emit_real),
    .test_enable(scan_en),
    .gated_clk(pixel_clk)
  );

  always_ff @(posedge pixel_clk or negedge rst_n) begin
    if (!rst_n) begin
      column_pixel <= '0;
    end else begin
      column_pixel <= row_word[16 * sequence_column[1:0] +: 16];
    end
  end

endmodule
