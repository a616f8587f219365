// Clock inverter, kit cell

module clock_inverter (
  input  logic clk,
  output logic clk_n
);

  sg13g2_inv_2 u_cell (
    .Y(clk_n),
    .A(clk)
  );

endmodule
