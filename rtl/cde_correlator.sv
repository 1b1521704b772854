// Correlator datapath. The window holds history words w and w + 1, the even
// word in one half and the odd word in the other, and the funnel rotates the
// 64 window samples so that the samples of the issued lag come first. The
// aligned samples are multiplied by the upper envelope under sweep, LANES
// products a cycle, and summed in two stages. At 64 lanes one cycle covers
// lags p and p + 1; at 16 lanes a lag takes two cycles, samples 0 to 15 and
// then 16 to 31, and the second half is added to the first in the last stage.
module cde_correlator #(
  parameter  int LANES = 32,
  localparam int LAGS = (LANES == 64) ? 2 : 1
) (
  input  logic                     clk,
  input  logic                     test_enable,
  input  logic                     rst,
  input  logic                     pass_clear,

  // lag issue
  input  logic                     issue_valid,
  input  logic [9:0]               issue_lag,
  input  logic                     issue_phase,
  input  logic                     issue_first,
  input  logic                     issue_final,
  input  logic                     issue_last,

  // window loads from the history banks
  input  logic [1:0]               window_load,
  input  logic [255:0]             window_even,
  input  logic [255:0]             window_odd,

  // upper envelope under sweep
  input  logic [255:0]             upper_head,
  output logic                     upper_release,

  // lag taken from the window, for the update bound check
  output logic                     take_valid,
  output logic [9:0]               take_lag,

  // lag to update; lag_sum follows one cycle after its tags
  output logic                     lag_valid,
  output logic [9:0]               lag_index,
  output logic                     lag_first,
  output logic                     lag_final,
  output logic                     lag_last,
  output logic [LAGS-1:0][20:0]    lag_sum
);

  localparam int PRODUCTS = (LANES == 16) ? 16 : 32;
  localparam int ALIGNED = PRODUCTS + LAGS - 1;
  localparam int GROUPS = PRODUCTS / 8;
  localparam bit HALVES = (LANES == 16);

  // take
  logic       take_active;
  logic [9:0] take_index;
  logic       take_phase;
  logic       take_first;
  logic       take_final;
  logic       take_last;

  // aligned samples
  logic                    aligned_valid;
  logic                    aligned_phase;
  logic [9:0]              aligned_index;
  logic                    aligned_first;
  logic                    aligned_final;
  logic                    aligned_last;
  logic signed [7:0]       aligned [ALIGNED];

  // products
  logic                    product_valid;
  logic                    product_phase;
  logic [9:0]              product_index;
  logic                    product_first;
  logic                    product_final;
  logic                    product_last;
  logic signed [15:0]      product [LAGS][PRODUCTS];

  // group sums
  logic                    group_valid;
  logic                    group_phase;
  logic signed [18:0]      group_sum [LAGS][GROUPS];
  logic signed [18:0]      group_next [LAGS][GROUPS];
  logic signed [20:0]      total_next [LAGS];

  // window and funnel
  logic [255:0] half_even;
  logic [255:0] half_odd;
  logic [5:0]   rotation;
  logic [511:0] funnel [7];

  // take register
  always_ff @(posedge clk) begin
    if (rst || pass_clear) begin
      take_active <= 1'b0;
    end else begin
      take_active <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      take_index <= issue_lag;
      take_phase <= HALVES & issue_phase;
      take_first <= issue_first;
      take_final <= issue_final;
      take_last <= issue_last;
    end
  end

  assign take_valid = take_active & ~take_phase;
  assign take_lag = take_index;

  // window halves, even and odd word
  logic halves_load;
  logic halves_clk;

  assign halves_load = |window_load;

  cde_clock_gate u_gate_halves (
    .clk         (clk),
    .enable      (halves_load),
    .test_enable (test_enable),
    .gclk        (halves_clk)
  );

  always_ff @(posedge halves_clk) begin
    if (window_load[0]) begin
      half_even <= window_even;
    end
    if (window_load[1]) begin
      half_odd <= window_odd;
    end
  end

  // Funnel: rotate the 64 window samples left by the lag's offset within
  // the two words. Word w is odd whenever bit 5 of the lag index is set,
  // because m is even, so that bit moves the odd half to the front.
  assign rotation = take_index[5:0] + {1'b0, HALVES & take_phase, 4'b0000};
  assign funnel[0] = {half_odd, half_even};

  for (genvar n = 0; n < 6; n++) begin : g_funnel
    localparam int SHIFT = 32 >> n;
    for (genvar i = 0; i < 64; i++) begin : g_byte
      assign funnel[n+1][8*i +: 8] = rotation[5-n] ? funnel[n][8*((i + SHIFT) % 64) +: 8]
                                                   : funnel[n][8*i +: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || pass_clear) begin
      aligned_valid <= 1'b0;
    end else begin
      aligned_valid <= take_active;
    end
  end

  always_ff @(posedge clk) begin
    if (take_active) begin
      aligned_phase <= take_phase;
      aligned_index <= take_index;
      aligned_first <= take_first;
      aligned_final <= take_final;
      aligned_last <= take_last;
    end
  end

  for (genvar j = 0; j < ALIGNED; j++) begin : g_aligned
    always_ff @(posedge clk) begin
      if (take_active) begin
        aligned[j] <= funnel[6][8*j +: 8];
      end
    end
  end

  // The last lag's products use the head entry for the last time, so the
  // queue shifts at that edge and the next sweep's first products see the
  // new head.
  assign upper_release = aligned_valid & aligned_last;

  // products
  always_ff @(posedge clk) begin
    if (rst || pass_clear) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= aligned_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (aligned_valid) begin
      product_phase <= aligned_phase;
      product_index <= aligned_index;
      product_first <= aligned_first;
      product_final <= aligned_final;
      product_last <= aligned_last;
    end
  end

  for (genvar s = 0; s < LAGS; s++) begin : g_product_lag
    for (genvar k = 0; k < PRODUCTS; k++) begin : g_product
      localparam int UPPER_OTHER = HALVES ? k + 16 : k;
      logic signed [7:0] upper_sample;
      assign upper_sample = (HALVES && aligned_phase) ? upper_head[8*UPPER_OTHER +: 8]
                                                      : upper_head[8*k +: 8];
      always_ff @(posedge clk) begin
        if (aligned_valid) begin
          product[s][k] <= aligned[s + k] * upper_sample;
        end
      end
    end
  end

  // groups of eight products
  always_comb begin
    for (int s = 0; s < LAGS; s++) begin
      for (int g = 0; g < GROUPS; g++) begin
        group_next[s][g] = '0;
        for (int i = 0; i < 8; i++) begin
          group_next[s][g] = group_next[s][g] + 19'(product[s][8*g + i]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || pass_clear) begin
      group_valid <= 1'b0;
    end else begin
      group_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      group_phase <= product_phase;
      lag_index <= product_index;
      lag_first <= product_first;
      lag_final <= product_final;
      lag_last <= product_last;
      group_sum <= group_next;
    end
  end

  assign lag_valid = group_valid & (~HALVES | group_phase);

  // lag sums; at 16 lanes the second half adds to the first
  always_comb begin
    for (int s = 0; s < LAGS; s++) begin
      total_next[s] = (HALVES && group_phase) ? $signed(lag_sum[s]) : 21'sd0;
      for (int g = 0; g < GROUPS; g++) begin
        total_next[s] = total_next[s] + 21'(group_sum[s][g]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (group_valid) begin
      for (int s = 0; s < LAGS; s++) begin
        lag_sum[s] <= total_next[s];
      end
    end
  end

endmodule
