// Reset synchronizer

module rst_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst
);

  logic arm_n;
  logic first_qn;
  logic second_qn;

  // Block the asynchronous inputs in scan shift
  assign arm_n = rst_n | scan_mode;

  // The first flop clears and the second sets, so the second flop's inverted output
  // is already the active-low reset and no inverter sits between the stages.
  DFFASRHQNx1_ASAP7_75t_R u_first (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (arm_n),
    .SETN   (1'b1),
    .QN     (first_qn)
  );

  DFFASRHQNx1_ASAP7_75t_R u_second (
    .CLK    (clk),
    .D      (first_qn),
    .RESETN (1'b1),
    .SETN   (arm_n),
    .QN     (second_qn)
  );

  // Hold the reset inactive in scan shift
  assign rst = ~(second_qn | scan_mode);

endmodule
