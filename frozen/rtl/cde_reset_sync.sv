// Reset synchronizer: rst asserts with rst_n low and releases on the second clk edge after rst_n rises.
module cde_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  // The cells have an inverting output. Holding the first stage by its set pin
  // and the second by its reset pin gives an active-high rst with no inverter.
  logic first_qn;

  DFFASRHQNx1_ASAP7_75t_R u_first (
    .CLK    (clk),
    .D      (1'b0),
    .SETN   (rst_n),
    .RESETN (1'b1),
    .QN     (first_qn)
  );

  DFFASRHQNx1_ASAP7_75t_R u_second (
    .CLK    (clk),
    .D      (first_qn),
    .SETN   (1'b1),
    .RESETN (rst_n),
    .QN     (rst)
  );

endmodule
