// 32-point IFFT of the slices, five single-path delay feedback stages, one bin a cycle. When
// the capture hands over a set, we read its upper slice and then its lower slice in 64
// consecutive cycles and release the set after the last read. Each slice leaves the last stage
// as 32 complex samples per polarization in bit-reversed order.
module cde_ifft (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        rst,
  input  logic        pass_clear,

  // slice buffer sets
  input  logic [1:0]  slice_full,
  output logic        slice_read,
  output logic        slice_read_set,
  output logic        slice_read_lower,
  output logic [4:0]  slice_read_address,
  output logic        slice_release,
  input  logic [43:0] slice_read_data,

  // time samples, bit-reversed within each slice
  output logic        ifft_valid,
  output logic [11:0] ifft_xr,
  output logic [11:0] ifft_xi,
  output logic [11:0] ifft_yr,
  output logic [11:0] ifft_yi
);

  logic clear;

  assign clear = rst | pass_clear;

  // read sequence: upper addresses 0 to 31, then lower 0 to 31
  logic [5:0] read_count;

  always_ff @(posedge clk) begin
    if (clear) begin
      slice_read <= 1'b0;
      slice_read_set <= 1'b0;
      read_count <= 6'd0;
    end else if (!slice_read) begin
      slice_read <= slice_full[slice_read_set];
      read_count <= 6'd0;
    end else begin
      read_count <= read_count + 6'd1;
      if (read_count == 6'd63) begin
        slice_read <= 1'b0;
        slice_read_set <= ~slice_read_set;
      end
    end
  end

  assign slice_read_lower = read_count[5];
  assign slice_read_address = read_count[4:0];
  assign slice_release = slice_read & (read_count == 6'd63);

  // read data register
  logic                 read_pending;
  logic                 bin_valid;
  logic [3:0][10:0]     bin_data;

  always_ff @(posedge clk) begin
    if (clear) begin
      read_pending <= 1'b0;
      bin_valid <= 1'b0;
    end else begin
      read_pending <= slice_read;
      bin_valid <= read_pending;
    end
  end

  logic bin_load;
  logic bin_clk;

  assign bin_load = read_pending;

  cde_clock_gate u_gate_bin (
    .clk         (clk),
    .enable      (bin_load),
    .test_enable (test_enable),
    .gclk        (bin_clk)
  );

  always_ff @(posedge bin_clk) begin
    if (read_pending) begin
      bin_data <= slice_read_data;
    end
  end

  // stages
  logic [4:0]           stage_valid;
  logic [4:0][3:0][11:0] stage_data;

  cde_ifft_stage #(
    .STAGE    (0),
    .IN_WIDTH (11)
  ) u_stage_0 (
    .clk         (clk),
    .test_enable (test_enable),
    .rst         (rst),
    .pass_clear  (pass_clear),
    .in_valid    (bin_valid),
    .in_data     (bin_data),
    .out_valid   (stage_valid[0]),
    .out_data    (stage_data[0])
  );

  for (genvar stage = 1; stage < 5; stage++) begin : g_stage
    cde_ifft_stage #(
      .STAGE    (stage),
      .IN_WIDTH (12)
    ) u_stage (
      .clk         (clk),
      .test_enable (test_enable),
      .rst         (rst),
      .pass_clear  (pass_clear),
      .in_valid    (stage_valid[stage-1]),
      .in_data     (stage_data[stage-1]),
      .out_valid   (stage_valid[stage]),
      .out_data    (stage_data[stage])
    );
  end

  assign ifft_valid = stage_valid[4];
  assign {ifft_xr, ifft_xi, ifft_yr, ifft_yi} = stage_data[4];

endmodule
