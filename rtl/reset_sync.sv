// Reset synchroniser, asynchronous assert and two-stage release

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1_reg;
  logic stage2_reg;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_reg <= 1'b0;
      stage2_reg <= 1'b0;
    end else begin
      stage1_reg <= 1'b1;
      stage2_reg <= stage1_reg;
    end
  end

  // The tester drives every reset directly in test mode, so the flops are
  // bypassed by a kit mux that timing can see as a fixed cell.
  sg13g2_mux2_2 u_bypass (
    .X (rst_n_out),
    .A0(stage2_reg),
    .A1(rst_n),
    .S (test_mode)
  );

endmodule
