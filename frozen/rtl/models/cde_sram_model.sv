// Single-port SRAM behaviour shared by the three macro models
module cde_sram_model #(
  parameter int WORDS = 32,
  parameter int BITS = 32,
  localparam int ADDRESS_BITS = $clog2(WORDS)
) (
  input  logic                    clk,
  input  logic                    ce_in,
  input  logic                    we_in,
  input  logic [ADDRESS_BITS-1:0] addr_in,
  input  logic [BITS-1:0]         wd_in,
  output logic [BITS-1:0]         rd_out
);

  logic [BITS-1:0] mem [WORDS];

  // A write leaves the read data as it was.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end else begin
        rd_out <= mem[addr_in];
      end
    end
  end

endmodule
