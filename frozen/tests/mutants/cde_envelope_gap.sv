// Gap flag for the proof of mutant 3: high in a cycle after the first reset
// in which the envelope takes no sample while bit 4 of its write index is set.
module cde_envelope_gap (
  input logic       clk,
  input logic       rst,
  input logic       e_valid,
  input logic [4:0] write_index
);

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      started <= 1'b1;
    end
  end

  (* keep *) logic gap;

  assign gap = started & ~e_valid & write_index[4];

endmodule

bind cde_envelope cde_envelope_gap u_gap (
  .clk         (clk),
  .rst         (rst),
  .e_valid     (e_valid),
  .write_index (write_index)
);
