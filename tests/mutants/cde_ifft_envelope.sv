// IFFT and envelope joined as in the top, one clock and one reset for both.
module cde_ifft_envelope (
  input  logic        clk,
  input  logic        rst,
  input  logic        pass_clear,
  input  logic [4:0]  cfg_shift,

  input  logic [1:0]  slice_full,
  output logic        slice_read,
  output logic        slice_read_set,
  output logic        slice_read_lower,
  output logic [4:0]  slice_read_address,
  output logic        slice_release,
  input  logic [43:0] slice_read_data,

  output logic        env_valid,
  output logic        env_upper,
  output logic [4:0]  env_t,
  output logic [7:0]  env_sample,
  output logic [15:0] env_block
);

  logic        ifft_valid;
  logic [11:0] ifft_xr;
  logic [11:0] ifft_xi;
  logic [11:0] ifft_yr;
  logic [11:0] ifft_yi;

  cde_ifft u_ifft (
    .clk                (clk),
    .test_enable        (1'b0),
    .rst                (rst),
    .pass_clear         (pass_clear),
    .slice_full         (slice_full),
    .slice_read         (slice_read),
    .slice_read_set     (slice_read_set),
    .slice_read_lower   (slice_read_lower),
    .slice_read_address (slice_read_address),
    .slice_release      (slice_release),
    .slice_read_data    (slice_read_data),
    .ifft_valid         (ifft_valid),
    .ifft_xr            (ifft_xr),
    .ifft_xi            (ifft_xi),
    .ifft_yr            (ifft_yr),
    .ifft_yi            (ifft_yi)
  );

  cde_envelope u_envelope (
    .clk        (clk),
    .test_enable (1'b0),
    .rst        (rst),
    .pass_clear (pass_clear),
    .cfg_shift  (cfg_shift),
    .ifft_valid (ifft_valid),
    .ifft_xr    (ifft_xr),
    .ifft_xi    (ifft_xi),
    .ifft_yr    (ifft_yr),
    .ifft_yi    (ifft_yi),
    .env_valid  (env_valid),
    .env_upper  (env_upper),
    .env_t      (env_t),
    .env_sample (env_sample),
    .env_block  (env_block)
  );

endmodule
