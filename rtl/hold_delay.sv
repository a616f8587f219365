// Planned hold delay, one kit delay cell per bit

module hold_delay #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    sg13g2_dlygate4sd3_1 u_cell (
      .X(q[i]),
      .A(d[i])
    );
  end

endmodule
