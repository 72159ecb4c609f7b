// Radix-4 recoding of a fraction

module lane_booth (
  input  logic [9:0] fraction,
  output logic [4:0] negative,
  output logic [4:0] single,
  output logic [4:0] double
);

  logic [10:0] padded;

  assign padded = {fraction, 1'b0};

  // Recode digits 0 to 4; the top digit is fraction bit 9 alone
  for (genvar i = 0; i < 5; i++) begin : g_digit
    logic [2:0] triple;
    assign triple = padded[2*i+2 -: 3];
    assign negative[i] = triple[2];
    assign single[i] = triple[1] ^ triple[0];
    assign double[i] = (triple[2] & ~triple[1] & ~triple[0]) | (~triple[2] & triple[1] & triple[0]);
  end

endmodule
