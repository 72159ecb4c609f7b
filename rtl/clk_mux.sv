// Scan clock mux

module clk_mux (
  input  logic clk_a,
  input  logic clk_b,
  input  logic sel,
  output logic clk
);

  logic sel_n;

  INVx1_ASAP7_75t_R u_inv (
    .A (sel),
    .Y (sel_n)
  );

  AO22x2_ASAP7_75t_R u_ao (
    .A1 (clk_a),
    .A2 (sel_n),
    .B1 (clk_b),
    .B2 (sel),
    .Y  (clk)
  );

endmodule
