// Step divider

module step_divider (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [38:0] numerator,
  input  logic [24:0] denominator,
  input  logic [4:0]  shift,
  output logic        busy,
  output logic [14:0] quotient,
  output logic        overflow,
  output logic        inexact
);

  logic [5:0]  position;
  logic [24:0] remainder;
  logic [38:0] numerator_left;
  logic [24:0] divisor;
  logic [25:0] partial;
  logic [26:0] difference;
  logic        quotient_bit;

  // Try one subtraction per step
  assign partial = {remainder, numerator_left[38]};
  assign difference = {1'b0, partial} - {2'b0, divisor};
  assign quotient_bit = ~difference[26];

  // Count 43 steps, because the quotient is floor(16 * numerator / denominator) and four
  // zero bits follow the numerator
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      position <= 6'd0;
    end else if (start) begin
      busy <= 1'b1;
      position <= 6'd42;
    end else if (busy) begin
      busy <= position != 6'd0;
      position <= position - 6'd1;
    end
  end

  // Shift the remainder and collect the quotient, where bits below the shift only set inexact
  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= 25'd0;
      numerator_left <= numerator;
      divisor <= denominator;
      quotient <= 15'd0;
      overflow <= 1'b0;
      inexact <= 1'b0;
    end else if (busy) begin
      remainder <= quotient_bit ? difference[24:0] : partial[24:0];
      numerator_left <= {numerator_left[37:0], 1'b0};
      if (position >= {1'b0, shift}) begin
        quotient <= {quotient[13:0], quotient_bit};
        overflow <= overflow | quotient[14];
      end else begin
        inexact <= inexact | quotient_bit;
      end
    end
  end

endmodule
