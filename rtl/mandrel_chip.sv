// Pad ring around mandrel_core

module mandrel_chip #(
  parameter int GAUSSIANS = 5
) (
  input  wire        pix_clk,
  input  wire [15:0] pix_data,
  input  wire        pix_valid,
  input  wire        pix_line_start,
  output wire        evt_clk,
  output wire [7:0]  evt_data,
  output wire        evt_valid,
  input  wire        core_clk,
  input  wire        rst_n,
  output wire        ready,
  output wire        overflow,
  input  wire        ring_clk,
  input  wire        ring_din,
  input  wire        ring_load,
  output wire        ring_dout,
  input  wire        test_mode,
  input  wire        scan_en,
  input  wire [3:0]  scan_in,
  output wire [3:0]  scan_out
);

  // Inputs reach their pad pin through a plain net. The pin is inout in the
  // kit model, and a simulator will not connect an inout to an input port.
  // Lint also takes the bit selects on those pins for unused bits.
  /* verilator lint_off UNUSEDSIGNAL */
  wire        pix_clk_pad;
  wire [15:0] pix_data_pad;
  wire        pix_valid_pad;
  wire        pix_line_start_pad;
  wire        core_clk_pad;
  wire        rst_n_pad;
  wire        ring_clk_pad;
  wire        ring_din_pad;
  wire        ring_load_pad;
  wire        test_mode_pad;
  wire        scan_en_pad;
  wire [3:0]  scan_in_pad;
  /* verilator lint_on UNUSEDSIGNAL */

  assign pix_clk_pad        = pix_clk;
  assign pix_data_pad       = pix_data;
  assign pix_valid_pad      = pix_valid;
  assign pix_line_start_pad = pix_line_start;
  assign core_clk_pad       = core_clk;
  assign rst_n_pad          = rst_n;
  assign ring_clk_pad       = ring_clk;
  assign ring_din_pad       = ring_din;
  assign ring_load_pad      = ring_load;
  assign test_mode_pad      = test_mode;
  assign scan_en_pad        = scan_en;
  assign scan_in_pad        = scan_in;

  // core side of the pads
  logic        pix_clk_core;
  logic [15:0] pix_data_core;
  logic        pix_valid_core;
  logic        pix_line_start_core;
  logic        evt_clk_core;
  logic [7:0]  evt_data_core;
  logic        evt_valid_core;
  logic        core_clk_core;
  logic        rst_n_core;
  logic        ready_core;
  logic        overflow_core;
  logic        ring_clk_core;
  logic        ring_din_core;
  logic        ring_load_core;
  logic        ring_dout_core;
  logic        test_mode_core;
  logic        scan_en_core;
  logic [3:0]  scan_in_core;
  logic [3:0]  scan_out_core;

  mandrel_core #(
    .GAUSSIANS(GAUSSIANS)
  ) u_core (
    .pix_clk       (pix_clk_core),
    .pix_data      (pix_data_core),
    .pix_valid     (pix_valid_core),
    .pix_line_start(pix_line_start_core),
    .evt_clk       (evt_clk_core),
    .evt_data      (evt_data_core),
    .evt_valid     (evt_valid_core),
    .core_clk      (core_clk_core),
    .rst_n         (rst_n_core),
    .ready         (ready_core),
    .overflow      (overflow_core),
    .ring_clk      (ring_clk_core),
    .ring_din      (ring_din_core),
    .ring_load     (ring_load_core),
    .ring_dout     (ring_dout_core),
    .test_mode     (test_mode_core),
    .scan_en       (scan_en_core),
    .scan_in       (scan_in_core),
    .scan_out      (scan_out_core)
  );

  // The pad supply pins are joined by the flow's global connections, so every
  // pad instance leaves them open.
  /* verilator lint_off PINMISSING */

  // west signal pads
  sg13g2_IOPadIn      pad_pix_clk        (.pad(pix_clk_pad), .p2c(pix_clk_core));
  sg13g2_IOPadIn      pad_pix_data_0     (.pad(pix_data_pad[0]), .p2c(pix_data_core[0]));
  sg13g2_IOPadIn      pad_pix_data_1     (.pad(pix_data_pad[1]), .p2c(pix_data_core[1]));
  sg13g2_IOPadIn      pad_pix_data_2     (.pad(pix_data_pad[2]), .p2c(pix_data_core[2]));
  sg13g2_IOPadIn      pad_pix_data_3     (.pad(pix_data_pad[3]), .p2c(pix_data_core[3]));
  sg13g2_IOPadIn      pad_pix_data_4     (.pad(pix_data_pad[4]), .p2c(pix_data_core[4]));
  sg13g2_IOPadIn      pad_pix_data_5     (.pad(pix_data_pad[5]), .p2c(pix_data_core[5]));
  sg13g2_IOPadIn      pad_pix_data_6     (.pad(pix_data_pad[6]), .p2c(pix_data_core[6]));
  sg13g2_IOPadIn      pad_pix_data_7     (.pad(pix_data_pad[7]), .p2c(pix_data_core[7]));
  sg13g2_IOPadIn      pad_pix_data_8     (.pad(pix_data_pad[8]), .p2c(pix_data_core[8]));
  sg13g2_IOPadIn      pad_pix_data_9     (.pad(pix_data_pad[9]), .p2c(pix_data_core[9]));
  sg13g2_IOPadIn      pad_pix_data_10    (.pad(pix_data_pad[10]), .p2c(pix_data_core[10]));
  sg13g2_IOPadIn      pad_pix_data_11    (.pad(pix_data_pad[11]), .p2c(pix_data_core[11]));
  sg13g2_IOPadIn      pad_pix_data_12    (.pad(pix_data_pad[12]), .p2c(pix_data_core[12]));
  sg13g2_IOPadIn      pad_pix_data_13    (.pad(pix_data_pad[13]), .p2c(pix_data_core[13]));
  sg13g2_IOPadIn      pad_pix_data_14    (.pad(pix_data_pad[14]), .p2c(pix_data_core[14]));
  sg13g2_IOPadIn      pad_pix_data_15    (.pad(pix_data_pad[15]), .p2c(pix_data_core[15]));
  sg13g2_IOPadIn      pad_pix_valid      (.pad(pix_valid_pad), .p2c(pix_valid_core));
  sg13g2_IOPadIn      pad_pix_line_start (.pad(pix_line_start_pad), .p2c(pix_line_start_core));

  // south signal pads
  sg13g2_IOPadOut16mA pad_evt_clk        (.pad(evt_clk), .c2p(evt_clk_core));
  sg13g2_IOPadOut16mA pad_evt_data_0     (.pad(evt_data[0]), .c2p(evt_data_core[0]));
  sg13g2_IOPadOut16mA pad_evt_data_1     (.pad(evt_data[1]), .c2p(evt_data_core[1]));
  sg13g2_IOPadOut16mA pad_evt_data_2     (.pad(evt_data[2]), .c2p(evt_data_core[2]));
  sg13g2_IOPadOut16mA pad_evt_data_3     (.pad(evt_data[3]), .c2p(evt_data_core[3]));
  sg13g2_IOPadOut16mA pad_evt_data_4     (.pad(evt_data[4]), .c2p(evt_data_core[4]));
  sg13g2_IOPadOut16mA pad_evt_data_5     (.pad(evt_data[5]), .c2p(evt_data_core[5]));
  sg13g2_IOPadOut16mA pad_evt_data_6     (.pad(evt_data[6]), .c2p(evt_data_core[6]));
  sg13g2_IOPadOut16mA pad_evt_data_7     (.pad(evt_data[7]), .c2p(evt_data_core[7]));
  sg13g2_IOPadOut16mA pad_evt_valid      (.pad(evt_valid), .c2p(evt_valid_core));

  // north signal pads
  sg13g2_IOPadIn      pad_core_clk       (.pad(core_clk_pad), .p2c(core_clk_core));
  sg13g2_IOPadIn      pad_rst_n          (.pad(rst_n_pad), .p2c(rst_n_core));
  sg13g2_IOPadOut4mA  pad_ready          (.pad(ready), .c2p(ready_core));
  sg13g2_IOPadOut4mA  pad_overflow       (.pad(overflow), .c2p(overflow_core));
  sg13g2_IOPadIn      pad_ring_clk       (.pad(ring_clk_pad), .p2c(ring_clk_core));
  sg13g2_IOPadIn      pad_ring_din       (.pad(ring_din_pad), .p2c(ring_din_core));
  sg13g2_IOPadOut4mA  pad_ring_dout      (.pad(ring_dout), .c2p(ring_dout_core));
  sg13g2_IOPadIn      pad_ring_load      (.pad(ring_load_pad), .p2c(ring_load_core));

  // east signal pads
  sg13g2_IOPadIn      pad_test_mode      (.pad(test_mode_pad), .p2c(test_mode_core));
  sg13g2_IOPadIn      pad_scan_en        (.pad(scan_en_pad), .p2c(scan_en_core));
  (* keep *) sg13g2_IOPadIn pad_scan_in_0 (.pad(scan_in_pad[0]), .p2c(scan_in_core[0]));
  (* keep *) sg13g2_IOPadIn pad_scan_in_1 (.pad(scan_in_pad[1]), .p2c(scan_in_core[1]));
  (* keep *) sg13g2_IOPadIn pad_scan_in_2 (.pad(scan_in_pad[2]), .p2c(scan_in_core[2]));
  (* keep *) sg13g2_IOPadIn pad_scan_in_3 (.pad(scan_in_pad[3]), .p2c(scan_in_core[3]));
  sg13g2_IOPadOut4mA  pad_scan_out_0     (.pad(scan_out[0]), .c2p(scan_out_core[0]));
  sg13g2_IOPadOut4mA  pad_scan_out_1     (.pad(scan_out[1]), .c2p(scan_out_core[1]));
  sg13g2_IOPadOut4mA  pad_scan_out_2     (.pad(scan_out[2]), .c2p(scan_out_core[2]));
  sg13g2_IOPadOut4mA  pad_scan_out_3     (.pad(scan_out[3]), .c2p(scan_out_core[3]));

  // west supply pads
  (* keep *) sg13g2_IOPadVdd pad_vdd_w0 ();

  // south supply pads
  (* keep *) sg13g2_IOPadVdd pad_vdd_s0 ();
  (* keep *) sg13g2_IOPadVdd pad_vdd_s1 ();
  (* keep *) sg13g2_IOPadVdd pad_vdd_s2 ();
  (* keep *) sg13g2_IOPadVss pad_vss_s0 ();
  (* keep *) sg13g2_IOPadVss pad_vss_s1 ();
  (* keep *) sg13g2_IOPadVss pad_vss_s2 ();
  (* keep *) sg13g2_IOPadIOVdd pad_iovdd_s0 ();
  (* keep *) sg13g2_IOPadIOVdd pad_iovdd_s1 ();
  (* keep *) sg13g2_IOPadIOVss pad_iovss_s0 ();
  (* keep *) sg13g2_IOPadIOVss pad_iovss_s1 ();

  // north supply pads
  (* keep *) sg13g2_IOPadVdd pad_vdd_n0 ();
  (* keep *) sg13g2_IOPadVdd pad_vdd_n1 ();
  (* keep *) sg13g2_IOPadVdd pad_vdd_n2 ();
  (* keep *) sg13g2_IOPadVss pad_vss_n0 ();
  (* keep *) sg13g2_IOPadVss pad_vss_n1 ();
  (* keep *) sg13g2_IOPadVss pad_vss_n2 ();
  (* keep *) sg13g2_IOPadIOVdd pad_iovdd_n0 ();
  (* keep *) sg13g2_IOPadIOVdd pad_iovdd_n1 ();
  (* keep *) sg13g2_IOPadIOVss pad_iovss_n0 ();
  (* keep *) sg13g2_IOPadIOVss pad_iovss_n1 ();

  // east supply pads
  (* keep *) sg13g2_IOPadVdd pad_vdd_e0 ();
  (* keep *) sg13g2_IOPadVss pad_vss_e0 ();
  (* keep *) sg13g2_IOPadVss pad_vss_e1 ();
  (* keep *) sg13g2_IOPadIOVdd pad_iovdd_e0 ();
  (* keep *) sg13g2_IOPadIOVdd pad_iovdd_e1 ();
  (* keep *) sg13g2_IOPadIOVss pad_iovss_e0 ();
  (* keep *) sg13g2_IOPadIOVss pad_iovss_e1 ();
  /* verilator lint_on PINMISSING */

endmodule
