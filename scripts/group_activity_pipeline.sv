// Register group activity of the IFFT, correlator and lag accumulator over one window
`timescale 1ns/1ps

// One group: on each falling edge of the unit's clock inside the window we
// count the rising edge just passed, whether the load condition held before
// it and whether any of the group's flops changed on it. A gated group also
// counts the edges that its own clock passed.
module group_activity_count #(
  parameter string UNIT = "",
  parameter string GROUP = "",
  parameter int WIDTH = 1
) (
  input logic             clk,
  input logic             window,
  input logic             load,
  input logic [WIDTH-1:0] value,
  input logic             gclk
);

  int edges = 0;
  int loads = 0;
  int changes = 0;
  int opens = 0;
  logic load_before = 1'b0;
  logic [WIDTH-1:0] value_before;
  bit opened = 1'b0;

  always @(posedge gclk) begin
    opened = 1'b1;
  end

  always @(negedge clk) begin
    if (window) begin
      edges++;
      if (load_before === 1'b1) begin
        loads++;
      end
      if (value !== value_before) begin
        changes++;
      end
      if (opened) begin
        opens++;
      end
    end
    load_before = load;
    value_before = value;
    opened = 1'b0;
  end

  always @(negedge window) begin
    $display("GROUP %s %s flops %0d edges %0d loads %0d changes %0d opens %0d", UNIT, GROUP, WIDTH, edges, loads,
             changes, opens);
  end

endmodule

// One clock gate, bound into every instance of the design, counted as the
// groups are: the rising edges of clk in the window and those that the
// gate's own output passed.
module group_activity_gate_count (
  input logic clk,
  input logic gclk,
  input logic window
);

  int edges = 0;
  int opens = 0;
  bit opened = 1'b0;

  always @(posedge gclk) begin
    opened = 1'b1;
  end

  always @(negedge clk) begin
    if (window) begin
      edges++;
      if (opened) begin
        opens++;
      end
    end
    opened = 1'b0;
  end

  always @(negedge window) begin
    $display("GATE %m edges %0d opens %0d", edges, opens);
  end

endmodule

// The gated clocks of release 1.5 are probed only when the runner defines
// GROUP_GATES, so that the monitor also builds on the RTL before them.
`ifdef GROUP_GATES
  `define GATED(clock) clock
`else
  `define GATED(clock) 1'b0
`endif

`define COUNT(instance, unit_name, group_name, bits, unit_clock, condition, flops, gate_clock) \
  group_activity_count #(.UNIT(unit_name), .GROUP(group_name), .WIDTH(bits)) instance ( \
    .clk (unit_clock), .window (window), .load (condition), .value (flops), .gclk (`GATED(gate_clock)));

module group_activity_pipeline;

  cde_tb tb ();

  real from_ns;
  real to_ns;
  logic window = 1'b0;
  int clk_edges = 0;
  bit closed = 1'b0;

  // The runner defines GROUP_LANES, which must match the top's LANES.
  localparam int LANES = `GROUP_LANES;
  localparam int LAGS = (LANES == 64) ? 2 : 1;
  localparam int PRODUCTS = (LANES == 16) ? 16 : 32;
  localparam int ALIGNED = PRODUCTS + LAGS - 1;
  localparam int GROUPS = PRODUCTS / 8;

  initial begin
    if (tb.dut.LANES != LANES) begin
      $display("GROUP_WINDOW FAIL the monitor is built for %0d lanes, the top has %0d", LANES, tb.dut.LANES);
      $finish;
    end
    if (!$value$plusargs("group_from_ns=%f", from_ns) || !$value$plusargs("group_to_ns=%f", to_ns)
        || to_ns <= from_ns) begin
      $display("GROUP_WINDOW FAIL no window given");
      $finish;
    end
    #(from_ns);
    window = 1'b1;
    #(to_ns - from_ns);
    window = 1'b0;
    closed = 1'b1;
    #1;
    $display("GROUP_WINDOW %0.1f to %0.1f ns closed, clk edges %0d", from_ns, to_ns, clk_edges);
    $finish;
  end

  always @(negedge tb.dut.clk) begin
    if (window) begin
      clk_edges++;
    end
  end

`ifdef GROUP_GATES
  bind cde_clock_gate group_activity_gate_count u_gate_activity (clk, gclk, group_activity_pipeline.window);
