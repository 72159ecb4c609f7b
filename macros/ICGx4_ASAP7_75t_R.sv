// Clock gate cell simulation model

module ICGx4_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic open_state;

  // Follow the clock in one process
  // The cell's latch is open while the clock is low, so the process also wakes on ENA and SE and
  // takes them for as long as the clock stays low. The gated clock is set with blocking assignments
  // in the same process as the clock edge, so that the registers behind the gate see their edge
  // before any register of the free clock has updated, as in the cell. A continuous assignment from
  // a separately updated state let the simulator order the gated edge after those updates.
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      open_state = ENA | SE;
    end
    GCLK = CLK & open_state;
  end

endmodule
