// Pair buffer, dclk to fclk

module pair_buffer #(
  parameter int WIDTH = 43
) (
  input  logic             wclk,
  input  logic             wrst,
  input  logic             write,
  input  logic [WIDTH-1:0] wdata,

  input  logic             rclk,
  input  logic             rrst,
  output logic             rvalid,
  output logic [WIDTH-1:0] rdata
);

  logic [WIDTH-1:0] entry [2];
  logic             wr_sel;
  logic             rd_sel;

  // Write side
  always_ff @(posedge wclk) begin
    if (write)
      entry[wr_sel] <= wdata;
  end

  always_ff @(posedge wclk) begin
    if (wrst)
      wr_sel <= 1'b0;
    else if (write)
      wr_sel <= ~wr_sel;
  end

  // Read side
  // Writes are at least two dclk cycles apart, so at most one entry is new at
  // each fclk edge and a one-bit pointer on each side is enough.
  always_ff @(posedge rclk) begin
    rdata <= entry[rd_sel];
  end

  always_ff @(posedge rclk) begin
    if (rrst) begin
      rvalid <= 1'b0;
      rd_sel <= 1'b0;
    end else begin
      rvalid <= wr_sel != rd_sel;
      rd_sel <= wr_sel;
    end
  end

endmodule
