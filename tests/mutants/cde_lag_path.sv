// Sweep control, correlator and lag accumulator joined as in the top, on one
// clock that never stops and one reset for all three.
module cde_lag_path #(
  parameter  int LANES = 32,
  localparam int LAGS = (LANES == 64) ? 2 : 1
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  pass_clear,
  input  logic [10:0]           cfg_sweeps,
  input  logic [15:0]           cfg_scale,

  input  logic                  word_done,
  input  logic [15:0]           word_block,
  output logic                  read_start,
  output logic                  read_next,
  output logic                  read_bank,
  output logic [5:0]            read_address,
  input  logic [1:0]            window_load,
  input  logic [255:0]          window_even,
  input  logic [255:0]          window_odd,
  input  logic [255:0]          upper_head,
  output logic                  upper_release,

  input  logic                  lag_rd_strobe,
  input  logic [9:0]            lag_rd_index,
  output logic [31:0]           lag_rd_data,

  output logic                  writeback_valid,
  output logic [9:0]            writeback_lag,
  output logic                  writeback_final,
  output logic                  writeback_last,
  output logic [LAGS-1:0][31:0] writeback_value,

  input  logic                  peak_done,
  input  logic [9:0]            peak_lag,
  input  logic [31:0]           peak_value,
  input  logic [31:0]           peak_below,
  input  logic [31:0]           peak_above,
  output logic                  pass_done,
  output logic [11:0]           sweeps_completed,
  output logic [9:0]            res_peak_lag,
  output logic [31:0]           res_peak_value,
  output logic [31:0]           res_peak_below,
  output logic [31:0]           res_peak_above,
  output logic [31:0]           res_dispersion,
  output logic [31:0]           res_pass_cycles,
  output logic [31:0]           res_sweep_first,
  output logic [31:0]           res_sweep_last,
  output logic [31:0]           res_sweep_gap_max
);

  logic                  issue_valid;
  logic [9:0]            issue_lag;
  logic                  issue_phase;
  logic                  issue_first;
  logic                  issue_final;
  logic                  issue_last;
  logic                  take_valid;
  logic [9:0]            take_lag;
  logic                  lag_valid;
  logic [9:0]            lag_index;
  logic                  lag_first;
  logic                  lag_final;
  logic                  lag_last;
  logic [LAGS-1:0][20:0] lag_sum;
  logic                  sweep_written;

  cde_sweep_ctrl #(
    .LANES (LANES)
  ) u_sweep_ctrl (
    .clk               (clk),
    .test_enable       (1'b0),
    .rst               (rst),
    .pass_clear        (pass_clear),
    .cfg_sweeps        (cfg_sweeps),
    .cfg_scale         (cfg_scale),
    .word_done         (word_done),
    .word_block        (word_block),
    .read_start        (read_start),
    .read_next         (read_next),
    .read_bank         (read_bank),
    .read_address      (read_address),
    .issue_valid       (issue_valid),
    .issue_lag         (issue_lag),
    .issue_phase       (issue_phase),
    .issue_first       (issue_first),
    .issue_final       (issue_final),
    .issue_last        (issue_last),
    .sweep_written     (sweep_written),
    .peak_done         (peak_done),
    .peak_lag          (peak_lag),
    .peak_value        (peak_value),
    .peak_below        (peak_below),
    .peak_above        (peak_above),
    .pass_done         (pass_done),
    .sweeps_completed  (sweeps_completed),
    .res_peak_lag      (res_peak_lag),
    .res_peak_value    (res_peak_value),
    .res_peak_below    (res_peak_below),
    .res_peak_above    (res_peak_above),
    .res_dispersion    (res_dispersion),
    .res_pass_cycles   (res_pass_cycles),
    .res_sweep_first   (res_sweep_first),
    .res_sweep_last    (res_sweep_last),
    .res_sweep_gap_max (res_sweep_gap_max)
  );

  cde_correlator #(
    .LANES (LANES)
  ) u_correlator (
    .clk           (clk),
    .test_enable   (1'b0),
    .rst           (rst),
    .pass_clear    (pass_clear),
    .issue_valid   (issue_valid),
    .issue_lag     (issue_lag),
    .issue_phase   (issue_phase),
    .issue_first   (issue_first),
    .issue_final   (issue_final),
    .issue_last    (issue_last),
    .window_load   (window_load),
    .window_even   (window_even),
    .window_odd    (window_odd),
    .upper_head    (upper_head),
    .upper_release (upper_release),
    .take_valid    (take_valid),
    .take_lag      (take_lag),
    .lag_valid     (lag_valid),
    .lag_index     (lag_index),
    .lag_first     (lag_first),
    .lag_final     (lag_final),
    .lag_last      (lag_last),
    .lag_sum       (lag_sum)
  );

  cde_lag_accum #(
    .LANES (LANES)
  ) u_lag_accum (
    .clk             (clk),
    .test_enable     (1'b0),
    .rst             (rst),
    .pass_clear      (pass_clear),
    .access_next     (1'b1),
    .lag_valid       (lag_valid),
    .lag_index       (lag_index),
    .lag_first       (lag_first),
    .lag_final       (lag_final),
    .lag_last        (lag_last),
    .lag_sum         (lag_sum),
    .take_valid      (take_valid),
    .take_lag        (take_lag),
    .lag_rd_strobe   (lag_rd_strobe),
    .lag_rd_index    (lag_rd_index),
    .lag_rd_data     (lag_rd_data),
    .writeback_valid (writeback_valid),
    .writeback_lag   (writeback_lag),
    .writeback_final (writeback_final),
    .writeback_last  (writeback_last),
    .writeback_value (writeback_value),
    .sweep_written   (sweep_written)
  );

endmodule
