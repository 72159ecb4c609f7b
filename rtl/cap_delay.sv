// Capture code delay line

module cap_delay #(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic [14*LANES-1:0] s0_code,
  input  logic                s0_cor,
  input  logic [13:0]         last_code,
  input  logic                last_cor,

  input  logic                take,
  input  logic [2:0]          take_lane,
  input  logic [4:0]          take_slot,

  input  logic [4:0]          rd_slot,
  output logic [13:0]         rd_prev,
  output logic [13:0]         rd_cur,
  output logic                rd_both
);

  localparam int SLOTS = 20;

  logic [13:0] code [9];
  logic        lane_real [8];
  logic [13:0] hold_prev;
  logic [13:0] hold_cur;
  logic        hold_both;
  logic [4:0]  hold_slot;
  logic        hold_write;
  logic [27:0] slot_codes [SLOTS];
  logic        slot_both [SLOTS];

  // Code of each sample and its predecessor
  assign code[0] = last_code;

  for (genvar i = 0; i < 8; i++) begin : g_lane
    if (i < LANES) begin : g_real
      assign code[i+1] = s0_code[14*i +: 14];
      assign lane_real[i] = 1'b1;
    end else begin : g_absent
      assign code[i+1] = 14'd0;
      assign lane_real[i] = 1'b0;
    end
  end

  // Take the scheduled sample from the input register
  always_ff @(posedge clk) begin
    hold_prev <= code[{1'b0, take_lane}];
    hold_cur <= code[take_lane + 4'd1];
    hold_both <= s0_cor & lane_real[take_lane] & (last_cor | (take_lane != 3'd0));
    hold_slot <= take_slot;
    hold_write <= take;
  end

  // Store it in the slot of its read
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    always_ff @(posedge clk) begin
      if (hold_write && hold_slot == 5'(s)) begin
        slot_codes[s] <= {hold_prev, hold_cur};
        slot_both[s] <= hold_both;
      end
    end
  end

  // Read the slot of the current pair
  assign {rd_prev, rd_cur} = slot_codes[rd_slot];
  assign rd_both = slot_both[rd_slot];

endmodule
