// Register file of the estimator, always clocked on clk. The register port
// hands over one access at a time as a one-cycle strobe, and we answer with
// acc_done one cycle later, or five cycles later for a LAG_VALUE read, which
// fetches the lag from the lag banks. The pass state follows CONTROL writes and
// the end-of-pass and framing-error pulses of the back end.
module cde_regs #(
  parameter int LANES = 32
) (
  input  logic        clk,
  input  logic        rst,

  // access from the register port
  input  logic        acc_strobe,
  input  logic        acc_we,
  input  logic [15:0] acc_addr,
  // No register stores a bit above 15 (SCALE is the widest).
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] acc_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        acc_done,
  output logic [31:0] acc_rdata,

  // configuration
  output logic [9:0]  cfg_upper_first,
  output logic [9:0]  cfg_lower_first,
  output logic [4:0]  cfg_shift,
  output logic [10:0] cfg_sweeps,
  output logic [15:0] cfg_scale,

  // pass state
  output logic        pass_clear,
  output logic        pass_busy,
  output logic        sts_busy,
  output logic        sts_done,
  output logic        sts_error,
  input  logic        framing_error,
  input  logic        pass_done,
  input  logic [11:0] sweeps_completed,

  // results
  input  logic [9:0]  res_peak_lag,
  input  logic [31:0] res_peak_value,
  input  logic [31:0] res_peak_below,
  input  logic [31:0] res_peak_above,
  input  logic [31:0] res_dispersion,
  input  logic [31:0] res_pass_cycles,
  input  logic [31:0] res_sweep_first,
  input  logic [31:0] res_sweep_last,
  input  logic [31:0] res_sweep_gap_max,

  // lag bank read
  output logic        lag_rd_strobe,
  output logic [9:0]  lag_rd_index,
  output logic        lag_rd_window,
  input  logic [31:0] lag_rd_data
);

  localparam logic [15:0] ADDR_ID            = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL       = 16'h0004;
  localparam logic [15:0] ADDR_STATUS        = 16'h0008;
  localparam logic [15:0] ADDR_UPPER_FIRST   = 16'h0010;
  localparam logic [15:0] ADDR_LOWER_FIRST   = 16'h0014;
  localparam logic [15:0] ADDR_SHIFT         = 16'h0018;
  localparam logic [15:0] ADDR_SWEEPS        = 16'h001C;
  localparam logic [15:0] ADDR_SCALE         = 16'h0020;
  localparam logic [15:0] ADDR_PEAK_LAG      = 16'h0030;
  localparam logic [15:0] ADDR_PEAK_VALUE    = 16'h0034;
  localparam logic [15:0] ADDR_PEAK_BELOW    = 16'h0038;
  localparam logic [15:0] ADDR_PEAK_ABOVE    = 16'h003C;
  localparam logic [15:0] ADDR_DISPERSION    = 16'h0040;
  localparam logic [15:0] ADDR_PASS_CYCLES   = 16'h0050;
  localparam logic [15:0] ADDR_SWEEP_FIRST   = 16'h0054;
  localparam logic [15:0] ADDR_SWEEP_LAST    = 16'h0058;
  localparam logic [15:0] ADDR_SWEEP_GAP_MAX = 16'h005C;
  localparam logic [15:0] ADDR_LAG_INDEX     = 16'h0060;
  localparam logic [15:0] ADDR_LAG_VALUE     = 16'h0064;

  localparam logic [31:0] ID_VALUE = 32'h0CDE_0000 + 32'(LANES);

  // access decode
  logic write;
  logic read;
  logic control_write;
  logic arm_request;
  logic abort_request;

  assign write = acc_strobe & acc_we;
  assign read = acc_strobe & ~acc_we;
  assign control_write = write & (acc_addr == ADDR_CONTROL);
  assign arm_request = control_write & acc_wdata[0];
  assign abort_request = control_write & acc_wdata[1];

  // pass state
  // A unit whose clock closed at an abort can still hold a stale end pulse
  // when the next pass is armed, so the pulses count only from the second
  // cycle of a pass, once pass_clear has returned the units to idle.
  logic pass_live;
  logic end_done;
  logic end_error;
  logic arm;

  assign pass_live = pass_busy & ~pass_clear;
  assign end_done = pass_live & pass_done;
  assign end_error = pass_live & framing_error & ~pass_done;
  assign arm = arm_request & (~pass_busy | abort_request);

  // sts_busy duplicates pass_busy so that the status pin has a flop of its
  // own, away from the fanout of pass_busy to the clock gates.
  always_ff @(posedge clk) begin
    if (rst) begin
      pass_clear <= 1'b0;
      pass_busy <= 1'b0;
      sts_busy <= 1'b0;
      sts_done <= 1'b0;
      sts_error <= 1'b0;
    end else begin
      pass_clear <= arm;
      if (arm) begin
        pass_busy <= 1'b1;
        sts_busy <= 1'b1;
        sts_done <= 1'b0;
        sts_error <= 1'b0;
      end else begin
        if (end_done | end_error | abort_request) begin
          pass_busy <= 1'b0;
          sts_busy <= 1'b0;
        end
        if (end_done) begin
          sts_done <= 1'b1;
        end
        if (end_error) begin
          sts_error <= 1'b1;
        end
      end
    end
  end

  // configuration and lag index
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_upper_first <= '0;
      cfg_lower_first <= '0;
      cfg_shift <= '0;
      cfg_sweeps <= '0;
      cfg_scale <= '0;
      lag_rd_index <= '0;
    end else if (write) begin
      case (acc_addr)
        ADDR_UPPER_FIRST: cfg_upper_first <= acc_wdata[9:0];
        ADDR_LOWER_FIRST: cfg_lower_first <= acc_wdata[9:0];
        ADDR_SHIFT:       cfg_shift <= acc_wdata[4:0];
        ADDR_SWEEPS:      cfg_sweeps <= acc_wdata[10:0];
        ADDR_SCALE:       cfg_scale <= acc_wdata[15:0];
        ADDR_LAG_INDEX:   lag_rd_index <= acc_wdata[9:0];
        default:          ;
      endcase
    end
  end

  // read mux
  logic [31:0] read_value;

  always_comb begin
    case (acc_addr)
      ADDR_ID:            read_value = ID_VALUE;
      ADDR_STATUS:        read_value = {4'b0, sweeps_completed, 13'b0, sts_error, sts_done, pass_busy};
      ADDR_UPPER_FIRST:   read_value = {22'b0, cfg_upper_first};
      ADDR_LOWER_FIRST:   read_value = {22'b0, cfg_lower_first};
      ADDR_SHIFT:         read_value = {27'b0, cfg_shift};
      ADDR_SWEEPS:        read_value = {21'b0, cfg_sweeps};
      ADDR_SCALE:         read_value = {16'b0, cfg_scale};
      ADDR_PEAK_LAG:      read_value = {{22{res_peak_lag[9]}}, res_peak_lag};
      ADDR_PEAK_VALUE:    read_value = res_peak_value;
      ADDR_PEAK_BELOW:    read_value = res_peak_below;
      ADDR_PEAK_ABOVE:    read_value = res_peak_above;
      ADDR_DISPERSION:    read_value = res_dispersion;
      ADDR_PASS_CYCLES:   read_value = res_pass_cycles;
      ADDR_SWEEP_FIRST:   read_value = res_sweep_first;
      ADDR_SWEEP_LAST:    read_value = res_sweep_last;
      ADDR_SWEEP_GAP_MAX: read_value = res_sweep_gap_max;
      ADDR_LAG_INDEX:     read_value = {22'b0, lag_rd_index};
      default:            read_value = '0;
    endcase
  end

  // lag bank read
  // Outside a pass a LAG_VALUE read strobes the lag accumulator, whose data is
  // valid from the third cycle after the strobe. The window keeps its clock
  // open until we take the data in that cycle.
  logic lag_start;
  logic lag_last;
  logic [1:0] lag_count;

  assign lag_start = read & (acc_addr == ADDR_LAG_VALUE) & ~pass_busy;
  assign lag_last = lag_rd_window & (lag_count == 2'd3);

  always_ff @(posedge clk) begin
    if (rst) begin
      lag_rd_strobe <= 1'b0;
      lag_rd_window <= 1'b0;
      lag_count <= '0;
      acc_done <= 1'b0;
    end else begin
      lag_rd_strobe <= lag_start;
      lag_rd_window <= lag_start | (lag_rd_window & ~lag_last);
      if (lag_rd_window) begin
        lag_count <= lag_count + 2'd1;
      end
      acc_done <= (acc_strobe & ~lag_start) | lag_last;
    end
  end

  // read data, held until the next read completes
  always_ff @(posedge clk) begin
    if (lag_last) begin
      acc_rdata <= lag_rd_data;
    end else if (read) begin
      acc_rdata <= read_value;
    end
  end

  // The port issues one access at a time.
  assert property (@(posedge clk) disable iff (rst) !(acc_strobe && lag_rd_window))
    else $error("access strobe during a lag bank read");

endmodule
