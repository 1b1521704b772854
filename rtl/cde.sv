// Lintonite-CDE, split-band chromatic dispersion estimator: top level.
// The units from capture to sweep control each sit behind one coarse clock
// gate that is open while a pass runs and while the unit is in reset. The
// register file and the register port are clocked all the time.
module cde #(
  parameter int LANES = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,

  input  logic        in_valid,
  input  logic        in_start,
  input  logic [87:0] in_xi,
  input  logic [87:0] in_xq,
  input  logic [87:0] in_yi,
  input  logic [87:0] in_yq,

  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,
  output logic        cfg_ack,

  output logic        sts_busy,
  output logic        sts_done,
  output logic        sts_error,

  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int LAGS = (LANES == 64) ? 2 : 1;

  // unit numbers for resets and clock gates
  localparam int CAPTURE = 0;
  localparam int IFFT = 1;
  localparam int ENVELOPE = 2;
  localparam int HISTORY = 3;
  localparam int UPPER_QUEUE = 4;
  localparam int CORRELATOR = 5;
  localparam int LAG_ACCUM = 6;
  localparam int PEAK = 7;
  localparam int SWEEP_CTRL = 8;
  localparam int UNITS = 9;

  // scan chains are stitched after placement
  assign scan_out = '0;

  // Reset synchronizers. Every unit has its own, so that its reset asserts
  // with the pin and leaves from a flop next to the unit. The register file
  // and the clk side of the register port share one, so they leave reset in
  // the same cycle. The port also sees the core reset on cfg_clk, to hold back
  // an answer that the reset has made void.
  logic             core_rst;
  logic             cfg_rst;
  logic             core_rst_cfg;
  logic [UNITS-1:0] unit_rst;

  cde_reset_sync u_core_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (core_rst)
  );

  for (genvar unit = 0; unit < UNITS; unit++) begin : g_unit_reset
    cde_reset_sync u_reset_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .rst   (unit_rst[unit])
    );
  end

  cde_reset_sync u_cfg_reset_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .rst   (cfg_rst)
  );

  cde_reset_sync u_core_reset_cfg_sync (
    .clk   (cfg_clk),
    .rst_n (rst_n),
    .rst   (core_rst_cfg)
  );

  // register port and register file
  logic        acc_strobe;
  logic        acc_we;
  logic [15:0] acc_addr;
  logic [31:0] acc_wdata;
  logic        acc_done;
  logic [31:0] acc_rdata;

  cde_cfg_port u_cfg_port (
    .cfg_clk      (cfg_clk),
    .cfg_rst      (cfg_rst),
    .cfg_req      (cfg_req),
    .cfg_we       (cfg_we),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rdata    (cfg_rdata),
    .cfg_ack      (cfg_ack),
    .clk          (clk),
    .core_rst     (core_rst),
    .core_rst_cfg (core_rst_cfg),
    .acc_strobe   (acc_strobe),
    .acc_we       (acc_we),
    .acc_addr     (acc_addr),
    .acc_wdata    (acc_wdata),
    .acc_done     (acc_done),
    .acc_rdata    (acc_rdata)
  );

  logic [9:0]  cfg_upper_first;
  logic [9:0]  cfg_lower_first;
  logic [4:0]  cfg_shift;
  logic [10:0] cfg_sweeps;
  logic [15:0] cfg_scale;
  logic        pass_clear;
  logic        pass_clear_next;
  logic        pass_busy;
  logic        pass_busy_next;
  logic        framing_error;
  logic        pass_done;
  logic [11:0] sweeps_completed;
  logic [9:0]  res_peak_lag;
  logic [31:0] res_peak_value;
  logic [31:0] res_peak_below;
  logic [31:0] res_peak_above;
  logic [31:0] res_dispersion;
  logic [31:0] res_pass_cycles;
  logic [31:0] res_sweep_first;
  logic [31:0] res_sweep_last;
  logic [31:0] res_sweep_gap_max;
  logic        lag_rd_strobe;
  logic [9:0]  lag_rd_index;
  logic        lag_rd_window;
  logic        lag_rd_window_next;
  logic [31:0] lag_rd_data;

  cde_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk               (clk),
    .rst               (core_rst),
    .acc_strobe        (acc_strobe),
    .acc_we            (acc_we),
    .acc_addr          (acc_addr),
    .acc_wdata         (acc_wdata),
    .acc_done          (acc_done),
    .acc_rdata         (acc_rdata),
    .cfg_upper_first   (cfg_upper_first),
    .cfg_lower_first   (cfg_lower_first),
    .cfg_shift         (cfg_shift),
    .cfg_sweeps        (cfg_sweeps),
    .cfg_scale         (cfg_scale),
    .pass_clear        (pass_clear),
    .pass_clear_next   (pass_clear_next),
    .pass_busy         (pass_busy),
    .pass_busy_next    (pass_busy_next),
    .sts_busy          (sts_busy),
    .sts_done          (sts_done),
    .sts_error         (sts_error),
    .framing_error     (framing_error),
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
    .res_sweep_gap_max (res_sweep_gap_max),
    .lag_rd_strobe     (lag_rd_strobe),
    .lag_rd_index      (lag_rd_index),
    .lag_rd_window     (lag_rd_window),
    .lag_rd_window_next(lag_rd_window_next),
    .lag_rd_data       (lag_rd_data)
  );

  // coarse clock gates
  logic [UNITS-1:0] unit_enable;
  logic [UNITS-1:0] unit_clk;

  always_comb begin
    unit_enable = {UNITS{pass_busy}} | unit_rst;
    unit_enable[LAG_ACCUM] = pass_busy | unit_rst[LAG_ACCUM] | lag_rd_window;
  end

  // A bank access set up in one cycle takes place on the next edge, so it is
  // set up only if the unit's gate will pass that edge and the edge does not
  // return the unit to idle: ARM with ABORT keeps the gates open through the
  // clear. A unit in reset holds its bank enables low itself.
  logic pass_goes_on;
  logic history_access_next;
  logic lag_access_next;

  assign pass_goes_on = pass_busy_next & ~pass_clear_next;
  assign history_access_next = pass_goes_on;
  assign lag_access_next = pass_goes_on | lag_rd_window_next;

  for (genvar unit = 0; unit < UNITS; unit++) begin : g_gate
    cde_clock_gate u_gate (
      .clk         (clk),
      .enable      (unit_enable[unit]),
      .test_enable (scan_en),
      .gclk        (unit_clk[unit])
    );
  end

  // front end
  logic [1:0]  slice_full;
  logic        slice_read;
  logic        slice_read_set;
  logic        slice_read_lower;
  logic [4:0]  slice_read_address;
  logic        slice_release;
  logic [43:0] slice_read_data;

  cde_capture u_capture (
    .clk                (unit_clk[CAPTURE]),
    .rst                (unit_rst[CAPTURE]),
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

  logic        ifft_valid;
  logic [11:0] ifft_xr;
  logic [11:0] ifft_xi;
  logic [11:0] ifft_yr;
  logic [11:0] ifft_yi;

  cde_ifft u_ifft (
    .clk                (unit_clk[IFFT]),
    .test_enable        (scan_en),
    .rst                (unit_rst[IFFT]),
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

  logic        env_valid;
  logic        env_upper;
  logic [4:0]  env_t;
  logic [7:0]  env_sample;
  logic [15:0] env_block;

  cde_envelope u_envelope (
    .clk        (unit_clk[ENVELOPE]),
    .test_enable (scan_en),
    .rst        (unit_rst[ENVELOPE]),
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

  // back end
  logic         read_start;
  logic         read_next;
  logic         read_bank;
  logic [5:0]   read_address;
  logic         word_done;
  logic [15:0]  word_block;
  logic [1:0]   window_load;
  logic [255:0] window_even;
  logic [255:0] window_odd;

  cde_history u_history (
    .clk          (unit_clk[HISTORY]),
    .test_enable  (scan_en),
    .rst          (unit_rst[HISTORY]),
    .pass_clear   (pass_clear),
    .access_next  (history_access_next),
    .env_valid    (env_valid),
    .env_upper    (env_upper),
    .env_t        (env_t),
    .env_sample   (env_sample),
    .env_block    (env_block),
    .read_start   (read_start),
    .read_next    (read_next),
    .read_bank    (read_bank),
    .read_address (read_address),
    .word_done    (word_done),
    .word_block   (word_block),
    .window_load  (window_load),
    .window_even  (window_even),
    .window_odd   (window_odd)
  );

  logic         upper_release;
  logic [255:0] upper_head;

  cde_upper_queue #(
    .LANES (LANES)
  ) u_upper_queue (
    .clk           (unit_clk[UPPER_QUEUE]),
    .test_enable   (scan_en),
    .rst           (unit_rst[UPPER_QUEUE]),
    .pass_clear    (pass_clear),
    .env_valid     (env_valid),
    .env_upper     (env_upper),
    .env_t         (env_t),
    .env_sample    (env_sample),
    .env_block     (env_block),
    .upper_release (upper_release),
    .upper_head    (upper_head)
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

  cde_correlator #(
    .LANES (LANES)
  ) u_correlator (
    .clk           (unit_clk[CORRELATOR]),
    .test_enable   (scan_en),
    .rst           (unit_rst[CORRELATOR]),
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

  logic                  writeback_valid;
  logic [9:0]            writeback_lag;
  logic                  writeback_final;
  logic                  writeback_last;
  logic [LAGS-1:0][31:0] writeback_value;
  logic                  sweep_written;

  cde_lag_accum #(
    .LANES (LANES)
  ) u_lag_accum (
    .clk             (unit_clk[LAG_ACCUM]),
    .test_enable     (scan_en),
    .rst             (unit_rst[LAG_ACCUM]),
    .pass_clear      (pass_clear),
    .access_next     (lag_access_next),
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

  logic        peak_done;
  logic [9:0]  peak_lag;
  logic [31:0] peak_value;
  logic [31:0] peak_below;
  logic [31:0] peak_above;

  cde_peak #(
    .LANES (LANES)
  ) u_peak (
    .clk             (unit_clk[PEAK]),
    .test_enable     (scan_en),
    .rst             (unit_rst[PEAK]),
    .pass_clear      (pass_clear),
    .writeback_valid (writeback_valid),
    .writeback_lag   (writeback_lag),
    .writeback_final (writeback_final),
    .writeback_last  (writeback_last),
    .writeback_value (writeback_value),
    .peak_done       (peak_done),
    .peak_lag        (peak_lag),
    .peak_value      (peak_value),
    .peak_below      (peak_below),
    .peak_above      (peak_above)
  );

  cde_sweep_ctrl #(
    .LANES (LANES)
  ) u_sweep_ctrl (
    .clk               (unit_clk[SWEEP_CTRL]),
    .test_enable       (scan_en),
    .rst               (unit_rst[SWEEP_CTRL]),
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

endmodule
