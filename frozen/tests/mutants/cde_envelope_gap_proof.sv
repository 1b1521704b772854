// The IFFT and envelope join with the gap flag brought out, which must stay low.
module cde_envelope_gap_proof (
  input logic        clk,
  input logic        rst,
  input logic        pass_clear,
  input logic [4:0]  cfg_shift,
  input logic [1:0]  slice_full,
  input logic [43:0] slice_read_data
);

  logic gap;

  cde_ifft_envelope u_join (
    .clk                (clk),
    .rst                (rst),
    .pass_clear         (pass_clear),
    .cfg_shift          (cfg_shift),
    .slice_full         (slice_full),
    .slice_read         (),
    .slice_read_set     (),
    .slice_read_lower   (),
    .slice_read_address (),
    .slice_release      (),
    .slice_read_data    (slice_read_data),
    .env_valid          (),
    .env_upper          (),
    .env_t              (),
    .env_sample         (),
    .env_block          (),
    .gap                (gap)
  );

  always @(*) begin
    assert (!gap);
  end

endmodule
