// Sweep control of a pass. A sweep is decided once word m + 16 is finished
// in the history word register and the running sweep will have issued its
// last lag within the next two cycles. The decision reads the new sweep's
// first two words into the window, and its first issue follows three cycles
// later, so in steady state the sweeps follow each other with no idle cycle.
// The results are latched at the end of the pass_done cycle.
module cde_sweep_ctrl #(
  parameter int LANES = 32
) (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        rst,
  input  logic        pass_clear,
  input  logic [10:0] cfg_sweeps,
  input  logic [15:0] cfg_scale,

  // history
  input  logic        word_done,
  input  logic [15:0] word_block,
  output logic        read_start,
  output logic        read_next,
  output logic        read_bank,
  output logic [5:0]  read_address,

  // lag issue
  output logic        issue_valid,
  output logic [9:0]  issue_lag,
  output logic        issue_phase,
  output logic        issue_first,
  output logic        issue_final,
  output logic        issue_last,

  // end of sweep and of pass
  input  logic        sweep_written,
  input  logic        peak_done,
  input  logic [9:0]  peak_lag,
  input  logic [31:0] peak_value,
  input  logic [31:0] peak_below,
  input  logic [31:0] peak_above,

  output logic        pass_done,
  output logic [11:0] sweeps_completed,
  output logic [9:0]  res_peak_lag,
  output logic [31:0] res_peak_value,
  output logic [31:0] res_peak_below,
  output logic [31:0] res_peak_above,
  output logic [31:0] res_dispersion,
  output logic [31:0] res_pass_cycles,
  output logic [31:0] res_sweep_first,
  output logic [31:0] res_sweep_last,
  output logic [31:0] res_sweep_gap_max
);

  localparam int STEP = 256 / LANES;
  localparam int SWEEP_CYCLES = 32768 / LANES;
  localparam int COUNT_BITS = $clog2(SWEEP_CYCLES);
  localparam int WRAP_CYCLES = 1024 / LANES;
  localparam int WRAP_BITS = $clog2(WRAP_CYCLES);

  // shadow configuration
  logic [10:0] sweeps_total;
  logic [15:0] scale;

  // sweep decision
  logic [11:0] sweeps_started;
  logic [15:0] next_need;
  logic        word_any;
  logic [15:0] word_last;
  logic [1:0]  start_pipe;
  logic        pending_first;
  logic        pending_final;
  logic [5:0]  window_base;
  logic        start_now;

  // issue
  logic                  issue_active;
  logic [COUNT_BITS-1:0] issue_count;
  logic                  wrap_due;
  logic [5:0]            wrap_word;

  // timing counters
  logic        take_start;
  logic        started_any;
  logic [31:0] pass_cycle;
  logic [31:0] gap_count;
  logic [31:0] gap_max;
  logic [31:0] first_start;
  logic [31:0] last_start;
  logic [25:0] dispersion_product;

  // clock gates
  logic        start_hint;
  logic        configuration_load;
  logic        configuration_clk;
  logic        start_load;
  logic        start_clk;
  logic        read_load;
  logic        read_clk;
  logic        timing_load;
  logic        timing_clk;
  logic        completed_load;
  logic        completed_clk;
  logic        product_load;
  logic        product_clk;
  logic        result_load;
  logic        result_clk;

  // A sweep can start only near the end of the running one, so the enables
  // take that end from the top bits of the issue counter and leave out the
  // word and sweep count compares of start_now.
  assign start_hint = word_any & (~issue_active | (&issue_count[COUNT_BITS-1:2]));

  assign configuration_load = pass_clear;
  assign start_load = rst | pass_clear | word_done | start_hint | start_pipe[0] | start_pipe[1];
  assign read_load = start_hint | (issue_active & (issue_count[WRAP_BITS-1:0] == WRAP_BITS'(WRAP_CYCLES - 3)));
  assign timing_load = take_start;
  assign completed_load = rst | pass_clear | sweep_written;
  assign product_load = peak_done;
  assign result_load = rst | (pass_done & ~pass_clear);

  cde_clock_gate u_gate_configuration (
    .clk         (clk),
    .enable      (configuration_load),
    .test_enable (test_enable),
    .gclk        (configuration_clk)
  );

  cde_clock_gate u_gate_start (
    .clk         (clk),
    .enable      (start_load),
    .test_enable (test_enable),
    .gclk        (start_clk)
  );

  cde_clock_gate u_gate_read (
    .clk         (clk),
    .enable      (read_load),
    .test_enable (test_enable),
    .gclk        (read_clk)
  );

  cde_clock_gate u_gate_timing (
    .clk         (clk),
    .enable      (timing_load),
    .test_enable (test_enable),
    .gclk        (timing_clk)
  );

  cde_clock_gate u_gate_completed (
    .clk         (clk),
    .enable      (completed_load),
    .test_enable (test_enable),
    .gclk        (completed_clk)
  );

  cde_clock_gate u_gate_product (
    .clk         (clk),
    .enable      (product_load),
    .test_enable (test_enable),
    .gclk        (product_clk)
  );

  cde_clock_gate u_gate_result (
    .clk         (clk),
    .enable      (result_load),
    .test_enable (test_enable),
    .gclk        (result_clk)
  );

  always_ff @(posedge configuration_clk) begin
    if (pass_clear) begin
      sweeps_total <= cfg_sweeps;
      scale <= cfg_scale;
    end
  end

  // start of sweep i
  assign start_now = word_any
                     & (word_last >= next_need)
                     & (sweeps_started <= {1'b0, sweeps_total})
                     & (start_pipe == 2'b00)
                     & (~issue_active | (issue_count >= COUNT_BITS'(SWEEP_CYCLES - 3)));

  always_ff @(posedge start_clk) begin
    if (rst || pass_clear) begin
      word_any <= 1'b0;
      word_last <= '0;
      sweeps_started <= '0;
      next_need <= 16'd32;
      start_pipe <= 2'b00;
    end else begin
      if (word_done) begin
        word_any <= 1'b1;
        word_last <= word_block;
      end
      if (start_now) begin
        sweeps_started <= sweeps_started + 1'b1;
        next_need <= next_need + 16'(STEP);
      end
      start_pipe <= {start_pipe[0], start_now};
    end
  end

  always_ff @(posedge start_clk) begin
    if (start_now) begin
      pending_first <= (sweeps_started == '0);
      pending_final <= (sweeps_started[10:0] == sweeps_total);
      window_base <= next_need[6:1] - 6'd16;
    end
  end

  // issue counter
  always_ff @(posedge clk) begin
    if (rst || pass_clear) begin
      issue_active <= 1'b0;
      issue_count <= '0;
    end else if (start_pipe[1]) begin
      issue_active <= 1'b1;
      issue_count <= '0;
    end else if (issue_active) begin
      if (issue_count == COUNT_BITS'(SWEEP_CYCLES - 1)) begin
        issue_active <= 1'b0;
      end
      issue_count <= issue_count + 1'b1;
    end
  end

  always_ff @(posedge start_clk) begin
    if (start_pipe[1]) begin
      issue_first <= pending_first;
      issue_final <= pending_final;
    end
  end

  assign issue_valid = issue_active;
  assign issue_last = (issue_count == COUNT_BITS'(SWEEP_CYCLES - 1));

  if (LANES == 16) begin : g_issue_16
    assign issue_lag = issue_count[10:1];
    assign issue_phase = issue_count[0];
  end else if (LANES == 32) begin : g_issue_32
    assign issue_lag = issue_count;
    assign issue_phase = 1'b0;
  end else begin : g_issue_64
    assign issue_lag = {issue_count, 1'b0};
    assign issue_phase = 1'b0;
  end

  // Window reads. The wrap into the k-th group of 32 lags brings word
  // m - 16 + k + 1 into the window. Its request is presented two cycles
  // before the group's first issue, so the bank is read two cycles before
  // that lag is taken.
  assign wrap_due = issue_active
                    & (issue_count[WRAP_BITS-1:0] == WRAP_BITS'(WRAP_CYCLES - 3))
                    & (issue_count[COUNT_BITS-1:WRAP_BITS] != '1);
  assign wrap_word = {1'b0, issue_count[COUNT_BITS-1:WRAP_BITS]} + 6'd2;

  always_ff @(posedge clk) begin
    if (rst || pass_clear) begin
      read_start <= 1'b0;
      read_next <= 1'b0;
    end else begin
      read_start <= start_now;
      read_next <= wrap_due;
    end
  end

  always_ff @(posedge read_clk) begin
    if (start_now) begin
      read_address <= next_need[6:1] - 6'd16;
    end else if (wrap_due) begin
      read_bank <= wrap_word[0];
      read_address <= window_base + {1'b0, wrap_word[5:1]};
    end
  end

  // sweep starts, counted in the cycle in which lag -512 is taken
  always_ff @(posedge clk) begin
    if (rst || pass_clear) begin
      take_start <= 1'b0;
      started_any <= 1'b0;
      gap_count <= '0;
      gap_max <= '0;
    end else begin
      take_start <= issue_active & (issue_count == '0);
      if (take_start) begin
        started_any <= 1'b1;
        gap_count <= 32'd1;
        if (started_any && gap_count > gap_max) begin
          gap_max <= gap_count;
        end
      end else begin
        gap_count <= gap_count + 1'b1;
      end
    end
  end

  always_ff @(posedge timing_clk) begin
    if (take_start) begin
      last_start <= pass_cycle;
      if (!started_any) begin
        first_start <= pass_cycle;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_cycle <= '0;
    end else if (pass_clear) begin
      pass_cycle <= 32'd1;
    end else begin
      pass_cycle <= pass_cycle + 1'b1;
    end
  end

  always_ff @(posedge completed_clk) begin
    if (rst || pass_clear) begin
      sweeps_completed <= '0;
    end else if (sweep_written) begin
      sweeps_completed <= sweeps_completed + 1'b1;
    end
  end

  // end of pass, with the product one cycle ahead of pass_done
  always_ff @(posedge product_clk) begin
    if (peak_done) begin
      dispersion_product <= $signed(peak_lag) * $signed(scale);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || pass_clear) begin
      pass_done <= 1'b0;
    end else begin
      pass_done <= peak_done;
    end
  end

  // A pass stopped in the cycle before its end leaves pass_done set behind
  // the closed clock, and an ARM with ABORT there clears the unit with
  // pass_done still high, so the clearing edge must not write the results.
  always_ff @(posedge result_clk) begin
    if (rst) begin
      res_peak_lag <= '0;
      res_peak_value <= '0;
      res_peak_below <= '0;
      res_peak_above <= '0;
      res_dispersion <= '0;
      res_pass_cycles <= '0;
      res_sweep_first <= '0;
      res_sweep_last <= '0;
      res_sweep_gap_max <= '0;
    end else if (pass_done && !pass_clear) begin
      res_peak_lag <= peak_lag;
      res_peak_value <= peak_value;
      res_peak_below <= peak_below;
      res_peak_above <= peak_above;
      res_dispersion <= {{6{dispersion_product[25]}}, dispersion_product};
      res_pass_cycles <= pass_cycle;
      res_sweep_first <= first_start;
      res_sweep_last <= last_start;
      res_sweep_gap_max <= gap_max;
    end
  end

  // start_pipe is behind the start gate, which may hold it only while it
  // would take its own value.
  assert property (@(posedge clk) disable iff (rst || pass_clear)
                   !start_load |-> {start_pipe[0], start_now} == start_pipe)
    else $error("sweep start pipe held by its clock gate while it changes");

  assert property (@(posedge clk) disable iff (rst) LANES == 16 || LANES == 32 || LANES == 64)
    else $error("LANES must be 16, 32 or 64");

endmodule
