// Booth product in carry-save form

module lane_product #(
  parameter int WIDTH = 26,
  parameter int FACTOR_WIDTH = 17,
  parameter int EXTRA_ROWS = 1,
  parameter logic [WIDTH-1:0] OFFSET = '0
) (
  input  logic [4:0]                       negative,
  input  logic [4:0]                       single,
  input  logic [4:0]                       double,
  input  logic [FACTOR_WIDTH-1:0]          factor,
  input  logic [EXTRA_ROWS-1:0][WIDTH-1:0] extra,
  output logic [WIDTH-1:0]                 sum,
  output logic [WIDTH-1:0]                 carry
);

  localparam int DIGITS = 5;
  localparam int ROWS = DIGITS + EXTRA_ROWS;

  // Plan each level: two 3:2 groups on six rows, else 4:2 groups and one 3:2 on a
  // remainder of three. This keeps eight rows to two compressor delays.
  function automatic int triples_of(int count);
    if (count % 3 == 0 && count <= 6) begin
      return count / 3;
    end
    return (count % 4 == 3) ? 1 : 0;
  endfunction

  function automatic int quads_of(int count);
    if (count % 3 == 0 && count <= 6) begin
      return 0;
    end
    return count / 4;
  endfunction

  function automatic int rows_at(int level);
    int count;
    count = ROWS;
    for (int k = 0; k < level; k++) begin
      count = count - 2 * quads_of(count) - triples_of(count);
    end
    return count;
  endfunction

  function automatic int tree_depth();
    int level;
    level = 0;
    while (rows_at(level) > 2) begin
      level++;
    end
    return level;
  endfunction

  // Every row's sign bit is inverted, which adds a known constant per row. The sum of those
  // constants and the offset has no bits below FACTOR_WIDTH, so row 0 carries it above
  // its own bits.
  function automatic logic [WIDTH-1:0] sign_constant();
    logic [WIDTH-1:0] total;
    total = OFFSET;
    for (int i = 0; i < DIGITS; i++) begin
      total = total - (WIDTH'(1) << (FACTOR_WIDTH + 2 * i));
    end
    return total;
  endfunction

  localparam int DEPTH = tree_depth();
  localparam logic [WIDTH-1:0] FOLDED = sign_constant();
  localparam logic [WIDTH-1:0] FOLDED_NEXT = FOLDED + (WIDTH'(1) << FACTOR_WIDTH);

  if (FOLDED[FACTOR_WIDTH-1:0] != '0) begin : g_check
    $error("lane_product: OFFSET has bits below FACTOR_WIDTH");
  end

  logic [FACTOR_WIDTH:0] factor_wide;
  logic [FACTOR_WIDTH:0] factor_twice;
  logic [WIDTH-1:0]      partial [ROWS];

  assign factor_wide = {factor[FACTOR_WIDTH-1], factor};
  assign factor_twice = {factor, 1'b0};

  // Form partial products
  for (genvar i = 0; i < DIGITS; i++) begin : g_row
    logic [FACTOR_WIDTH:0] magnitude;
    logic [FACTOR_WIDTH:0] term;

    assign magnitude = ({(FACTOR_WIDTH+1){single[i]}} & factor_wide) | ({(FACTOR_WIDTH+1){double[i]}} & factor_twice);
    assign term = magnitude ^ {(FACTOR_WIDTH+1){negative[i]}};

    if (i == 0) begin : g_first
      assign partial[i] = (term[FACTOR_WIDTH] ? FOLDED : FOLDED_NEXT) | WIDTH'(term[FACTOR_WIDTH-1:0]);
    end else begin : g_next
      assign partial[i] = (WIDTH'({~term[FACTOR_WIDTH], term[FACTOR_WIDTH-1:0]}) << (2 * i)) | (WIDTH'(negative[i-1]) << (2 * i - 2));
    end
  end

  // Append addend rows
  // The +1 of a negated row sits in the next row. The last one goes to bit 8 of the first
  // addend row, so that row must leave bits 9:0 clear.
  for (genvar j = 0; j < EXTRA_ROWS; j++) begin : g_extra
    if (j == 0) begin : g_first
      assign partial[DIGITS+j] = extra[j] | (WIDTH'(negative[DIGITS-1]) << (2 * DIGITS - 2));
    end else begin : g_next
      assign partial[DIGITS+j] = extra[j];
    end
  end

  // Reduce to two rows
  for (genvar level = 0; level < DEPTH; level++) begin : g_level
    localparam int COUNT = rows_at(level);
    localparam int QUADS = quads_of(COUNT);
    localparam int TRIPLES = triples_of(COUNT);
    localparam int USED = 4 * QUADS + 3 * TRIPLES;
    localparam int FORMED = 2 * QUADS + 2 * TRIPLES;

    logic [WIDTH-1:0] source [COUNT];
    logic [WIDTH-1:0] result [COUNT-2*QUADS-TRIPLES];

    if (level == 0) begin : g_first
      assign source = partial;
    end else begin : g_next
      assign source = g_level[level-1].result;
    end

    for (genvar g = 0; g < QUADS; g++) begin : g_quad
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      logic [WIDTH-1:0] d;
      logic [WIDTH-1:0] majority;
      logic [WIDTH-1:0] parity;
      assign a = source[4*g];
      assign b = source[4*g+1];
      assign c = source[4*g+2];
      assign d = source[4*g+3];
      assign majority = (a & b) | (a & c) | (b & c);
      assign parity = (a ^ b) ^ (c ^ d);
      assign result[2*g] = parity ^ (majority << 1);
      assign result[2*g+1] = ((parity & (majority << 1)) | (~parity & d)) << 1;
    end

    for (genvar g = 0; g < TRIPLES; g++) begin : g_triple
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      assign a = source[4*QUADS+3*g];
      assign b = source[4*QUADS+3*g+1];
      assign c = source[4*QUADS+3*g+2];
      assign result[2*QUADS+2*g] = a ^ b ^ c;
      assign result[2*QUADS+2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    for (genvar r = USED; r < COUNT; r++) begin : g_pass
      assign result[FORMED+r-USED] = source[r];
    end
  end

  assign sum = g_level[DEPTH-1].result[0];
  assign carry = g_level[DEPTH-1].result[1];

endmodule
