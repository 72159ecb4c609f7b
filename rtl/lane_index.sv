// Lane index and table port

module lane_index (
  input  logic        clk,
  input  logic [13:0] prev,
  input  logic [13:0] code,
  input  logic        rd,
  input  logic        bus_valid,
  input  logic        bus_write,
  input  logic        bus_bank,
  input  logic [7:0]  bus_addr,
  input  logic [31:0] bus_wdata,
  output logic        even_ce,
  output logic        odd_ce,
  output logic        we,
  output logic [7:0]  even_addr,
  output logic [7:0]  odd_addr,
  output logic [31:0] wdata,
  output logic [9:0]  fr,
  output logic [9:0]  fc,
  output logic        pick_direct,
  output logic        pick_swapped
);

  logic [4:0]  column_addr;
  logic [2:0]  even_row_addr;
  logic [2:0]  odd_row_addr;
  logic [17:0] prev_scaled;
  logic [18:0] code_scaled;
  logic [3:0]  row;
  logic [3:0]  row_next;
  logic [4:0]  column;
  logic        bus_read;

  // Scale both codes onto the node grid
  assign prev_scaled = {prev, 4'b0} - {4'b0, prev};
  assign code_scaled = {code, 5'b0} - {5'b0, code};

  assign row = prev_scaled[17:14];
  assign row_next = row + 4'd1;
  assign column = code_scaled[18:14];

  assign bus_read = bus_valid & ~bus_write;

  // Give the banks to the sample, else to the table bus
  always_ff @(posedge clk) begin
    even_ce <= rd | (bus_valid & ~bus_bank);
    odd_ce <= rd | (bus_valid & bus_bank);
    we <= ~rd & bus_write;
    column_addr <= rd ? column : bus_addr[4:0];
    even_row_addr <= rd ? row_next[3:1] : bus_addr[7:5];
    odd_row_addr <= rd ? row[3:1] : bus_addr[7:5];
    wdata <= bus_wdata;
  end

  assign even_addr = {even_row_addr, column_addr};
  assign odd_addr = {odd_row_addr, column_addr};

  // Keep fractions and corner order for the read data
  always_ff @(posedge clk) begin
    fr <= prev_scaled[13:4];
    fc <= code_scaled[13:4];
    pick_direct <= rd ? ~row[0] : bus_read;
    pick_swapped <= rd & row[0];
  end

endmodule
