// Capture and IFFT joined as in the top, one clock and one reset for both.
module cde_capture_ifft (
  input  logic        clk,
  input  logic        rst,
  input  logic        pass_clear,
  input  logic [9:0]  cfg_upper_first,
  input  logic [9:0]  cfg_lower_first,

  input  logic        in_valid,
  input  logic        in_start,
  input  logic [87:0] in_xi,
  input  logic [87:0] in_xq,
  input  logic [87:0] in_yi,
  input  logic [87:0] in_yq,
  output logic        framing_error,

  output logic        ifft_valid,
  output logic [11:0] ifft_xr,
  output logic [11:0] ifft_xi,
  output logic [11:0] ifft_yr,
  output logic [11:0] ifft_yi
);

  logic [1:0]  slice_full;
  logic        slice_read;
  logic        slice_read_set;
  logic        slice_read_lower;
  logic [4:0]  slice_read_address;
  logic        slice_release;
  logic [43:0] slice_read_data;

  cde_capture u_capture (
    .clk                (clk),
    .rst                (rst),
    .pass_clear         (pass_clear),
    .cfg_upper_first    (cfg_upper_first),
    .cfg_lower_first    (cfg_lower_first),
    .in_valid           (in_valid),
    .in_start           (in_start),
    .in_xi              (in_xi),
    .in_xq              (in_xq),
    .in_yi              (in_yi),
    .in_yq              (in_yq),
    .framing_error      (framing_error),
    .slice_full         (slice_full),
    .slice_read         (slice_read),
    .slice_read_set     (slice_read_set),
    .slice_read_lower   (slice_read_lower),
    .slice_read_address (slice_read_address),
    .slice_release      (slice_release),
    .slice_read_data    (slice_read_data)
  );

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

endmodule
