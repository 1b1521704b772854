// Register-group activity of the holding units over one window of a bench run
`timescale 1ns/1ps

// One group: counts the unit clock's rising edges in the window, those on
// which the group's load condition is true, those after which any of its
// flops holds another value, and those that its gated clock passed.
module group_activity_counter #(
  parameter string UNIT = "",
  parameter string NAME = "",
  parameter int    INDEX = -1,
  parameter int    WIDTH = 1
) (
  input logic             clk,
  input logic             in_window,
  input logic             load,
  // low on an edge whose load would leave the flops as they are
  input logic             needed,
  input logic             gclk,
  input logic [WIDTH-1:0] value
);

  longint edges = 0;
  longint loads = 0;
  longint opens = 0;
  longint changes = 0;
  longint misses = 0;
  logic [WIDTH-1:0] held;
  bit pending = 0;
  bit loading = 0;
  bit opened = 0;

  // The flops update after this block has run, so value is the old state here
  // and the new one at the falling edge.
  always @(posedge clk) begin
    if (in_window) begin
      edges++;
      if (load !== 1'b0)
        loads++;
      loading = load !== 1'b0 && needed !== 1'b0;
      held = value;
      pending = 1;
    end
  end

  // The gated clock rises only with clk, so it is counted at the falling edge.
  always @(posedge gclk)
    opened = 1;

  always @(negedge clk) begin
    if (pending) begin
      if (value !== held)
        changes++;
      if (opened)
        opens++;
      else if (loading)
        misses++;
      pending = 0;
    end
    opened = 0;
  end

  final
    $display("GROUP %s %s%s flops %0d edges %0d loads %0d changes %0d opens %0d misses %0d", UNIT, NAME,
             INDEX < 0 ? "" : $sformatf("%0d", INDEX), WIDTH, edges, loads, changes, opens, misses);

endmodule

// One clock gate, bound into every instance of the design: the rising edges
// of clk in the window and those that the gate's own output passed.
module group_activity_gate (
  input logic clk,
  input logic gclk,
  input logic in_window
);

  longint edges = 0;
  longint opens = 0;
  bit pending = 0;
  bit opened = 0;

  always @(posedge clk) begin
    if (in_window) begin
      edges++;
      pending = 1;
    end
  end

  always @(posedge gclk)
    opened = 1;

  always @(negedge clk) begin
    if (pending && opened)
      opens++;
    pending = 0;
    opened = 0;
  end

  final
    $display("GATE %m edges %0d opens %0d", edges, opens);

endmodule

module group_activity_holding;

  cde_tb tb ();

  real from_ns;
  real to_ns;
  logic in_window = 1'b0;

  // The runner defines GROUP_LANES, which must match the top's LANES.
  localparam int LANES = `GROUP_LANES;
  localparam int DEPTH = LANES / 16 + 2;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int LAGS = (LANES == 64) ? 2 : 1;
  localparam int ISSUE_BITS = $clog2(32768 / LANES);

  initial begin
    if (tb.dut.LANES != LANES) begin
      $display("GROUP_WINDOW FAIL the monitor is built for %0d lanes, the top has %0d", LANES, tb.dut.LANES);
      $finish;
    end
    if (!$value$plusargs("window_from_ns=%f", from_ns) || !$value$plusargs("window_to_ns=%f", to_ns)
        || to_ns <= from_ns) begin
      $display("GROUP_WINDOW FAIL no window given");
      $finish;
    end
    $display("GROUP_WINDOW %0.1f to %0.1f ns", from_ns, to_ns);
    #(from_ns);
    in_window = 1'b1;
    #(to_ns - from_ns);
    in_window = 1'b0;
  end

  // With GROUP_GATES defined the counters also take each gate's clock
  // output, and every clock gate gets a counter of its own. Only the gated
  // RTL has them.
`ifdef GROUP_GATES
  `define GROUP_GATE(path) tb.dut.path.gclk

  bind cde_clock_gate group_activity_gate u_gate_activity (clk, gclk, group_activity_holding.in_window);
`else
  `define GROUP_GATE(path) 1'b0
