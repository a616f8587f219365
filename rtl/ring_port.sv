// Register ring shift register

module ring_port (
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        ring_din,
  input  logic        ring_load,
  output logic        ring_dout,
  input  logic        core_alive,
  input  logic [31:0] response,
  output logic        command_load,
  output logic [31:0] command
);

  logic [31:0] shift_reg;

  // A load edge with the core in reset issues nothing and loads zeros, so the
  // chips further down the ring still see a well-formed frame.
  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_reg <= '0;
    end else if (ring_load) begin
      shift_reg <= core_alive ? response : '0;
    end else begin
      shift_reg <= {shift_reg[30:0], ring_din};
    end
  end

  assign ring_dout    = shift_reg[31];
  assign command      = shift_reg;
  assign command_load = ring_load & core_alive;

endmodule