`endif

  final begin
    if (!closed) begin
      $display("GROUP_WINDOW FAIL the run ended at %0.1f ns, before the window closed", $realtime);
    end
  end

  // IFFT

  `COUNT(u_ifft_read, "u_ifft", "read", 8, tb.dut.u_ifft.clk, 1'b1,
         ({tb.dut.u_ifft.slice_read, tb.dut.u_ifft.slice_read_set, tb.dut.u_ifft.read_count}), 1'b0)
  `COUNT(u_ifft_valid, "u_ifft", "valid", 2, tb.dut.u_ifft.clk, 1'b1,
         ({tb.dut.u_ifft.read_pending, tb.dut.u_ifft.bin_valid}), 1'b0)
  `COUNT(u_ifft_bin, "u_ifft", "bin", 44, tb.dut.u_ifft.clk, tb.dut.u_ifft.read_pending,
         tb.dut.u_ifft.bin_data, tb.dut.u_ifft.bin_clk)

  // delay lines, packed
  logic [16*48-1:0] line_0;
  logic [8*52-1:0]  line_1;
  logic [4*52-1:0]  line_2;
  logic [2*52-1:0]  line_3;
  logic [52-1:0]    line_4;

  for (genvar k = 0; k < 16; k++) begin : g_line_0
    assign line_0[48*k +: 48] = tb.dut.u_ifft.u_stage_0.line_data[k];
  end
  for (genvar k = 0; k < 8; k++) begin : g_line_1
    assign line_1[52*k +: 52] = tb.dut.u_ifft.g_stage[1].u_stage.line_data[k];
  end
  for (genvar k = 0; k < 4; k++) begin : g_line_2
    assign line_2[52*k +: 52] = tb.dut.u_ifft.g_stage[2].u_stage.line_data[k];
  end
  for (genvar k = 0; k < 2; k++) begin : g_line_3
    assign line_3[52*k +: 52] = tb.dut.u_ifft.g_stage[3].u_stage.line_data[k];
  end
  assign line_4 = tb.dut.u_ifft.g_stage[4].u_stage.line_data[0];

  // stage 0
  `COUNT(u_stage_0_line, "u_ifft", "stage0.line", 789, tb.dut.u_ifft.clk,
         tb.dut.u_ifft.u_stage_0.clear | tb.dut.u_ifft.u_stage_0.line_shift,
         ({tb.dut.u_ifft.u_stage_0.in_count, line_0, tb.dut.u_ifft.u_stage_0.line_valid}), 1'b0)
  `COUNT(u_stage_0_emit, "u_ifft", "stage0.emit", 113, tb.dut.u_ifft.clk,
         tb.dut.u_ifft.u_stage_0.clear | tb.dut.u_ifft.u_stage_0.emit_valid,
         ({tb.dut.u_ifft.u_stage_0.out_count, tb.dut.u_ifft.u_stage_0.g_general.sdf_data,
           tb.dut.u_ifft.u_stage_0.g_general.sdf_sum, tb.dut.u_ifft.u_stage_0.g_general.sdf_cos,
           tb.dut.u_ifft.u_stage_0.g_general.sdf_half_difference, tb.dut.u_ifft.u_stage_0.g_general.sdf_half_sum}),
         tb.dut.u_ifft.u_stage_0.emit_clk)
  `COUNT(u_stage_0_product, "u_ifft", "stage0.product", 134, tb.dut.u_ifft.clk,
         tb.dut.u_ifft.u_stage_0.g_general.sdf_valid,
         ({tb.dut.u_ifft.u_stage_0.g_general.k1, tb.dut.u_ifft.u_stage_0.g_general.k2,
           tb.dut.u_ifft.u_stage_0.g_general.k3}), tb.dut.u_ifft.u_stage_0.g_general.product_clk)
  `COUNT(u_stage_0_out, "u_ifft", "stage0.out", 48, tb.dut.u_ifft.clk, tb.dut.u_ifft.u_stage_0.rounded_valid,
         tb.dut.u_ifft.u_stage_0.out_data, tb.dut.u_ifft.u_stage_0.out_clk)
  `COUNT(u_stage_0_valid, "u_ifft", "stage0.valid", 3, tb.dut.u_ifft.clk, 1'b1,
         ({tb.dut.u_ifft.u_stage_0.g_general.sdf_valid, tb.dut.u_ifft.u_stage_0.g_general.product_valid,
           tb.dut.u_ifft.u_stage_0.out_valid}), 1'b0)

  // stage 1
  `COUNT(u_stage_1_line, "u_ifft", "stage1.line", 428, tb.dut.u_ifft.clk,
         tb.dut.u_ifft.g_stage[1].u_stage.clear | tb.dut.u_ifft.g_stage[1].u_stage.line_shift,
         ({tb.dut.u_ifft.g_stage[1].u_stage.in_count, line_1, tb.dut.u_ifft.g_stage[1].u_stage.line_valid}), 1'b0)
  `COUNT(u_stage_1_emit, "u_ifft", "stage1.emit", 117, tb.dut.u_ifft.clk,
         tb.dut.u_ifft.g_stage[1].u_stage.clear | tb.dut.u_ifft.g_stage[1].u_stage.emit_valid,
         ({tb.dut.u_ifft.g_stage[1].u_stage.out_count, tb.dut.u_ifft.g_stage[1].u_stage.g_general.sdf_data,
           tb.dut.u_ifft.g_stage[1].u_stage.g_general.sdf_sum, tb.dut.u_ifft.g_stage[1].u_stage.g_general.sdf_cos,
           tb.dut.u_ifft.g_stage[1].u_stage.g_general.sdf_half_difference,
           tb.dut.u_ifft.g_stage[1].u_stage.g_general.sdf_half_sum}),
         tb.dut.u_ifft.g_stage[1].u_stage.emit_clk)
  `COUNT(u_stage_1_product, "u_ifft", "stage1.product", 138, tb.dut.u_ifft.clk,
         tb.dut.u_ifft.g_stage[1].u_stage.g_general.sdf_valid,
         ({tb.dut.u_ifft.g_stage[1].u_stage.g_general.k1, tb.dut.u_ifft.g_stage[1].u_stage.g_general.k2,
           tb.dut.u_ifft.g_stage[1].u_stage.g_general.k3}), tb.dut.u_ifft.g_stage[1].u_stage.g_general.product_clk)
  `COUNT(u_stage_1_out, "u_ifft", "stage1.out", 48, tb.dut.u_ifft.clk,
         tb.dut.u_ifft.g_stage[1].u_stage.rounded_valid, tb.dut.u_ifft.g_stage[1].u_stage.out_data,
         tb.dut.u_ifft.g_stage[1].u_stage.out_clk)
  `COUNT(u_stage_1_valid, "u_ifft", "stage1.valid", 3, tb.dut.u_ifft.clk, 1'b1,
         ({tb.dut.u_ifft.g_stage[1].u_stage.g_general.sdf_valid, tb.dut.u_ifft.g_stage[1].u_stage.g_general.product_valid,
           tb.dut.u_ifft.g_stage[1].u_stage.out_valid}), 1'b0)

  // stage 2
  `COUNT(u_stage_2_line, "u_ifft", "stage2.line", 215, tb.dut.u_ifft.clk,
         tb.dut.u_ifft.g_stage[2].u_stage.clear | tb.dut.u_ifft.g_stage[2].u_stage.line_shift,
         ({tb.dut.u_ifft.g_stage[2].u_stage.in_count, line_2, tb.dut.u_ifft.g_stage[2].u_stage.line_valid}), 1'b0)
  `COUNT(u_stage_2_emit, "u_ifft", "stage2.emit", 57, tb.dut.u_ifft.clk,
         tb.dut.u_ifft.g_stage[2].u_stage.clear | tb.dut.u_ifft.g_stage[2].u_stage.emit_valid,
         ({tb.dut.u_ifft.g_stage[2].u_stage.out_count, tb.dut.u_ifft.g_stage[2].u_stage.g_eighth.sdf_data,
           tb.dut.u_ifft.g_stage[2].u_stage.g_eighth.sdf_turn}), tb.dut.u_ifft.g_stage[2].u_stage.emit_clk)
  `COUNT(u_stage_2_product, "u_ifft", "stage2.product", 88, tb.dut.u_ifft.clk,
         tb.dut.u_ifft.g_stage[2].u_stage.g_eighth.sdf_valid, tb.dut.u_ifft.g_stage[2].u_stage.g_eighth.product,
         tb.dut.u_ifft.g_stage[2].u_stage.g_eighth.product_clk)
  `COUNT(u_stage_2_out, "u_ifft", "stage2.out", 48, tb.dut.u_ifft.clk,
         tb.dut.u_ifft.g_stage[2].u_stage.rounded_valid, tb.dut.u_ifft.g_stage[2].u_stage.out_data,
         tb.dut.u_ifft.g_stage[2].u_stage.out_clk)
  `COUNT(u_stage_2_valid, "u_ifft", "stage2.valid", 3, tb.dut.u_ifft.clk, 1'b1,
         ({tb.dut.u_ifft.g_stage[2].u_stage.g_eighth.sdf_valid, tb.dut.u_ifft.g_stage[2].u_stage.g_eighth.product_valid,
           tb.dut.u_ifft.g_stage[2].u_stage.out_valid}), 1'b0)

  // stage 3
  `COUNT(u_stage_3_line, "u_ifft", "stage3.line", 108, tb.dut.u_ifft.clk,
         tb.dut.u_ifft.g_stage[3].u_stage.clear | tb.dut.u_ifft.g_stage[3].u_stage.line_shift,
         ({tb.dut.u_ifft.g_stage[3].u_stage.in_count, line_3, tb.dut.u_ifft.g_stage[3].u_stage.line_valid}), 1'b0)
  `COUNT(u_stage_3_emit, "u_ifft", "stage3.emit", 2, tb.dut.u_ifft.clk,
         tb.dut.u_ifft.g_stage[3].u_stage.clear | tb.dut.u_ifft.g_stage[3].u_stage.emit_valid,
         tb.dut.u_ifft.g_stage[3].u_stage.out_count, tb.dut.u_ifft.g_stage[3].u_stage.emit_clk)
  `COUNT(u_stage_3_out, "u_ifft", "stage3.out", 48, tb.dut.u_ifft.clk,
         tb.dut.u_ifft.g_stage[3].u_stage.rounded_valid, tb.dut.u_ifft.g_stage[3].u_stage.out_data,
         tb.dut.u_ifft.g_stage[3].u_stage.out_clk)
  `COUNT(u_stage_3_valid, "u_ifft", "stage3.valid", 1, tb.dut.u_ifft.clk, 1'b1,
         tb.dut.u_ifft.g_stage[3].u_stage.out_valid, 1'b0)

  // stage 4
  `COUNT(u_stage_4_line, "u_ifft", "stage4.line", 54, tb.dut.u_ifft.clk,
         tb.dut.u_ifft.g_stage[4].u_stage.clear | tb.dut.u_ifft.g_stage[4].u_stage.line_shift,
         ({tb.dut.u_ifft.g_stage[4].u_stage.in_count, line_4, tb.dut.u_ifft.g_stage[4].u_stage.line_valid}), 1'b0)
  `COUNT(u_stage_4_out, "u_ifft", "stage4.out", 48, tb.dut.u_ifft.clk,
         tb.dut.u_ifft.g_stage[4].u_stage.rounded_valid, tb.dut.u_ifft.g_stage[4].u_stage.out_data,
         tb.dut.u_ifft.g_stage[4].u_stage.out_clk)
  `COUNT(u_stage_4_valid, "u_ifft", "stage4.valid", 1, tb.dut.u_ifft.clk, 1'b1,
         tb.dut.u_ifft.g_stage[4].u_stage.out_valid, 1'b0)

  // correlator, packed
  logic [ALIGNED*8-1:0]        aligned;
  logic [LAGS*PRODUCTS*16-1:0] product;
  logic [LAGS*GROUPS*19-1:0]   group_sum;

  for (genvar j = 0; j < ALIGNED; j++) begin : g_aligned
    assign aligned[8*j +: 8] = tb.dut.u_correlator.aligned[j];
  end
  for (genvar s = 0; s < LAGS; s++) begin : g_lag
    for (genvar k = 0; k < PRODUCTS; k++) begin : g_product
      assign product[16*(PRODUCTS*s + k) +: 16] = tb.dut.u_correlator.product[s][k];
    end
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      assign group_sum[19*(GROUPS*s + g) +: 19] = tb.dut.u_correlator.group_sum[s][g];
    end
  end

  `COUNT(u_correlator_valid, "u_correlator", "valid", 4, tb.dut.u_correlator.clk, 1'b1,
         ({tb.dut.u_correlator.take_active, tb.dut.u_correlator.aligned_valid, tb.dut.u_correlator.product_valid,
           tb.dut.u_correlator.group_valid}), 1'b0)
  `COUNT(u_correlator_take, "u_correlator", "take", 14, tb.dut.u_correlator.clk, tb.dut.u_correlator.issue_valid,
         ({tb.dut.u_correlator.take_index, tb.dut.u_correlator.take_phase, tb.dut.u_correlator.take_first,
           tb.dut.u_correlator.take_final, tb.dut.u_correlator.take_last}), 1'b0)
  `COUNT(u_correlator_halves, "u_correlator", "halves", 512, tb.dut.u_correlator.clk,
         |tb.dut.u_correlator.window_load, ({tb.dut.u_correlator.half_odd, tb.dut.u_correlator.half_even}),
         tb.dut.u_correlator.halves_clk)
  `COUNT(u_correlator_aligned, "u_correlator", "aligned", 14 + 8 * ALIGNED, tb.dut.u_correlator.clk,
         tb.dut.u_correlator.take_active,
         ({tb.dut.u_correlator.aligned_phase, tb.dut.u_correlator.aligned_index, tb.dut.u_correlator.aligned_first,
           tb.dut.u_correlator.aligned_final, tb.dut.u_correlator.aligned_last, aligned}), 1'b0)
  `COUNT(u_correlator_product, "u_correlator", "product", 14 + 16 * LAGS * PRODUCTS, tb.dut.u_correlator.clk,
         tb.dut.u_correlator.aligned_valid,
         ({tb.dut.u_correlator.product_phase, tb.dut.u_correlator.product_index, tb.dut.u_correlator.product_first,
           tb.dut.u_correlator.product_final, tb.dut.u_correlator.product_last, product}), 1'b0)
  `COUNT(u_correlator_group, "u_correlator", "group", 14 + 19 * LAGS * GROUPS, tb.dut.u_correlator.clk,
         tb.dut.u_correlator.product_valid,
         ({tb.dut.u_correlator.group_phase, tb.dut.u_correlator.lag_index, tb.dut.u_correlator.lag_first,
           tb.dut.u_correlator.lag_final, tb.dut.u_correlator.lag_last, group_sum}), 1'b0)
  `COUNT(u_correlator_sum, "u_correlator", "sum", 21 * LAGS, tb.dut.u_correlator.clk, tb.dut.u_correlator.group_valid,
         tb.dut.u_correlator.lag_sum, 1'b0)

  // lag accumulator
  `COUNT(u_lag_accum_control, "u_lag_accum", "control", 3, tb.dut.u_lag_accum.clk, 1'b1,
         ({tb.dut.u_lag_accum.readout_mode, tb.dut.u_lag_accum.readout_step}), 1'b0)
  `COUNT(u_lag_accum_readout, "u_lag_accum", "readout", 34, tb.dut.u_lag_accum.clk,
         tb.dut.u_lag_accum.lag_rd_strobe | tb.dut.u_lag_accum.readout_step[1],
         ({tb.dut.u_lag_accum.readout_bank, tb.dut.u_lag_accum.lag_rd_data}), tb.dut.u_lag_accum.readout_clk)
  `COUNT(u_lag_accum_valid, "u_lag_accum", "valid", 2, tb.dut.u_lag_accum.clk, 1'b1,
         ({tb.dut.u_lag_accum.read_valid, tb.dut.u_lag_accum.write_valid}), 1'b0)
  `COUNT(u_lag_accum_read, "u_lag_accum", "read", 13, tb.dut.u_lag_accum.clk, tb.dut.u_lag_accum.lag_valid,
         ({tb.dut.u_lag_accum.read_index, tb.dut.u_lag_accum.read_first, tb.dut.u_lag_accum.read_final,
           tb.dut.u_lag_accum.read_last}), 1'b0)
  `COUNT(u_lag_accum_write, "u_lag_accum", "write", 13 + 21 * LAGS, tb.dut.u_lag_accum.clk, tb.dut.u_lag_accum.read_valid,
         ({tb.dut.u_lag_accum.write_index, tb.dut.u_lag_accum.write_first, tb.dut.u_lag_accum.write_final,
           tb.dut.u_lag_accum.write_last, tb.dut.u_lag_accum.sum_hold}), 1'b0)
  `COUNT(u_lag_accum_bank, "u_lag_accum", "bank", 8, tb.dut.u_lag_accum.clk, 1'b1,
         ({tb.dut.u_lag_accum.bank_ce, tb.dut.u_lag_accum.bank_we}), 1'b0)

  `define ADDRESS(BANK) \
    `COUNT(u_lag_accum_address_``BANK, "u_lag_accum", `"address``BANK`", 8, tb.dut.u_lag_accum.clk, \
           tb.dut.u_lag_accum.write_any[BANK] | tb.dut.u_lag_accum.readout_hit[BANK] | tb.dut.u_lag_accum.read_any[BANK], \
           tb.dut.u_lag_accum.bank_addr[BANK], tb.dut.u_lag_accum.g_bank[BANK].address_clk)

  `ADDRESS(0)
  `ADDRESS(1)
  `ADDRESS(2)
  `ADDRESS(3)

  // assertion-only count, which synthesis drops
  `COUNT(u_lag_accum_settle, "u_lag_accum", "settle", 4, tb.dut.u_lag_accum.clk,
         tb.dut.u_lag_accum.rst | tb.dut.u_lag_accum.pass_clear | tb.dut.u_lag_accum.pipeline_block
         | !tb.dut.u_lag_accum.access_next | (tb.dut.u_lag_accum.settle != 4'd15),
         tb.dut.u_lag_accum.settle, 1'b0)

endmodule