`endif

  // upper queue
  wire queue_clk = tb.dut.unit_clk[4];

  group_activity_counter #("u_upper_queue", "count", -1, COUNT_BITS + 1) u_queue_count (
    queue_clk, in_window, 1'b1, 1'b1, queue_clk,
    {tb.dut.u_upper_queue.count, tb.dut.u_upper_queue.filling});

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    group_activity_counter #("u_upper_queue", "entry", e, 256) u_entry (
      queue_clk, in_window,
      (tb.dut.u_upper_queue.write && tb.dut.u_upper_queue.target == COUNT_BITS'(e))
        || (tb.dut.u_upper_queue.upper_release && e + 1 < DEPTH),
      1'b1, `GROUP_GATE(u_upper_queue.g_entry[e].u_gate_entry),
      tb.dut.u_upper_queue.entry[e]);
  end

  // peak
  wire peak_clk = tb.dut.unit_clk[7];

  group_activity_counter #("u_peak", "control", -1, 3) u_peak_control (
    peak_clk, in_window, 1'b1, 1'b1, peak_clk,
    {tb.dut.u_peak.in_valid, tb.dut.u_peak.in_last, tb.dut.u_peak.peak_done});

  group_activity_counter #("u_peak", "input", -1, 10 + 32 * LAGS) u_peak_input (
    peak_clk, in_window, tb.dut.u_peak.writeback_valid && tb.dut.u_peak.writeback_final,
    1'b1, `GROUP_GATE(u_peak.u_gate_input),
    {tb.dut.u_peak.in_index, tb.dut.u_peak.in_value});

  group_activity_counter #("u_peak", "peak", -1, 139) u_peak_peak (
    peak_clk, in_window, tb.dut.u_peak.rst || tb.dut.u_peak.pass_clear || tb.dut.u_peak.in_valid,
    1'b1, `GROUP_GATE(u_peak.u_gate_peak),
    {tb.dut.u_peak.need_above, tb.dut.u_peak.previous, tb.dut.u_peak.peak_lag, tb.dut.u_peak.peak_value,
     tb.dut.u_peak.peak_below, tb.dut.u_peak.peak_above});

  // history
  wire history_clk = tb.dut.unit_clk[3];

  for (genvar q = 0; q < 4; q++) begin : g_quarter
    group_activity_counter #("u_history", "quarter", q, 64) u_quarter (
      history_clk, in_window, tb.dut.u_history.lower_sample && tb.dut.u_history.env_t[4:3] == 2'(q),
      1'b1, `GROUP_GATE(u_history.g_quarter[q].u_gate_quarter),
      tb.dut.u_history.word[64*q +: 64]);
  end

  group_activity_counter #("u_history", "status", -1, 2) u_history_status (
    history_clk, in_window, 1'b1, 1'b1, history_clk,
    {tb.dut.u_history.word_done, tb.dut.u_history.write_pending});

  group_activity_counter #("u_history", "block", -1, 23) u_history_block (
    history_clk, in_window, tb.dut.u_history.word_end,
    1'b1, `GROUP_GATE(u_history.u_gate_block),
    {tb.dut.u_history.word_block, tb.dut.u_history.write_bank, tb.dut.u_history.write_address});

  group_activity_counter #("u_history", "bank", -1, 18) u_history_bank (
    history_clk, in_window, 1'b1, 1'b1, history_clk,
    {tb.dut.u_history.even_ce, tb.dut.u_history.odd_ce, tb.dut.u_history.window_load, tb.dut.u_history.even_we,
     tb.dut.u_history.odd_we, tb.dut.u_history.even_addr, tb.dut.u_history.odd_addr});

  // sweep control
  wire sweep_clk = tb.dut.unit_clk[8];

  group_activity_counter #("u_sweep_ctrl", "configuration", -1, 27) u_sweep_configuration (
    sweep_clk, in_window, tb.dut.u_sweep_ctrl.pass_clear,
    1'b1, `GROUP_GATE(u_sweep_ctrl.u_gate_configuration),
    {tb.dut.u_sweep_ctrl.sweeps_total, tb.dut.u_sweep_ctrl.scale});

  group_activity_counter #("u_sweep_ctrl", "word", -1, 17) u_sweep_word (
    sweep_clk, in_window, tb.dut.u_sweep_ctrl.rst || tb.dut.u_sweep_ctrl.pass_clear || tb.dut.u_sweep_ctrl.word_done,
    1'b1, `GROUP_GATE(u_sweep_ctrl.u_gate_start),
    {tb.dut.u_sweep_ctrl.word_any, tb.dut.u_sweep_ctrl.word_last});

  group_activity_counter #("u_sweep_ctrl", "start", -1, 38) u_sweep_start (
    sweep_clk, in_window,
    tb.dut.u_sweep_ctrl.rst || tb.dut.u_sweep_ctrl.pass_clear || tb.dut.u_sweep_ctrl.start_now
      || tb.dut.u_sweep_ctrl.start_pipe[1],
    1'b1, `GROUP_GATE(u_sweep_ctrl.u_gate_start),
    {tb.dut.u_sweep_ctrl.sweeps_started, tb.dut.u_sweep_ctrl.next_need, tb.dut.u_sweep_ctrl.pending_first,
     tb.dut.u_sweep_ctrl.pending_final, tb.dut.u_sweep_ctrl.window_base, tb.dut.u_sweep_ctrl.issue_first,
     tb.dut.u_sweep_ctrl.issue_final});

  // start_pipe loads on every edge but sits behind the start gate, which
  // must then pass every edge on which it changes.
  group_activity_counter #("u_sweep_ctrl", "pipe", -1, 2) u_sweep_pipe (
    sweep_clk, in_window, 1'b1,
    {tb.dut.u_sweep_ctrl.start_pipe[0], tb.dut.u_sweep_ctrl.start_now} != tb.dut.u_sweep_ctrl.start_pipe,
    `GROUP_GATE(u_sweep_ctrl.u_gate_start),
    tb.dut.u_sweep_ctrl.start_pipe);

  group_activity_counter #("u_sweep_ctrl", "control", -1, 4) u_sweep_control (
    sweep_clk, in_window, 1'b1, 1'b1, sweep_clk,
    {tb.dut.u_sweep_ctrl.read_start, tb.dut.u_sweep_ctrl.read_next, tb.dut.u_sweep_ctrl.take_start,
     tb.dut.u_sweep_ctrl.pass_done});

  group_activity_counter #("u_sweep_ctrl", "issue", -1, ISSUE_BITS + 1) u_sweep_issue (
    sweep_clk, in_window,
    tb.dut.u_sweep_ctrl.rst || tb.dut.u_sweep_ctrl.pass_clear || tb.dut.u_sweep_ctrl.start_pipe[1]
      || tb.dut.u_sweep_ctrl.issue_active,
    1'b1, sweep_clk,
    {tb.dut.u_sweep_ctrl.issue_active, tb.dut.u_sweep_ctrl.issue_count});

  group_activity_counter #("u_sweep_ctrl", "read", -1, 7) u_sweep_read (
    sweep_clk, in_window, tb.dut.u_sweep_ctrl.start_now || tb.dut.u_sweep_ctrl.wrap_due,
    1'b1, `GROUP_GATE(u_sweep_ctrl.u_gate_read),
    {tb.dut.u_sweep_ctrl.read_address, tb.dut.u_sweep_ctrl.read_bank});

  // started_any and gap_max share their block with gap_count, which changes
  // on every edge, so they have no gate.
  group_activity_counter #("u_sweep_ctrl", "gap", -1, 33) u_sweep_gap (
    sweep_clk, in_window, tb.dut.u_sweep_ctrl.rst || tb.dut.u_sweep_ctrl.pass_clear || tb.dut.u_sweep_ctrl.take_start,
    1'b1, sweep_clk,
    {tb.dut.u_sweep_ctrl.started_any, tb.dut.u_sweep_ctrl.gap_max});

  group_activity_counter #("u_sweep_ctrl", "timing", -1, 64) u_sweep_timing (
    sweep_clk, in_window, tb.dut.u_sweep_ctrl.take_start,
    1'b1, `GROUP_GATE(u_sweep_ctrl.u_gate_timing),
    {tb.dut.u_sweep_ctrl.first_start, tb.dut.u_sweep_ctrl.last_start});

  group_activity_counter #("u_sweep_ctrl", "cycle", -1, 64) u_sweep_cycle (
    sweep_clk, in_window, 1'b1, 1'b1, sweep_clk,
    {tb.dut.u_sweep_ctrl.gap_count, tb.dut.u_sweep_ctrl.pass_cycle});

  group_activity_counter #("u_sweep_ctrl", "completed", -1, 12) u_sweep_completed (
    sweep_clk, in_window,
    tb.dut.u_sweep_ctrl.rst || tb.dut.u_sweep_ctrl.pass_clear || tb.dut.u_sweep_ctrl.sweep_written,
    1'b1, `GROUP_GATE(u_sweep_ctrl.u_gate_completed),
    tb.dut.u_sweep_ctrl.sweeps_completed);

  group_activity_counter #("u_sweep_ctrl", "product", -1, 26) u_sweep_product (
    sweep_clk, in_window, tb.dut.u_sweep_ctrl.peak_done,
    1'b1, `GROUP_GATE(u_sweep_ctrl.u_gate_product),
    tb.dut.u_sweep_ctrl.dispersion_product);

  group_activity_counter #("u_sweep_ctrl", "result", -1, 266) u_sweep_result (
    sweep_clk, in_window, tb.dut.u_sweep_ctrl.rst || tb.dut.u_sweep_ctrl.pass_done,
    1'b1, `GROUP_GATE(u_sweep_ctrl.u_gate_result),
    {tb.dut.u_sweep_ctrl.res_peak_lag, tb.dut.u_sweep_ctrl.res_peak_value, tb.dut.u_sweep_ctrl.res_peak_below,
     tb.dut.u_sweep_ctrl.res_peak_above, tb.dut.u_sweep_ctrl.res_dispersion, tb.dut.u_sweep_ctrl.res_pass_cycles,
     tb.dut.u_sweep_ctrl.res_sweep_first, tb.dut.u_sweep_ctrl.res_sweep_last, tb.dut.u_sweep_ctrl.res_sweep_gap_max});

  // envelope
  wire envelope_clk = tb.dut.unit_clk[2];

  group_activity_counter #("u_envelope", "shift", -1, 5) u_envelope_shift (
    envelope_clk, in_window, tb.dut.u_envelope.clear,
    1'b1, `GROUP_GATE(u_envelope.u_gate_shift),
    tb.dut.u_envelope.shift);

  group_activity_counter #("u_envelope", "valid", -1, 5) u_envelope_valid (
    envelope_clk, in_window, 1'b1, 1'b1, envelope_clk,
    {tb.dut.u_envelope.power_valid, tb.dut.u_envelope.e_valid, tb.dut.u_envelope.level_valid,
     tb.dut.u_envelope.scaled_valid, tb.dut.u_envelope.sample_valid});

  group_activity_counter #("u_envelope", "power", -1, 44) u_envelope_power (
    envelope_clk, in_window, tb.dut.u_envelope.ifft_valid,
    1'b1, `GROUP_GATE(u_envelope.u_gate_power),
    {tb.dut.u_envelope.power_x, tb.dut.u_envelope.power_y});

  group_activity_counter #("u_envelope", "energy", -1, 23) u_envelope_energy (
    envelope_clk, in_window, tb.dut.u_envelope.power_valid,
    1'b1, `GROUP_GATE(u_envelope.u_gate_energy),
    tb.dut.u_envelope.e);

  group_activity_counter #("u_envelope", "write", -1, 34) u_envelope_write (
    envelope_clk, in_window, tb.dut.u_envelope.clear || tb.dut.u_envelope.e_valid,
    1'b1, `GROUP_GATE(u_envelope.u_gate_write),
    {tb.dut.u_envelope.write_index, tb.dut.u_envelope.write_mode, tb.dut.u_envelope.sum});

  group_activity_counter #("u_envelope", "mean", -1, 23) u_envelope_mean (
    envelope_clk, in_window, tb.dut.u_envelope.slice_end,
    1'b1, `GROUP_GATE(u_envelope.u_gate_mean),
    tb.dut.u_envelope.mean);

  for (genvar i = 0; i < 32; i++) begin : g_word
    group_activity_counter #("u_envelope", "word", i, 23) u_word (
      envelope_clk, in_window, tb.dut.u_envelope.e_valid && tb.dut.u_envelope.write_address == 5'(i),
      1'b1, `GROUP_GATE(u_envelope.g_word[i].u_gate_word),
      tb.dut.u_envelope.buffer[i]);
  end

  group_activity_counter #("u_envelope", "read", -1, 7) u_envelope_read (
    envelope_clk, in_window,
    tb.dut.u_envelope.clear || tb.dut.u_envelope.slice_end || tb.dut.u_envelope.read_active,
    1'b1, envelope_clk,
    {tb.dut.u_envelope.read_active, tb.dut.u_envelope.read_t, tb.dut.u_envelope.read_mode});

  group_activity_counter #("u_envelope", "level", -1, 30) u_envelope_level (
    envelope_clk, in_window, tb.dut.u_envelope.read_active,
    1'b1, `GROUP_GATE(u_envelope.u_gate_level),
    {tb.dut.u_envelope.level_upper, tb.dut.u_envelope.level_t, tb.dut.u_envelope.level_negative,
     tb.dut.u_envelope.level_magnitude});

  group_activity_counter #("u_envelope", "scaled", -1, 16) u_envelope_scaled (
    envelope_clk, in_window, tb.dut.u_envelope.level_valid,
    1'b1, `GROUP_GATE(u_envelope.u_gate_scaled),
    {tb.dut.u_envelope.scaled_upper, tb.dut.u_envelope.scaled_t, tb.dut.u_envelope.scaled_negative,
     tb.dut.u_envelope.scaled});

  group_activity_counter #("u_envelope", "output", -1, 14) u_envelope_output (
    envelope_clk, in_window, tb.dut.u_envelope.scaled_valid,
    1'b1, `GROUP_GATE(u_envelope.u_gate_output),
    {tb.dut.u_envelope.env_upper, tb.dut.u_envelope.env_t, tb.dut.u_envelope.env_sample});

  group_activity_counter #("u_envelope", "block", -1, 16) u_envelope_block (
    envelope_clk, in_window,
    tb.dut.u_envelope.clear
      || (tb.dut.u_envelope.sample_valid && !tb.dut.u_envelope.env_upper && tb.dut.u_envelope.env_t == 5'd31),
    1'b1, `GROUP_GATE(u_envelope.u_gate_block),
    tb.dut.u_envelope.env_block);

endmodule
