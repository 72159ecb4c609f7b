// Set-reset flip-flop cell simulation model

module DFFASRHQNx1_ASAP7_75t_R (
  output logic QN,
  input  logic D,
  input  logic RESETN,
  input  logic SETN,
  input  logic CLK
);

  logic state;

  always_ff @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!RESETN) begin
      state <= 1'b0;
    end else if (!SETN) begin
      state <= 1'b1;
    end else begin
      state <= D;
    end
  end

  assign QN = ~state;

endmodule
