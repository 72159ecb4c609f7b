// Table macro simulation model

module fakeram7_256x34 (
  output logic [33:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [33:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [33:0] memory [256];

  // Write replaces the word, read updates the output
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end else begin
        rd_out <= memory[addr_in];
      end
    end
  end

endmodule
