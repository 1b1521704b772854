// Enable probes of the SRAM models, for the bench outside the sign-off
`timescale 1ns/1ps

module cde_tb_macro_probe #(
  parameter int KIND = 0,
  parameter int ADDRESS_BITS = 5
) (
  input logic                    clk,
  input logic                    ce_in,
  input logic                    we_in,
  input logic [ADDRESS_BITS-1:0] addr_in
);

  int id = -1;
  logic [ADDRESS_BITS+1:0] set_up = 'x;

  initial
    id = cde_tb_macros::enlist($sformatf("%m"), KIND);

  always @(posedge clk)
    cde_tb_macros::note(id, ce_in, we_in, 8'(addr_in), {ce_in, we_in, addr_in} === set_up);

  always @(negedge clk)
    set_up = {ce_in, we_in, addr_in};

endmodule

// pass_clear and the history read requests as the unit's own clock takes them
module cde_tb_clear_probe #(
  parameter int UNIT = 0
) (
  input logic       clk,
  input logic       pass_clear,
  input logic       read_start,
  input logic       read_next,
  input logic       read_bank,
  input logic [5:0] read_address
);

  initial
    cde_tb_macros::enlist_unit(UNIT);

  always @(posedge clk)
    cde_tb_macros::note_clear(UNIT, pass_clear, read_start, read_next, read_bank, 8'(read_address));

endmodule

bind fakeram_32x46 cde_tb_macro_probe #(.KIND(0), .ADDRESS_BITS(5)) enable_probe (
  .clk(clk), .ce_in(ce_in), .we_in(we_in), .addr_in(addr_in));
bind fakeram7_64x256 cde_tb_macro_probe #(.KIND(1), .ADDRESS_BITS(6)) enable_probe (
  .clk(clk), .ce_in(ce_in), .we_in(we_in), .addr_in(addr_in));
bind fakeram7_256x32 cde_tb_macro_probe #(.KIND(2), .ADDRESS_BITS(8)) enable_probe (
  .clk(clk), .ce_in(ce_in), .we_in(we_in), .addr_in(addr_in));
bind cde_history cde_tb_clear_probe #(.UNIT(0)) clear_probe (.clk(clk), .pass_clear(pass_clear),
  .read_start(read_start), .read_next(read_next), .read_bank(read_bank), .read_address(read_address));
bind cde_lag_accum cde_tb_clear_probe #(.UNIT(1)) clear_probe (.clk(clk), .pass_clear(pass_clear),
  .read_start(1'b0), .read_next(1'b0), .read_bank(1'b0), .read_address(6'd0));
