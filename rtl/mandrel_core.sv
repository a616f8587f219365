// Mandrel-MFD core below the pads.
//
// Pixels enter on pix_clk, cross into core_clk through the pair FIFO and run
// through the line window, the Gaussian bank, the normalizer and the CFAR to
// the event FIFO and the byte output. The register ring runs on ring_clk and
// reaches the configuration through its bridge. In test mode the pixel and
// ring domains move onto core_clk, so every scan chain shifts on one clock.

module mandrel_core #(
  parameter int GAUSSIANS = 5
) (
  input  logic        core_clk,
  input  logic        pix_clk,
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic [15:0] pix_data,
  input  logic        pix_valid,
  input  logic        pix_line_start,
  output logic        evt_clk,
  output logic [7:0]  evt_data,
  output logic        evt_valid,
  output logic        ready,
  output logic        overflow,
  input  logic        ring_din,
  input  logic        ring_load,
  output logic        ring_dout,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // Clocks
  logic pix_domain_clk;
  logic ring_domain_clk;

  clock_mux u_pix_clock_mux (
    .clk0   (pix_clk),
    .clk1   (core_clk),
    .select (test_mode),
    .clk_out(pix_domain_clk)
  );

  clock_mux u_ring_clock_mux (
    .clk0   (ring_clk),
    .clk1   (core_clk),
    .select (test_mode),
    .clk_out(ring_domain_clk)
  );

  // Resets
  logic core_rst_n;
  logic pix_rst_n;
  logic ring_rst_n;

  reset_sync u_core_reset_sync (
    .clk      (core_clk),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  // The pixel side leaves reset only after the core side, so the FIFO write
  // side is never released ahead of its read side.
  reset_sync u_pix_reset_sync (
    .clk      (pix_domain_clk),
    .rst_n    (core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(pix_rst_n)
  );

  reset_sync u_ring_reset_sync (
    .clk      (ring_domain_clk),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .rst_n_out(ring_rst_n)
  );

  // Scan outputs are stitched by the flow
  assign scan_out = '0;

  // Control and status nets
  logic        pipe_req;
  logic        pipe_ack;
  logic        pipe_clear;
  logic        pipe_held;
  logic        pix_alive;
  logic        input_overflow;
  logic [15:0] dropped_gray;
  logic [15:0] pad_value;
  logic [7:0]  cfar_scale;
  logic [7:0]  score_floor;
  logic        table_wr_req;
  logic [8:0]  table_wr_addr;
  logic [15:0] table_wr_data;
  logic        table_wr_done;
  logic        clear_sticky;
  logic [15:0] lines_count;
  logic [15:0] short_lines;
  logic [15:0] long_lines;
  logic [15:0] cut_lines;
  logic [15:0] events_count;
  logic [15:0] events_lost;
  logic        event_overflow;
  logic        bist_start;
  logic        bist_busy;
  logic        bist_done;
  logic [9:0]  bist_result;

  // BIST bus
  logic        bist_enable;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [8:0]  bist_addr;
  logic        bist_pattern;
  logic        bist_check;
  logic        bist_clear;
  logic [9:0]  bist_fail;

  // Pixel capture and input FIFO
  logic        fifo_push;
  logic [35:0] fifo_wr_data;
  logic        fifo_full;
  logic        wr_clear;
  logic        fifo_valid;
  logic [35:0] fifo_data;
  logic        fifo_pop;

  pixel_capture u_pixel_capture (
    .pix_clk       (pix_domain_clk),
    .rst_n         (pix_rst_n),
    .pix_data      (pix_data),
    .pix_valid     (pix_valid),
    .pix_line_start(pix_line_start),
    .ready         (ready),
    .pipe_req      (pipe_req),
    .pipe_ack      (pipe_ack),
    .wr_clear      (wr_clear),
    .fifo_push     (fifo_push),
    .fifo_wr_data  (fifo_wr_data),
    .fifo_full     (fifo_full),
    .dropped_gray  (dropped_gray),
    .input_overflow(input_overflow),
    .pix_alive     (pix_alive)
  );

  pixel_fifo u_pixel_fifo (
    .scan_en   (scan_en),
    .wr_clk    (pix_domain_clk),
    .wr_rst_n  (pix_rst_n),
    .wr_clear  (wr_clear),
    .wr_push   (fifo_push),
    .wr_data   (fifo_wr_data),
    .wr_full   (fifo_full),
    .rd_clk    (core_clk),
    .rd_rst_n  (core_rst_n),
    .rd_clear  (pipe_clear),
    .fifo_valid(fifo_valid),
    .fifo_data (fifo_data),
    .fifo_pop  (fifo_pop)
  );

  // Line writer and the eight line buffers
  logic [7:0]       buffer_men;
  logic [7:0]       buffer_wen;
  logic             buffer_ren;
  logic [8:0]       buffer_addr;
  logic [63:0]      buffer_din;
  logic             buffer_capture;
  logic             buffer_shift;
  logic             buffer_select_restart;
  logic [7:0][15:0] buffer_pixel;
  logic             column_valid;
  logic             column_first;
  logic             column_flush;
  logic [2:0]       column_rotate;
  logic [7:0]       column_rows_valid;
  logic [15:0]      column_pixel;

  line_writer u_line_writer (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .pipe_clear       (pipe_clear),
    .fifo_valid       (fifo_valid),
    .fifo_data        (fifo_data),
    .fifo_pop         (fifo_pop),
    .buffer_men       (buffer_men),
    .buffer_wen       (buffer_wen),
    .buffer_ren       (buffer_ren),
    .buffer_addr      (buffer_addr),
    .buffer_din       (buffer_din),
    .buffer_capture   (buffer_capture),
    .buffer_shift     (buffer_shift),
    .buffer_select_restart(buffer_select_restart),
    .column_valid     (column_valid),
    .column_first     (column_first),
    .column_flush     (column_flush),
    .column_rotate    (column_rotate),
    .column_rows_valid(column_rows_valid),
    .column_pixel     (column_pixel),
    .lines_count      (lines_count),
    .short_lines      (short_lines),
    .long_lines       (long_lines),
    .cut_lines        (cut_lines)
  );

  line_buffer u_line_buffer_0 (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .men         (buffer_men[0]),
    .wen         (buffer_wen[0]),
    .ren         (buffer_ren),
    .addr        (buffer_addr),
    .din         (buffer_din),
    .capture     (buffer_capture),
    .shift       (buffer_shift),
    .select_restart(buffer_select_restart),
    .pixel       (buffer_pixel[0]),
    .bist_enable (bist_enable),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_pattern(bist_pattern),
    .bist_check  (bist_check),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[0])
  );

  line_buffer u_line_buffer_1 (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .men         (buffer_men[1]),
    .wen         (buffer_wen[1]),
    .ren         (buffer_ren),
    .addr        (buffer_addr),
    .din         (buffer_din),
    .capture     (buffer_capture),
    .shift       (buffer_shift),
    .select_restart(buffer_select_restart),
    .pixel       (buffer_pixel[1]),
    .bist_enable (bist_enable),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_pattern(bist_pattern),
    .bist_check  (bist_check),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[1])
  );

  line_buffer u_line_buffer_2 (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .men         (buffer_men[2]),
    .wen         (buffer_wen[2]),
    .ren         (buffer_ren),
    .addr        (buffer_addr),
    .din         (buffer_din),
    .capture     (buffer_capture),
    .shift       (buffer_shift),
    .select_restart(buffer_select_restart),
    .pixel       (buffer_pixel[2]),
    .bist_enable (bist_enable),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_pattern(bist_pattern),
    .bist_check  (bist_check),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[2])
  );

  line_buffer u_line_buffer_3 (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .men         (buffer_men[3]),
    .wen         (buffer_wen[3]),
    .ren         (buffer_ren),
    .addr        (buffer_addr),
    .din         (buffer_din),
    .capture     (buffer_capture),
    .shift       (buffer_shift),
    .select_restart(buffer_select_restart),
    .pixel       (buffer_pixel[3]),
    .bist_enable (bist_enable),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_pattern(bist_pattern),
    .bist_check  (bist_check),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[3])
  );

  line_buffer u_line_buffer_4 (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .men         (buffer_men[4]),
    .wen         (buffer_wen[4]),
    .ren         (buffer_ren),
    .addr        (buffer_addr),
    .din         (buffer_din),
    .capture     (buffer_capture),
    .shift       (buffer_shift),
    .select_restart(buffer_select_restart),
    .pixel       (buffer_pixel[4]),
    .bist_enable (bist_enable),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_pattern(bist_pattern),
    .bist_check  (bist_check),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[4])
  );

  line_buffer u_line_buffer_5 (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .men         (buffer_men[5]),
    .wen         (buffer_wen[5]),
    .ren         (buffer_ren),
    .addr        (buffer_addr),
    .din         (buffer_din),
    .capture     (buffer_capture),
    .shift       (buffer_shift),
    .select_restart(buffer_select_restart),
    .pixel       (buffer_pixel[5]),
    .bist_enable (bist_enable),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_pattern(bist_pattern),
    .bist_check  (bist_check),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[5])
  );

  line_buffer u_line_buffer_6 (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .men         (buffer_men[6]),
    .wen         (buffer_wen[6]),
    .ren         (buffer_ren),
    .addr        (buffer_addr),
    .din         (buffer_din),
    .capture     (buffer_capture),
    .shift       (buffer_shift),
    .select_restart(buffer_select_restart),
    .pixel       (buffer_pixel[6]),
    .bist_enable (bist_enable),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_pattern(bist_pattern),
    .bist_check  (bist_check),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[6])
  );

  line_buffer u_line_buffer_7 (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .men         (buffer_men[7]),
    .wen         (buffer_wen[7]),
    .ren         (buffer_ren),
    .addr        (buffer_addr),
    .din         (buffer_din),
    .capture     (buffer_capture),
    .shift       (buffer_shift),
    .select_restart(buffer_select_restart),
    .pixel       (buffer_pixel[7]),
    .bist_enable (bist_enable),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_pattern(bist_pattern),
    .bist_check  (bist_check),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[7])
  );

  // Window and filters
  logic [8:0][15:0]           window_rows;
  logic                       window_valid;
  logic                       window_first;
  logic                       window_flush;
  logic [8:0]                 mean_address;
  logic [GAUSSIANS-2:0][18:0] difference;
  logic                       bank_valid;
  logic                       bank_first;
  logic                       bank_inside;

  line_window u_line_window (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .pipe_clear       (pipe_clear),
    .pad_value        (pad_value),
    .buffer_pixel     (buffer_pixel),
    .column_valid     (column_valid),
    .column_first     (column_first),
    .column_flush     (column_flush),
    .column_rotate    (column_rotate),
    .column_rows_valid(column_rows_valid),
    .column_pixel     (column_pixel),
    .window_rows      (window_rows),
    .window_valid     (window_valid),
    .window_first     (window_first),
    .window_flush     (window_flush)
  );

  gaussian_bank #(
    .GAUSSIANS(GAUSSIANS)
  ) u_gaussian_bank (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .pipe_clear  (pipe_clear),
    .window_rows (window_rows),
    .window_valid(window_valid),
    .window_first(window_first),
    .window_flush(window_flush),
    .mean_address(mean_address),
    .difference  (difference),
    .bank_valid  (bank_valid),
    .bank_first  (bank_first),
    .bank_inside (bank_inside)
  );

  // Normalizer and detector
  logic [GAUSSIANS-2:0][7:0] score;
  logic                      score_valid;
  logic                      score_first;
  logic                      score_inside;
  logic [7:0]                best_score;
  logic [1:0]                best_scale;
  logic                      best_valid;
  logic                      best_first;
  logic                      best_inside;
  logic                      detect;
  logic [10:0]               detect_line;
  logic [10:0]               detect_column;
  logic [1:0]                detect_scale;
  logic [7:0]                detect_score;

  noise_normalizer #(
    .GAUSSIANS(GAUSSIANS)
  ) u_noise_normalizer (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .pipe_clear   (pipe_clear),
    .mean_address (mean_address),
    .difference   (difference),
    .bank_valid   (bank_valid),
    .bank_first   (bank_first),
    .bank_inside  (bank_inside),
    .table_wr_req (table_wr_req),
    .table_wr_addr(table_wr_addr),
    .table_wr_data(table_wr_data),
    .table_wr_done(table_wr_done),
    .score        (score),
    .score_valid  (score_valid),
    .score_first  (score_first),
    .score_inside (score_inside),
    .bist_enable  (bist_enable),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_check   (bist_check),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[8])
  );

  scale_max #(
    .GAUSSIANS(GAUSSIANS)
  ) u_scale_max (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .pipe_clear  (pipe_clear),
    .score       (score),
    .score_valid (score_valid),
    .score_first (score_first),
    .score_inside(score_inside),
    .best_score  (best_score),
    .best_scale  (best_scale),
    .best_valid  (best_valid),
    .best_first  (best_first),
    .best_inside (best_inside)
  );

  cfar u_cfar (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .pipe_clear   (pipe_clear),
    .cfar_scale   (cfar_scale),
    .score_floor  (score_floor),
    .best_score   (best_score),
    .best_scale   (best_scale),
    .best_valid   (best_valid),
    .best_first   (best_first),
    .best_inside  (best_inside),
    .detect       (detect),
    .detect_line  (detect_line),
    .detect_column(detect_column),
    .detect_scale (detect_scale),
    .detect_score (detect_score)
  );

  // Events
  logic        event_write;
  logic [31:0] event_word;
  logic        head_valid;
  logic [31:0] head_word;
  logic        head_taken;
  logic        fifo_empty;

  event_encoder u_event_encoder (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .pipe_clear   (pipe_clear),
    .detect       (detect),
    .detect_line  (detect_line),
    .detect_column(detect_column),
    .detect_scale (detect_scale),
    .detect_score (detect_score),
    .event_write  (event_write),
    .event_word   (event_word)
  );

  event_fifo u_event_fifo (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .pipe_clear    (pipe_clear),
    .clear_sticky  (clear_sticky),
    .event_write   (event_write),
    .event_word    (event_word),
    .head_valid    (head_valid),
    .head_word     (head_word),
    .head_taken    (head_taken),
    .fifo_empty    (fifo_empty),
    .events_count  (events_count),
    .events_lost   (events_lost),
    .event_overflow(event_overflow),
    .bist_enable   (bist_enable),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_pattern  (bist_pattern),
    .bist_check    (bist_check),
    .bist_clear    (bist_clear),
    .bist_fail     (bist_fail[9])
  );

  event_output u_event_output (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .pipe_clear (pipe_clear),
    .head_valid (head_valid),
    .head_word  (head_word),
    .head_taken (head_taken),
    .event_write(event_write),
    .fifo_empty (fifo_empty),
    .evt_clk    (evt_clk),
    .evt_data   (evt_data),
    .evt_valid  (evt_valid)
  );

  // Register ring
  logic        command_load;
  logic [31:0] ring_command;
  logic [31:0] ring_response;
  logic        core_alive;
  logic        ring_alive;
  logic        command_valid;
  logic        command_write;
  logic [14:0] command_address;
  logic [15:0] command_data;
  logic        command_done;
  logic [15:0] response_data;

  ring_port u_ring_port (
    .ring_clk    (ring_domain_clk),
    .rst_n       (ring_rst_n),
    .ring_din    (ring_din),
    .ring_load   (ring_load),
    .ring_dout   (ring_dout),
    .core_alive  (core_alive),
    .response    (ring_response),
    .command_load(command_load),
    .command     (ring_command)
  );

  ring_bridge u_ring_bridge (
    .ring_clk       (ring_domain_clk),
    .ring_rst_n     (ring_rst_n),
    .command_load   (command_load),
    .command        (ring_command),
    .response       (ring_response),
    .core_alive     (core_alive),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .command_valid  (command_valid),
    .command_write  (command_write),
    .command_address(command_address),
    .command_data   (command_data),
    .command_done   (command_done),
    .response_data  (response_data),
    .ring_alive     (ring_alive)
  );

  control_registers u_control_registers (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .command_valid  (command_valid),
    .command_write  (command_write),
    .command_address(command_address),
    .command_data   (command_data),
    .command_done   (command_done),
    .response_data  (response_data),
    .ring_alive     (ring_alive),
    .pix_alive      (pix_alive),
    .pipe_ack       (pipe_ack),
    .input_overflow (input_overflow),
    .dropped_gray   (dropped_gray),
    .pipe_req       (pipe_req),
    .pipe_clear     (pipe_clear),
    .pad_value      (pad_value),
    .cfar_scale     (cfar_scale),
    .score_floor    (score_floor),
    .table_wr_req   (table_wr_req),
    .table_wr_addr  (table_wr_addr),
    .table_wr_data  (table_wr_data),
    .table_wr_done  (table_wr_done),
    .clear_sticky   (clear_sticky),
    .lines_count    (lines_count),
    .short_lines    (short_lines),
    .long_lines     (long_lines),
    .cut_lines      (cut_lines),
    .events_count   (events_count),
    .events_lost    (events_lost),
    .event_overflow (event_overflow),
    .bist_start     (bist_start),
    .pipe_held      (pipe_held),
    .bist_busy      (bist_busy),
    .bist_done      (bist_done),
    .bist_result    (bist_result),
    .ready          (ready),
    .overflow       (overflow)
  );

  memory_bist u_memory_bist (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .bist_start  (bist_start),
    .pipe_held   (pipe_held),
    .bist_fail   (bist_fail),
    .bist_busy   (bist_busy),
    .bist_done   (bist_done),
    .bist_result (bist_result),
    .bist_enable (bist_enable),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_pattern(bist_pattern),
    .bist_check  (bist_check),
    .bist_clear  (bist_clear)
  );

endmodule
