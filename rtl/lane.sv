// Correction lane

module lane (
  input  logic        clk,
  input  logic        rst,
  input  logic [13:0] in_code,
  input  logic [1:0]  in_marker,
  input  logic [13:0] in_prev,
  input  logic        in_valid,
  input  logic        in_rd,
  input  logic        bus_valid,
  input  logic        bus_write,
  input  logic        bus_bank,
  input  logic [7:0]  bus_addr,
  input  logic [31:0] bus_wdata,
  output logic [13:0] out_code,
  output logic [1:0]  out_marker,
  output logic        out_valid,
  output logic [31:0] rd_even,
  output logic [31:0] rd_odd
);

  // Stage indices below follow the register edges, S1 being the input register.
  logic [13:0] code [1:8];
  logic [1:0]  marker [1:8];
  logic        valid [1:8];
  logic        rd [1:8];
  logic [13:0] prev_s1;
  logic        bus_valid_s1;
  logic        bus_write_s1;
  logic        bus_bank_s1;
  logic [7:0]  bus_addr_s1;
  logic [31:0] bus_wdata_s1;

  // Input register
  always_ff @(posedge clk) begin
    code[1] <= in_code;
    marker[1] <= in_marker;
    rd[1] <= in_rd;
    prev_s1 <= in_prev;
    bus_valid_s1 <= bus_valid;
    bus_write_s1 <= bus_write;
    bus_bank_s1 <= bus_bank;
    bus_addr_s1 <= bus_addr;
    bus_wdata_s1 <= bus_wdata;
  end

  // Carry the sample alongside the datapath
  always_ff @(posedge clk) begin
    for (int k = 2; k <= 8; k++) begin
      code[k] <= code[k-1];
      marker[k] <= marker[k-1];
      rd[k] <= rd[k-1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 1; k <= 8; k++) begin
        valid[k] <= 1'b0;
      end
    end else begin
      valid[1] <= in_valid;
      for (int k = 2; k <= 8; k++) begin
        valid[k] <= valid[k-1];
      end
    end
  end

  // Index and bank ports
  logic        even_ce;
  logic        odd_ce;
  logic        we;
  logic [7:0]  even_addr;
  logic [7:0]  odd_addr;
  logic [31:0] wdata;
  logic [9:0]  fr_s2;
  logic [9:0]  fc_s2;
  logic        pick_direct_s2;
  logic        pick_swapped_s2;

  lane_index u_index (
    .clk          (clk),
    .prev         (prev_s1),
    .code         (code[1]),
    .rd           (rd[1]),
    .bus_valid    (bus_valid_s1),
    .bus_write    (bus_write_s1),
    .bus_bank     (bus_bank_s1),
    .bus_addr     (bus_addr_s1),
    .bus_wdata    (bus_wdata_s1),
    .even_ce      (even_ce),
    .odd_ce       (odd_ce),
    .we           (we),
    .even_addr    (even_addr),
    .odd_addr     (odd_addr),
    .wdata        (wdata),
    .fr           (fr_s2),
    .fc           (fc_s2),
    .pick_direct  (pick_direct_s2),
    .pick_swapped (pick_swapped_s2)
  );

  // Table banks
  logic [31:0] even_word;
  logic [31:0] odd_word;

  tbl_bank u_even (
    .clk   (clk),
    .ce    (even_ce),
    .we    (we),
    .addr  (even_addr),
    .wdata (wdata),
    .rdata (even_word)
  );

  tbl_bank u_odd (
    .clk   (clk),
    .ce    (odd_ce),
    .we    (we),
    .addr  (odd_addr),
    .wdata (wdata),
    .rdata (odd_word)
  );

  // Follow the macro input latch
  logic [9:0] fr_s3;
  logic [9:0] fc_s3;
  logic       pick_direct_s3;
  logic       pick_swapped_s3;

  always_ff @(posedge clk) begin
    fr_s3 <= fr_s2;
    fc_s3 <= fc_s2;
    pick_direct_s3 <= pick_direct_s2;
    pick_swapped_s3 <= pick_swapped_s2;
  end

  // Corners after the odd-row swap
  logic [31:0] low_pair;
  logic [31:0] high_pair;
  logic [31:0] low_pair_s4;
  logic [31:0] high_pair_s4;
  logic [9:0]  fr_s4;
  logic [9:0]  fc_s4;

  // Both picks low leaves the corners at zero, so nothing depends on what the macro
  // outputs after a cycle without a read.
  assign low_pair = ({32{pick_direct_s3}} & even_word) | ({32{pick_swapped_s3}} & odd_word);
  assign high_pair = ({32{pick_direct_s3}} & odd_word) | ({32{pick_swapped_s3}} & even_word);

  always_ff @(posedge clk) begin
    low_pair_s4 <= low_pair;
    high_pair_s4 <= high_pair;
    fr_s4 <= fr_s3;
    fc_s4 <= fc_s3;
  end

  assign rd_even = low_pair_s4;
  assign rd_odd = high_pair_s4;

  // Interpolator
  lane_interp u_interp (
    .clk      (clk),
    .n00      (low_pair_s4[15:0]),
    .n01      (low_pair_s4[31:16]),
    .n10      (high_pair_s4[15:0]),
    .n11      (high_pair_s4[31:16]),
    .fr       (fr_s4),
    .fc       (fc_s4),
    .code_s7  (code[7]),
    .code_s8  (code[8]),
    .rd_s8    (rd[8]),
    .out_code (out_code)
  );

  // Output stage
  always_ff @(posedge clk) begin
    out_marker <= marker[8];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid[8];
    end
  end

endmodule
