// Lane interpolator

module lane_interp (
  input  logic        clk,
  input  logic [15:0] n00,
  input  logic [15:0] n01,
  input  logic [15:0] n10,
  input  logic [15:0] n11,
  input  logic [9:0]  fr,
  input  logic [9:0]  fc,
  input  logic [13:0] code_s7,
  input  logic [13:0] code_s8,
  input  logic        rd_s8,
  output logic [13:0] out_code
);

  logic [16:0] d0_s5;
  logic [17:0] dd_s5;
  logic [15:0] a_base_s5;
  logic [16:0] c_base_s5;
  logic [4:0]  fc_negative_s5;
  logic [4:0]  fc_single_s5;
  logic [4:0]  fc_double_s5;
  logic [9:0]  fr_s5;
  logic [25:0] a_sum_s6;
  logic [25:0] a_carry_s6;
  logic [26:0] c_sum_s6;
  logic [26:0] c_carry_s6;
  logic [9:0]  fr_s6;
  logic [25:0] a_s7;
  logic [26:0] c_s7;
  logic [4:0]  fr_negative_s7;
  logic [4:0]  fr_single_s7;
  logic [4:0]  fr_double_s7;
  logic        fr_top_s7;
  logic [39:0] s_sum_s8;
  logic [39:0] s_carry_s8;

  // Recode fc ahead of its multiply
  logic [4:0] fc_negative;
  logic [4:0] fc_single;
  logic [4:0] fc_double;

  lane_booth u_booth_fc (
    .fraction (fc),
    .negative (fc_negative),
    .single   (fc_single),
    .double   (fc_double)
  );

  // Differences and top-digit rows
  // The top Booth digit of fc is fc[9] with weight 1024, so its row and the 1024 x n00 or
  // 1024 x e addend add up to one corner or one difference, picked here.
  logic [15:0] column_low;
  logic [15:0] column_high;

  assign column_low = fc[9] ? n01 : n00;
  assign column_high = fc[9] ? n11 : n10;

  always_ff @(posedge clk) begin
    d0_s5 <= {n01[15], n01} - {n00[15], n00};
    dd_s5 <= {{2{n11[15]}}, n11} - {{2{n10[15]}}, n10} - {{2{n01[15]}}, n01} + {{2{n00[15]}}, n00};
    a_base_s5 <= column_low;
    c_base_s5 <= {column_high[15], column_high} - {column_low[15], column_low};
    fc_negative_s5 <= fc_negative;
    fc_single_s5 <= fc_single;
    fc_double_s5 <= fc_double;
    fr_s5 <= fr;
  end

  // Multiply stage 1 of A and C
  logic [25:0] a_sum;
  logic [25:0] a_carry;
  logic [26:0] c_sum;
  logic [26:0] c_carry;

  // A and C are bounded by 1024 times a node and a node difference, so 26 and 27 bits
  // hold them and the trees work modulo that width. Each addend row has its sign bit
  // inverted, and OFFSET takes back the weight that this adds.
  lane_product #(
    .WIDTH        (26),
    .FACTOR_WIDTH (17),
    .EXTRA_ROWS   (1),
    .OFFSET       (26'(1) << 25)
  ) u_product_a (
    .negative (fc_negative_s5),
    .single   (fc_single_s5),
    .double   (fc_double_s5),
    .factor   (d0_s5),
    .extra    ({~a_base_s5[15], a_base_s5[14:0], 10'b0}),
    .sum      (a_sum),
    .carry    (a_carry)
  );

  lane_product #(
    .WIDTH        (27),
    .FACTOR_WIDTH (18),
    .EXTRA_ROWS   (1),
    .OFFSET       (27'(1) << 26)
  ) u_product_c (
    .negative (fc_negative_s5),
    .single   (fc_single_s5),
    .double   (fc_double_s5),
    .factor   (dd_s5),
    .extra    ({~c_base_s5[16], c_base_s5[15:0], 10'b0}),
    .sum      (c_sum),
    .carry    (c_carry)
  );

  always_ff @(posedge clk) begin
    a_sum_s6 <= a_sum;
    a_carry_s6 <= a_carry;
    c_sum_s6 <= c_sum;
    c_carry_s6 <= c_carry;
    fr_s6 <= fr_s5;
  end

  // Multiply stage 2 of A and C
  logic [4:0] fr_negative;
  logic [4:0] fr_single;
  logic [4:0] fr_double;

  lane_booth u_booth_fr (
    .fraction (fr_s6),
    .negative (fr_negative),
    .single   (fr_single),
    .double   (fr_double)
  );

  always_ff @(posedge clk) begin
    a_s7 <= a_sum_s6 + a_carry_s6;
    c_s7 <= c_sum_s6 + c_carry_s6;
    fr_negative_s7 <= fr_negative;
    fr_single_s7 <= fr_single;
    fr_double_s7 <= fr_double;
    fr_top_s7 <= fr_s6[9];
  end

  // Compress fr x C with A, the code and the rounding constant
  logic [26:0] c_top;
  logic [39:0] s_sum;
  logic [39:0] s_carry;

  // Add the top digit of fr (fr[9] x C x 1024) as a plain row, and put the rounding
  // constant 2^23 just below the code in its row.
  assign c_top = fr_top_s7 ? c_s7 : 27'd0;

  lane_product #(
    .WIDTH        (40),
    .FACTOR_WIDTH (27),
    .EXTRA_ROWS   (3),
    .OFFSET       (-(40'(1) << 36) - (40'(1) << 35))
  ) u_product_s (
    .negative (fr_negative_s7),
    .single   (fr_single_s7),
    .double   (fr_double_s7),
    .factor   (c_s7),
    .extra    ({{2'b0, code_s7, 1'b1, 23'b0}, {4'b0, ~a_s7[25], a_s7[24:0], 10'b0}, {3'b0, ~c_top[26], c_top[25:0], 10'b0}}),
    .sum      (s_sum),
    .carry    (s_carry)
  );

  always_ff @(posedge clk) begin
    s_sum_s8 <= s_sum;
    s_carry_s8 <= s_carry;
  end

  // Final add and saturation
  logic [39:0] total;
  logic [15:0] level;
  logic [13:0] corrected;

  assign total = s_sum_s8 + s_carry_s8;
  assign level = total[39:24];

  always_comb begin
    if (level[15]) begin
      corrected = 14'd0;
    end else if (level[14]) begin
      corrected = 14'h3fff;
    end else begin
      corrected = level[13:0];
    end
  end

  always_ff @(posedge clk) begin
    out_code <= rd_s8 ? corrected : code_s8;
  end

endmodule
