// Self-checking top-level testbench of cde, run by +test=NAME
`timescale 1ns/1ps

// Accesses of the ten SRAM macros. A probe bound into each macro model
// (tb/cde_tb_enables.sv) notes the access of every rising edge of the
// macro's clock pin, and the bench checks them on the next falling edge of
// clk. The sign-off's bench allows no look inside the design, so it is built
// without the probes, and the bench then leaves the enables unchecked.
package cde_tb_macros;

  localparam int MACROS = 10;
  localparam int FIRST_HISTORY = 4;
  localparam int FIRST_LAG_BANK = 6;

  string path [MACROS];
  int enlisted [MACROS] = '{default: 0};
  string strays [$];
  bit access [MACROS] = '{default: 1'b0};
  bit write [MACROS] = '{default: 1'b0};
  int address [MACROS] = '{default: 0};
  bit unknown [MACROS] = '{default: 1'b0};
  bit held [MACROS] = '{default: 1'b0};
  int edges [MACROS] = '{default: 0};

  function automatic int find(input string text, input string key);
    for (int i = 0; i + key.len() <= text.len(); i++)
      if (text.substr(i, i + key.len() - 1) == key)
        return i;
    return -1;
  endfunction

  function automatic int digit_after(input string text, input string key);
    int at;
    at = find(text, key);
    if (at < 0)
      return -1;
    for (int i = at + key.len(); i < text.len(); i++)
      if (text[i] >= 8'd48 && text[i] <= 8'd57)
        return text[i] - 8'd48;
    return -1;
  endfunction

  // Slice buffers are 0 to 3 (set times 2, plus 1 for the lower slice),
  // history banks 4 (even) and 5 (odd), lag banks 6 to 9.
  function automatic int enlist(input string name, input int kind);
    int id;
    int number;
    id = -1;
    if (kind == 0) begin
      number = digit_after(name, "g_set");
      if (number inside {0, 1} && (find(name, "u_upper") >= 0) != (find(name, "u_lower") >= 0))
        id = 2 * number + ((find(name, "u_lower") >= 0) ? 1 : 0);
    end else if (kind == 1) begin
      if ((find(name, "u_bank_even") >= 0) != (find(name, "u_bank_odd") >= 0))
        id = FIRST_HISTORY + ((find(name, "u_bank_odd") >= 0) ? 1 : 0);
    end else begin
      number = digit_after(name, "g_bank");
      if (number inside {[0:3]})
        id = FIRST_LAG_BANK + number;
    end
    if (id < 0) begin
      strays.push_back(name);
      return -1;
    end
    path[id] = name;
    enlisted[id]++;
    return id;
  endfunction

  // held: the pins are as they were after the macro's last edge, which
  // after a stop of its clock means an access that was set up before it
  function automatic void note(input int id, input logic ce, input logic we, input logic [7:0] addr,
                               input bit same);
    if (id < 0)
      return;
    edges[id]++;
    if (ce === 1'b0)
      return;
    held[id] = same;
    access[id] = 1'b1;
    write[id] = (we === 1'b1);
    address[id] = int'(addr);
    if ($isunknown({ce, we, addr}))
      unknown[id] = 1'b1;
  endfunction

  // Units whose own clock edge ended a cycle with pass_clear high, history 0
  // and lag accumulator 1.
  int units_enlisted [2] = '{default: 0};
  bit clearing [2] = '{default: 1'b0};

  function automatic void enlist_unit(input int unit);
    units_enlisted[unit]++;
  endfunction

  // History read requests (read_start or read_next) as the unit's clock
  // takes them. A clearing edge keeps the request of the unit's edge before,
  // which it performs unless the unit drops it. Banks are 0 (even), 1 (odd)
  // and 2 (both, for read_start). The counts and the last_clear fields are
  // never cleared, so the bench may read them on any later falling edge.
  bit request_q [2] = '{default: 1'b0};
  int request_bank_q [2] = '{default: 0};
  int request_address_q [2] = '{default: 0};
  longint requests [2] = '{default: 0};
  longint request_starts [2] = '{default: 0};
  longint clearings [2] = '{default: 0};
  bit clearing_read [2] = '{default: 1'b0};
  bit last_clear_read [2] = '{default: 1'b0};
  int last_clear_bank [2] = '{default: 0};
  int last_clear_address [2] = '{default: 0};

  function automatic void note_clear(input int unit, input logic pass_clear, input logic read_start,
                                     input logic read_next, input logic read_bank, input logic [7:0] read_address);
    if (pass_clear === 1'b1) begin
      clearing[unit] = 1'b1;
      clearing_read[unit] = request_q[unit];
      clearings[unit]++;
      last_clear_read[unit] = request_q[unit];
      last_clear_bank[unit] = request_bank_q[unit];
      last_clear_address[unit] = request_address_q[unit];
    end
    request_q[unit] = (read_start === 1'b1 || read_next === 1'b1);
    if (request_q[unit]) begin
      requests[unit]++;
      request_bank_q[unit] = (read_start === 1'b1) ? 2 : (read_bank === 1'b1) ? 1 : 0;
      request_address_q[unit] = int'(read_address);
    end
    if (read_start === 1'b1)
      request_starts[unit]++;
  endfunction

  function automatic void clear();
    for (int id = 0; id < MACROS; id++) begin
      access[id] = 1'b0;
      write[id] = 1'b0;
      unknown[id] = 1'b0;
    end
    clearing = '{default: 1'b0};
    clearing_read = '{default: 1'b0};
  endfunction

endpackage

module cde_tb;

  // Sizes and file layout

  localparam int LAGS = 1024;
  localparam int BEATS = 128;
  localparam int MAX_BLOCKS = 64;
  localparam int EXPECT_LINES = LAGS + 6;
  localparam int LINE_PEAK_LAG = LAGS;
  localparam int LINE_PEAK_VALUE = LAGS + 1;
  localparam int LINE_PEAK_BELOW = LAGS + 2;
  localparam int LINE_PEAK_ABOVE = LAGS + 3;
  localparam int LINE_DISPERSION = LAGS + 4;
  localparam int LINE_BLOCKS = LAGS + 5;

  localparam int FIELD_UPPER_FIRST = 0;
  localparam int FIELD_LOWER_FIRST = 1;
  localparam int FIELD_SHIFT = 2;
  localparam int FIELD_SWEEPS = 3;
  localparam int FIELD_SCALE = 4;

  // Register map

  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CONTROL = 16'h0004;
  localparam logic [15:0] REG_STATUS = 16'h0008;
  localparam logic [15:0] REG_UPPER_FIRST = 16'h0010;
  localparam logic [15:0] REG_LOWER_FIRST = 16'h0014;
  localparam logic [15:0] REG_SHIFT = 16'h0018;
  localparam logic [15:0] REG_SWEEPS = 16'h001C;
  localparam logic [15:0] REG_SCALE = 16'h0020;
  localparam logic [15:0] REG_PEAK_LAG = 16'h0030;
  localparam logic [15:0] REG_PEAK_VALUE = 16'h0034;
  localparam logic [15:0] REG_PEAK_BELOW = 16'h0038;
  localparam logic [15:0] REG_PEAK_ABOVE = 16'h003C;
  localparam logic [15:0] REG_DISPERSION = 16'h0040;
  localparam logic [15:0] REG_PASS_CYCLES = 16'h0050;
  localparam logic [15:0] REG_SWEEP_FIRST = 16'h0054;
  localparam logic [15:0] REG_SWEEP_LAST = 16'h0058;
  localparam logic [15:0] REG_SWEEP_GAP_MAX = 16'h005C;
  localparam logic [15:0] REG_LAG_INDEX = 16'h0060;
  localparam logic [15:0] REG_LAG_VALUE = 16'h0064;

  localparam logic [31:0] ID_BASE = 32'h0CDE_0000;
  localparam logic [31:0] CONTROL_ARM = 32'h1;
  localparam logic [31:0] CONTROL_ABORT = 32'h2;

  // Clocks and resets

  localparam real CFG_PERIOD_NS = 4.0;
  localparam real CFG_PHASE_NS = 1.337;
  localparam real CFG_DRIVE_NS = 1.0;
  localparam real RESET_MIN_NS = 32.0;

  // A pass ends at most this many cycles after its last sweep's last lag:
  // the 14-cycle update bound plus the peak unit and the result latch.
  localparam int END_SLACK = 32;

  // Without gaps the first sweep starts this many cycles after the first
  // start (Lintonite-CDE plan, section Pass time).
  localparam int SWEEP_LEAD = 4375;

  // cycles from a bad beat to sts_error that still count as a few
  localparam int ERROR_LATENCY = 16;

  real period_ns = 0.941;
  real clk_high_ns;
  real clk_low_ns;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    clk_high_ns = $floor(period_ns * 500.0) / 1000.0;
    clk_low_ns = period_ns - clk_high_ns;
    forever begin
      #(clk_low_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

  // cfg_clk starts off the clk grid, and its 4 ns period drifts against clk
  initial begin
    #(CFG_PHASE_NS);
    forever begin
      cfg_clk = 1'b1;
      #(CFG_PERIOD_NS / 2.0) cfg_clk = 1'b0;
      #(CFG_PERIOD_NS / 2.0);
    end
  end

  // Device under test

  logic in_valid = 1'b0;
  logic in_start = 1'b0;
  logic [87:0] in_xi = '0;
  logic [87:0] in_xq = '0;
  logic [87:0] in_yi = '0;
  logic [87:0] in_yq = '0;
  logic cfg_req = 1'b0;
  logic cfg_we = 1'b0;
  logic [15:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  wire [31:0] cfg_rdata;
  wire cfg_ack;
  wire sts_busy;
  wire sts_done;
  wire sts_error;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  // The sign-off bench builds the top as it stands. The benches at 16 and
  // 64 lanes set CDE_TB_LANES to build the same top at that lane count.
`ifdef CDE_TB_LANES
  cde #(.LANES(`CDE_TB_LANES)) dut (
`else
  cde dut (
`endif
    .clk(clk),
    .rst_n(rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .in_valid(in_valid),
    .in_start(in_start),
    .in_xi(in_xi),
    .in_xq(in_xq),
    .in_yi(in_yi),
    .in_yq(in_yq),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata),
    .cfg_ack(cfg_ack),
    .sts_busy(sts_busy),
    .sts_done(sts_done),
    .sts_error(sts_error),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Failures

  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 50)
      $error("%s", message);
    else if (errors == 51)
      $display("further failures are counted but not printed");
  endfunction

  function automatic void check_value(input string what, input logic [31:0] got, input logic [31:0] want);
    if (got !== want)
      fail($sformatf("%s: expected 0x%08h (%0d), got 0x%08h (%0d)", what, want, $signed(want), got, $signed(got)));
  endfunction

  function automatic void check_true(input string what, input bit condition, input string detail);
    if (!condition)
      fail($sformatf("%s: %s", what, detail));
  endfunction

  task automatic finish_run();
    report_enables();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d failures)", errors);
    $finish;
  endtask

  // Watchdog

  // The limit is set for a 0.941 ns clk and stretches with a slower one.
  realtime watchdog_ns = 3_000_000.0;

  function automatic real clock_stretch();
    return (period_ns > 0.941) ? period_ns / 0.941 : 1.0;
  endfunction

  initial begin
    forever begin
      #1000.0;
      if ($realtime > watchdog_ns * clock_stretch()) begin
        fail($sformatf("watchdog: run still going at %0.0f ns, limit %0.0f ns", $realtime,
                       watchdog_ns * clock_stretch()));
        $display("BENCH FAIL (watchdog)");
        $finish;
      end
    end
  end

  // Test cases

  logic [351:0] spectrum0 [0:MAX_BLOCKS * BEATS - 1];
  logic [351:0] spectrum1 [0:MAX_BLOCKS * BEATS - 1];
  logic [31:0] expected0 [0:EXPECT_LINES - 1];
  logic [31:0] expected1 [0:EXPECT_LINES - 1];
  logic [31:0] settings0 [0:4];
  logic [31:0] settings1 [0:4];
  logic [31:0] block_count [0:0];
  string case_folder = "tests/cases";
  string case_name [2];
  int case_blocks [2] = '{1, 1};
  int lanes = 32;

  function automatic logic [351:0] beat_word(input int slot, input int index);
    return (slot == 0) ? spectrum0[index] : spectrum1[index];
  endfunction

  function automatic logic [31:0] expected_line(input int slot, input int line);
    return (slot == 0) ? expected0[line] : expected1[line];
  endfunction

  function automatic logic [31:0] setting(input int slot, input int field);
    return (slot == 0) ? settings0[field] : settings1[field];
  endfunction

  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 0;
    $fclose(fd);
    return 1;
  endfunction

  task automatic load_case(input int slot, input string name);
    string folder;
    string files [4];
    int blocks;
    int errors_before;
    errors_before = errors;
    folder = {case_folder, "/", name, "/"};
    files[0] = {folder, "blocks.hex"};
    files[1] = {folder, "config.hex"};
    files[2] = {folder, "spectrum.hex"};
    files[3] = {folder, $sformatf("expect_L%0d.hex", lanes)};
    foreach (files[i])
      if (!file_exists(files[i])) begin
        fail($sformatf("case %s: cannot open %s", name, files[i]));
        finish_run();
      end

    block_count[0] = '0;
    $readmemh(files[0], block_count);
    blocks = block_count[0];
    if (blocks < 1 || blocks > MAX_BLOCKS) begin
      fail($sformatf("case %s: blocks.hex gives %0d blocks, the bench holds 1 to %0d", name, blocks, MAX_BLOCKS));
      finish_run();
    end

    if (slot == 0) begin
      settings0[FIELD_SCALE] = '1;
      spectrum0[blocks * BEATS - 1] = '1;
      expected0[LINE_BLOCKS] = '1;
      $readmemh(files[1], settings0);
      $readmemh(files[2], spectrum0, 0, blocks * BEATS - 1);
      $readmemh(files[3], expected0);
    end else begin
      settings1[FIELD_SCALE] = '1;
      spectrum1[blocks * BEATS - 1] = '1;
      expected1[LINE_BLOCKS] = '1;
      $readmemh(files[1], settings1);
      $readmemh(files[2], spectrum1, 0, blocks * BEATS - 1);
      $readmemh(files[3], expected1);
    end

    // files shorter than they should be leave the marks set
    if (setting(slot, FIELD_SCALE) > 32'hFFFF || $isunknown(setting(slot, FIELD_SCALE)))
      fail($sformatf("case %s: config.hex has fewer than 5 lines", name));
    if (&beat_word(slot, blocks * BEATS - 1))
      fail($sformatf("case %s: spectrum.hex has fewer than %0d lines", name, blocks * BEATS));
    if (&expected_line(slot, LINE_BLOCKS) || $isunknown(expected_line(slot, LINE_BLOCKS)))
      fail($sformatf("case %s: %s has fewer than %0d lines", name, files[3], EXPECT_LINES));
    if (errors != errors_before)
      finish_run();

    case_name[slot] = name;
    case_blocks[slot] = blocks;
  endtask

  function automatic logic [43:0] window_sample(input int slot, input int block, input int first, input int sample);
    logic [351:0] word;
    int bin;
    int lane;
    bin = (first + sample) % 1024;
    lane = bin / BEATS;
    word = beat_word(slot, block * BEATS + bin % BEATS);
    return {word[264 + 11 * lane +: 11], word[176 + 11 * lane +: 11], word[88 + 11 * lane +: 11], word[11 * lane +: 11]};
  endfunction

  // A pass of factor x N sweeps of a case gives factor x the case's A(l) only
  // when both edge windows repeat with a period p that divides the file, and
  // the sweep blocks 16 + i S of the long pass meet every residue mod p
  // exactly factor times as often as those of the case's own pass.
  task automatic check_repeatable(input int slot, input int factor);
    int blocks;
    int period;
    int sweeps;
    int step;
    int residue_short [MAX_BLOCKS];
    int residue_long [MAX_BLOCKS];
    bit periodic;
    blocks = case_blocks[slot];
    period = 0;
    for (int candidate = 1; candidate <= blocks && period == 0; candidate++) begin
      if (blocks % candidate != 0)
        continue;
      periodic = 1;
      for (int block = 0; block < blocks && periodic; block++)
        for (int sample = 0; sample < 32 && periodic; sample++)
          if (window_sample(slot, block, setting(slot, FIELD_UPPER_FIRST), sample) !==
                window_sample(slot, (block + candidate) % blocks, setting(slot, FIELD_UPPER_FIRST), sample) ||
              window_sample(slot, block, setting(slot, FIELD_LOWER_FIRST), sample) !==
                window_sample(slot, (block + candidate) % blocks, setting(slot, FIELD_LOWER_FIRST), sample))
            periodic = 0;
      if (periodic)
        period = candidate;
    end
    sweeps = setting(slot, FIELD_SWEEPS) + 1;
    step = 256 / lanes;
    for (int r = 0; r < MAX_BLOCKS; r++) begin
      residue_short[r] = 0;
      residue_long[r] = 0;
    end
    for (int i = 0; i < sweeps; i++)
      residue_short[(16 + i * step) % period]++;
    for (int i = 0; i < sweeps * factor; i++)
      residue_long[(16 + i * step) % period]++;
    for (int r = 0; r < period; r++)
      if (residue_long[r] != factor * residue_short[r]) begin
        fail($sformatf("case %s repeats every %0d blocks, so a pass of %0d sweeps is not %0d times its pass of %0d",
                       case_name[slot], period, sweeps * factor, factor, sweeps));
        finish_run();
      end
    $display("case %s: windows repeat every %0d blocks, a pass of %0d sweeps gives %0d x A(l)",
             case_name[slot], period, sweeps * factor, factor);
  endtask

  // Clock domain monitor and spectrum driver
  //
  // Everything here runs on the falling edge of clk: the outputs of the
  // block are settled, and what we drive is sampled at the next rising edge.

  longint cycle = 0;
  realtime posedge_time = 0;

  always @(posedge clk) begin
    cycle = cycle + 1;
    posedge_time = $realtime;
  end

  localparam int FAULT_NONE = 0;
  localparam int FAULT_EARLY = 1;
  localparam int FAULT_MISSING = 2;

  bit stream_on = 1'b0;
  bit stream_hold = 1'b0;
  bit start_storm = 1'b0;
  int beat_gap_percent = 0;
  int beat_gap_max = 1;
  int block_gap_percent = 0;
  int block_gap_max = 1;
  bit arm_watch = 1'b0;
  bit case_go = 1'b0;
  bit filler_go = 1'b0;
  int next_slot = 0;
  int fault_kind = FAULT_NONE;
  int fault_block = 0;
  int fault_beat = 0;

  // the edge that takes a beat with its in_start flipped, and the edge that took it
  longint flip_edge = -1;
  longint flipped_edge = -1;

  bit in_case = 1'b0;
  int drive_slot = 0;
  int case_block = 0;
  int beat = 0;
  int block_length = BEATS;
  int gap_left = 0;

  longint first_start_edge = -1;
  longint fault_edge = -1;
  longint busy_rise_edge = -1;
  realtime busy_rise_time = 0;
  longint busy_fall_edge = -1;
  longint done_rise_edge = -1;
  longint error_rise_edge = -1;
  int busy_rises = 0;
  int core_reset_negedges = 0;
  bit core_checked = 1'b0;
  logic busy_q = 1'b0;
  logic done_q = 1'b0;
  logic error_q = 1'b0;

  function automatic logic [351:0] random_beat();
    logic [351:0] word;
    for (int i = 0; i < 11; i++)
      word[32 * i +: 32] = $urandom;
    return word;
  endfunction

  task automatic drive_spectrum();
    logic [351:0] word;
    if (!stream_on || stream_hold) begin
      in_valid = 1'b0;
      in_start = 1'b0;
      return;
    end

    // in_start and the data are only read with in_valid, so a gap carries noise
    if (gap_left > 0) begin
      gap_left--;
      in_valid = 1'b0;
      in_start = 1'($urandom_range(1));
      {in_xi, in_xq, in_yi, in_yq} = random_beat();
      return;
    end

    if (beat == 0) begin
      if (case_go) begin
        case_go = 1'b0;
        in_case = 1'b1;
        case_block = 0;
        drive_slot = next_slot;
        first_start_edge = cycle + 1;
      end else if (filler_go) begin
        filler_go = 1'b0;
        in_case = 1'b0;
      end else if (in_case) begin
        case_block++;
      end
      block_length = (!in_case && start_storm) ? 1 : BEATS;
      if (in_case && fault_kind == FAULT_EARLY && case_block == fault_block)
        block_length = fault_beat;
    end

    in_valid = 1'b1;
    in_start = (beat == 0);
    if (in_case && beat == 0) begin
      if (fault_kind == FAULT_MISSING && case_block == fault_block) begin
        in_start = 1'b0;
        fault_edge = cycle + 1;
        fault_kind = FAULT_NONE;
      end else if (fault_kind == FAULT_EARLY && case_block == fault_block + 1) begin
        fault_edge = cycle + 1;
        fault_kind = FAULT_NONE;
      end
    end
    if (in_case && cycle + 1 == flip_edge) begin
      in_start = ~in_start;
      flipped_edge = flip_edge;
    end

    if (in_case)
      word = beat_word(drive_slot, (case_block % case_blocks[drive_slot]) * BEATS + beat);
    else
      word = random_beat();
    {in_xi, in_xq, in_yi, in_yq} = word;

    beat++;
    if (beat >= block_length) begin
      beat = 0;
      if (block_gap_percent > 0 && $urandom_range(99) < block_gap_percent)
        gap_left = $urandom_range(block_gap_max, 1);
    end else if (beat_gap_percent > 0 && $urandom_range(99) < beat_gap_percent) begin
      gap_left = $urandom_range(beat_gap_max, 1);
    end
  endtask

  always @(negedge clk) begin
    // core reset: the outputs clear within three clk edges
    if (rst_n !== 1'b1)
      core_reset_negedges++;
    else
      core_reset_negedges = 0;
    if (core_reset_negedges >= 4) begin
      core_checked = 1'b1;
      if ({sts_busy, sts_done, sts_error} !== 3'b000)
        fail($sformatf("status pins during core reset: expected 000, got busy %b done %b error %b",
                       sts_busy, sts_done, sts_error));
    end

    // status pins outside reset
    if (core_checked && core_reset_negedges == 0) begin
      if ($isunknown({sts_busy, sts_done, sts_error}))
        fail($sformatf("status pins unknown: busy %b done %b error %b", sts_busy, sts_done, sts_error));
      if (sts_busy === 1'b1 && (sts_done === 1'b1 || sts_error === 1'b1))
        fail($sformatf("status pins: busy with done %b or error %b", sts_done, sts_error));
      if (sts_done === 1'b1 && sts_error === 1'b1)
        fail("status pins: done and error together");
    end

    // events
    if (sts_busy === 1'b1 && busy_q !== 1'b1) begin
      busy_rise_edge = cycle;
      busy_rise_time = posedge_time;
      busy_rises++;
      if (arm_watch) begin
        arm_watch = 1'b0;
        case_go = 1'b1;
      end
    end
    if (sts_busy !== 1'b1 && busy_q === 1'b1)
      busy_fall_edge = cycle;
    if (sts_done === 1'b1 && done_q !== 1'b1)
      done_rise_edge = cycle;
    if (sts_error === 1'b1 && error_q !== 1'b1)
      error_rise_edge = cycle;
    busy_q = sts_busy;
    done_q = sts_done;
    error_q = sts_error;

    drive_spectrum();
  end

  task automatic clk_wait(input longint cycles);
    repeat (cycles) @(negedge clk);
    #0.1;
  endtask

  // Register port monitor
  //
  // The master drives 1 ns after the rising edge of cfg_clk, and this
  // monitor samples on the falling edge. The value of cfg_req that the
  // block saw at a rising edge is the one sampled on the falling edge before.

  logic monitor_req = 1'b0;
  logic monitor_ack = 1'b0;
  logic [31:0] monitor_rdata = '0;
  int port_reset_negedges = 0;
  bit port_checked = 1'b0;
  bit port_settling = 1'b1;
  realtime ack_rise_time = -1.0;
  int ack_rises = 0;

  always @(negedge cfg_clk) begin
    if (cfg_rst_n !== 1'b1) begin
      port_reset_negedges++;
      port_settling = 1'b1;
      if (port_reset_negedges >= 2) begin
        port_checked = 1'b1;
        if (cfg_ack !== 1'b0 || cfg_rdata !== '0)
          fail($sformatf("register port during its reset: expected cfg_ack 0 and cfg_rdata 0, got %b and 0x%08h",
                         cfg_ack, cfg_rdata));
      end
    end else begin
      port_reset_negedges = 0;
      if (port_checked && !port_settling) begin
        if ($isunknown(cfg_ack))
          fail("cfg_ack unknown");
        if (cfg_ack === 1'b1 && monitor_ack === 1'b0 && monitor_req !== 1'b1)
          fail("cfg_ack rose while cfg_req was low");
        if (cfg_ack === 1'b0 && monitor_ack === 1'b1 && monitor_req === 1'b1)
          fail("cfg_ack fell while cfg_req was still high");
        if (cfg_ack === 1'b1 && monitor_ack === 1'b1 && cfg_rdata !== monitor_rdata)
          fail($sformatf("cfg_rdata changed from 0x%08h to 0x%08h while cfg_ack was high", monitor_rdata, cfg_rdata));
      end
      port_settling = 1'b0;
    end
    if (cfg_ack === 1'b1 && monitor_ack !== 1'b1) begin
      ack_rise_time = $realtime - CFG_PERIOD_NS / 2.0;
      ack_rises++;
    end
    monitor_req = cfg_req;
    monitor_ack = cfg_ack;
    monitor_rdata = cfg_rdata;
  end

  // Register port master

  longint raise_edge = 0;
  longint ack_edge = 0;
  realtime raise_time = 0;

  task automatic cfg_step();
    @(posedge cfg_clk);
    #(CFG_DRIVE_NS);
  endtask

  // the address and data change while cfg_req is low, so a late capture shows
  task automatic cfg_drop();
    enable_request_end();
    cfg_req = 1'b0;
    cfg_we = 1'($urandom_range(1));
    cfg_addr = 16'($urandom);
    cfg_wdata = $urandom;
  endtask

  task automatic cfg_raise(input bit write, input logic [15:0] address, input logic [31:0] data);
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = 1'b1;
    enable_request(write, address, data);
    raise_edge = cycle;
    raise_time = $realtime;
  endtask

  task automatic cfg_wait_ack(input logic level, input int limit, output bit seen);
    int waited;
    waited = 0;
    seen = 0;
    while (waited < limit) begin
      if (cfg_ack === level) begin
        seen = 1;
        return;
      end
      cfg_step();
      waited++;
    end
  endtask

  function automatic string access_text(input bit write, input logic [15:0] address, input logic [31:0] data);
    return write ? $sformatf("write 0x%08h to 0x%04h", data, address) : $sformatf("read of 0x%04h", address);
  endfunction

  // One process performs every access, and reg_access hands it the work.
  // Each call of a task is inlined when the bench is verilated, so a task
  // this size called from hundreds of places would not compile in
  // reasonable time.
  bit access_pending = 1'b0;
  bit access_write;
  logic [15:0] access_address;
  logic [31:0] access_data;
  int access_limit;
  bit access_compare = 1'b0;
  logic [31:0] access_want;
  string access_what;
  logic [31:0] access_read_data;
  bit access_served;

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit served, input int limit = 200);
    access_write = write;
    access_address = address;
    access_data = data;
    access_limit = limit;
    access_compare = 1'b0;
    access_pending = 1'b1;
    wait (!access_pending);
    read_data = access_read_data;
    served = access_served;
  endtask

  // a read whose value the master checks
  task automatic reg_expect(input logic [15:0] address, input logic [31:0] want, input string what);
    access_write = 1'b0;
    access_address = address;
    access_data = '0;
    access_limit = 200;
    access_compare = 1'b1;
    access_want = want;
    access_what = what;
    access_pending = 1'b1;
    wait (!access_pending);
  endtask

  initial begin : register_master
    forever begin
      wait (access_pending);
      perform_access(access_write, access_address, access_data, access_read_data, access_served, access_limit);
      if (access_compare)
        check_value(access_what, access_read_data, access_want);
      access_pending = 1'b0;
    end
  end

  // one four-phase access; every phase gives up after limit cfg_clk cycles
  task automatic perform_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                                output logic [31:0] read_data, output bit served, input int limit);
    bit seen;
    served = 0;
    read_data = 'x;
    cfg_step();
    cfg_wait_ack(1'b0, limit, seen);
    if (!seen) begin
      fail($sformatf("%s: cfg_ack still high from the last access", access_text(write, address, data)));
      return;
    end
    cfg_raise(write, address, data);
    cfg_step();
    cfg_wait_ack(1'b1, limit, seen);
    if (!seen) begin
      fail($sformatf("%s: no cfg_ack within %0d cfg_clk cycles", access_text(write, address, data), limit));
      cfg_drop();
      return;
    end
    ack_edge = cycle;
    read_data = cfg_rdata;
    if (write && read_data !== '0)
      fail($sformatf("%s: cfg_rdata should be zero after a write, got 0x%08h", access_text(write, address, data), read_data));
    cfg_drop();
    cfg_step();
    cfg_wait_ack(1'b0, limit, seen);
    if (!seen) begin
      fail($sformatf("%s: cfg_ack did not fall within %0d cfg_clk cycles", access_text(write, address, data), limit));
      return;
    end
    served = 1;
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit served;
    reg_access(1'b1, address, data, ignored, served);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    bit served;
    reg_access(1'b0, address, '0, data, served);
  endtask

  // Macro enables

  // One sweep reads words m - 16 to m + 16 of the history.
  localparam int SWEEP_WORDS = 33;
  localparam int BANK_LAGS = LAGS / 4;
  localparam int HISTORY_WORDS = 128;

  string macro_names [10] = '{"upper slice buffer of set 0", "lower slice buffer of set 0",
                              "upper slice buffer of set 1", "lower slice buffer of set 1",
                              "even history bank", "odd history bank",
                              "lag bank 0", "lag bank 1", "lag bank 2", "lag bank 3"};

  bit enables_on = 1'b0;
  int enable_reset_edges = 0;
  logic enable_busy_q = 1'b0;
  logic enable_done_q = 1'b0;
  bit enable_hold = 1'b0;
  int enable_sweeps = -1;

  // what the register port asked for, as far as the enables depend on it
  bit request_open = 1'b0;
  bit request_write = 1'b0;
  logic [15:0] request_address = '0;
  logic [31:0] request_data = '0;
  int sweeps_written = 0;
  int lag_index_written = 0;
  int value_read_banks = 0;

  // state of the pass
  bit [31:0] slice_mask [4] = '{default: '0};
  bit slice_fill_unknown [2] = '{default: 1'b0};
  int run_set = 0;
  int run_step = -1;
  int runs = 0;
  longint history_writes = 0;
  longint history_reads = 0;
  longint history_read_edge = -1;
  int lag_next = 0;
  int lag_sweep = 0;
  bit lag_read_q [4] = '{default: 1'b0};
  int lag_read_address_q [4] = '{default: 0};
  int sweep_reads [4] = '{default: 0};
  int sweep_writes [4] = '{default: 0};

  // An access that a stopped pass had set up and that takes place when the
  // unit's clock restarts is one the function does not need, so it fails.
  int edges_q [10] = '{default: 0};
  bit clocked_q [10] = '{default: 1'b0};
  longint stale_accesses = 0;
  longint clearing_edges = 0;
  longint clearing_accesses = 0;
  longint clearing_reads = 0;
  string stop_kind = "none";
  longint stop_edge = -1;

  longint enable_passes = 0;
  longint enable_sweeps_checked = 0;
  longint enable_runs_checked = 0;
  longint enable_value_reads = 0;

  function automatic void report_enables();
    if (enable_probes() == 0)
      return;
    $display("%s", $sformatf({"macro enables: %0d passes ended, %0d sweeps, %0d runs of the IFFT and %0d LAG_VALUE ",
                              "reads checked, %0d stale accesses, %0d accesses on %0d edges that cleared a unit ",
                              "(%0d with a history bank read set up)"},
                             enable_passes, enable_sweeps_checked, enable_runs_checked, enable_value_reads,
                             stale_accesses, clearing_accesses, clearing_edges, clearing_reads));
  endfunction

  function automatic void enable_fail(input int id, input string detail);
    fail($sformatf("macro enables: %s %s at cycle %0d", macro_names[id], detail, cycle));
  endfunction

  // A pass armed with ARM and ABORT while busy starts at an edge that the
  // pins do not show, so its slice buffers may hold part of block 0 by the
  // time we restart here.
  function automatic void enable_restart(input bit partial);
    foreach (slice_mask[i])
      slice_mask[i] = '0;
    slice_fill_unknown = '{partial, partial};
    run_step = -1;
    runs = 0;
    history_writes = 0;
    history_reads = 0;
    history_read_edge = -1;
    lag_next = 0;
    lag_sweep = 0;
    for (int b = 0; b < 4; b++) begin
      lag_read_q[b] = 1'b0;
      sweep_reads[b] = 0;
      sweep_writes[b] = 0;
    end
  endfunction

  function automatic void enable_request(input bit write, input logic [15:0] address, input logic [31:0] data);
    request_open = 1'b1;
    request_write = write;
    request_address = address;
    request_data = data;
    value_read_banks = 0;
    if (write && address == REG_SWEEPS)
      sweeps_written = int'(data[10:0]);
    if (write && address == REG_LAG_INDEX)
      lag_index_written = int'(data[9:0]);
    if (write && address == REG_CONTROL && data[1:0] == 2'b11 && sts_busy === 1'b1)
      enable_hold = 1'b1;
  endfunction

  function automatic void enable_request_end();
    request_open = 1'b0;
    if (enable_hold) begin
      enable_hold = 1'b0;
      enable_restart(1'b1);
      enable_sweeps = (sweeps_written < 0) ? -1 : sweeps_written + 1;
    end
  endfunction

  function automatic int enable_probes();
    int count = 0;
    foreach (cde_tb_macros::enlisted[i])
      count += cde_tb_macros::enlisted[i];
    return count + cde_tb_macros::strays.size();
  endfunction

  task automatic check_enable_probes();
    if (enable_probes() == 0) begin
      $display("macro enables: not checked, no probe is bound into the SRAM models");
      return;
    end
    foreach (cde_tb_macros::enlisted[i])
      if (cde_tb_macros::enlisted[i] != 1)
        fail($sformatf("macro enables: %0d probes in the %s, expected one", cde_tb_macros::enlisted[i], macro_names[i]));
    foreach (cde_tb_macros::strays[i])
      fail($sformatf("macro enables: the probe %s belongs to no known macro", cde_tb_macros::strays[i]));
    foreach (cde_tb_macros::units_enlisted[i])
      if (cde_tb_macros::units_enlisted[i] != 1)
        fail($sformatf("macro enables: %0d pass_clear probes in the %s, expected one", cde_tb_macros::units_enlisted[i],
                       i == 0 ? "history" : "lag accumulator"));
  endtask

  // every sweep: 256 writes in each lag bank, as many reads after the first sweep
  function automatic void enable_sweep_end();
    longint want;
    for (int b = 0; b < 4; b++)
      if (sweep_writes[b] != BANK_LAGS || sweep_reads[b] != (lag_sweep > 0 ? BANK_LAGS : 0))
        enable_fail(6 + b, $sformatf("took %0d reads and %0d writes in sweep %0d, expected %0d and %0d", sweep_reads[b],
                                     sweep_writes[b], lag_sweep, lag_sweep > 0 ? BANK_LAGS : 0, BANK_LAGS));
    // the next sweep may have read its first two words already
    want = SWEEP_WORDS * (lag_sweep + 1);
    if (history_reads != want && history_reads != want + 2)
      fail($sformatf("macro enables: history banks read %0d times by the end of sweep %0d, expected %0d at cycle %0d",
                     history_reads, lag_sweep, want, cycle));
    for (int b = 0; b < 4; b++) begin
      sweep_reads[b] = 0;
      sweep_writes[b] = 0;
    end
    lag_sweep++;
    lag_next = 0;
    enable_sweeps_checked++;
  endfunction

  // A pass of N sweeps needs words 0 to 32 + S (N - 1), each from one run of the IFFT.
  function automatic void enable_pass_end();
    longint words;
    enable_passes++;
    if (enable_sweeps < 0)
      return;
    words = SWEEP_WORDS + sweep_step() * (enable_sweeps - 1);
    if (lag_sweep != enable_sweeps || lag_next != 0)
      fail($sformatf("macro enables: the pass ended after %0d sweeps and %0d lags of lag bank writes, expected %0d sweeps",
                     lag_sweep, lag_next, enable_sweeps));
    if (history_reads != SWEEP_WORDS * enable_sweeps)
      fail($sformatf("macro enables: the pass of %0d sweeps read the history banks %0d times, expected %0d",
                     enable_sweeps, history_reads, SWEEP_WORDS * enable_sweeps));
    if (history_writes < words || runs < words)
      fail($sformatf("macro enables: the pass of %0d sweeps wrote %0d history words from %0d runs of the IFFT, expected %0d or more",
                     enable_sweeps, history_writes, runs, words));
  endfunction

  function automatic void check_slice_buffers();
    int run_before;
    bit read_seen;
    int set;
    int step;
    int a;
    run_before = run_step;
    read_seen = 1'b0;
    for (int id = 0; id < 4; id++) begin
      if (!cde_tb_macros::access[id])
        continue;
      set = id / 2;
      a = cde_tb_macros::address[id];
      if (cde_tb_macros::write[id]) begin
        if (run_step >= 0 && run_set == set)
          enable_fail(id, "written while the IFFT reads its set");
        else if (slice_mask[id][a])
          enable_fail(id, $sformatf("written twice at address %0d in one block", a));
        slice_mask[id][a] = 1'b1;
      end else if (read_seen) begin
        enable_fail(id, "read together with another slice buffer");
      end else if (run_step < 0) begin
        read_seen = 1'b1;
        if (id % 2 != 0 || a != 0) begin
          enable_fail(id, $sformatf("read at address %0d outside a run of the IFFT", a));
        end else begin
          for (int slice = 2 * set; slice <= 2 * set + 1; slice++) begin
            if (!slice_fill_unknown[set] && slice_mask[slice] != '1)
              enable_fail(slice, $sformatf("read for the IFFT after %0d writes of its block, expected 32",
                                           $countones(slice_mask[slice])));
            slice_mask[slice] = '0;
          end
          slice_fill_unknown[set] = 1'b0;
          run_set = set;
          run_step = 0;
        end
      end else begin
        read_seen = 1'b1;
        step = run_step + 1;
        if (id != 2 * run_set + step / 32 || a != step % 32)
          enable_fail(id, $sformatf("read at address %0d, expected step %0d of the IFFT's run on set %0d", a, step,
                                    run_set));
        run_step = (step == 63) ? -1 : step;
        if (step == 63) begin
          runs++;
          enable_runs_checked++;
        end
      end
    end
    if (run_before >= 0 && !read_seen) begin
      enable_fail(2 * run_set + (run_before + 1) / 32, $sformatf("not read at step %0d of the IFFT's run", run_before + 1));
      run_step = -1;
    end
  endfunction

  // Sweep i reads words i S to i S + 32 in rising order, the first two together.
  function automatic void check_history_banks();
    longint word;
    longint sweep;
    longint index;
    int a;
    for (int bank = 0; bank < 2; bank++) begin
      if (!cde_tb_macros::access[4 + bank] || !cde_tb_macros::write[4 + bank])
        continue;
      a = cde_tb_macros::address[4 + bank];
      if (bank != history_writes % 2 || a != (history_writes / 2) % 64)
        enable_fail(4 + bank, $sformatf("written at address %0d, expected word %0d of the pass", a, history_writes));
      history_writes++;
    end
    for (int bank = 0; bank < 2; bank++) begin
      if (!cde_tb_macros::access[4 + bank] || cde_tb_macros::write[4 + bank])
        continue;
      a = cde_tb_macros::address[4 + bank];
      sweep = history_reads / SWEEP_WORDS;
      index = history_reads % SWEEP_WORDS;
      word = sweep * sweep_step() + index;
      if (bank != word % 2 || a != (word / 2) % 64)
        enable_fail(4 + bank, $sformatf("read at address %0d, expected word %0d for read %0d of sweep %0d", a, word,
                                        index, sweep));
      else if (history_writes <= word || history_writes > word + HISTORY_WORDS)
        enable_fail(4 + bank, $sformatf("read for word %0d, which it does not hold after %0d writes", word,
                                        history_writes));
      if (index == 1 && history_read_edge != cycle)
        enable_fail(4 + bank, $sformatf("read for the second word of sweep %0d apart from the first", sweep));
      if (index >= 3 && cycle - history_read_edge != LAGS / lanes)
        enable_fail(4 + bank, $sformatf("read for word %0d %0d cycles after the word before, expected %0d", word,
                                        cycle - history_read_edge, LAGS / lanes));
      history_read_edge = cycle;
      history_reads++;
    end
  endfunction

  // A lag is read in one cycle and written in the next, the first sweep only writes.
  function automatic void check_lag_banks();
    bit read [4];
    bit write [4];
    int address [4];
    int lag;
    for (int b = 0; b < 4; b++) begin
      read[b] = cde_tb_macros::access[6 + b] && !cde_tb_macros::write[6 + b];
      write[b] = cde_tb_macros::access[6 + b] && cde_tb_macros::write[6 + b];
      address[b] = cde_tb_macros::address[6 + b];
    end
    for (int b = 0; b < 4; b++) begin
      if (lag_read_q[b] && !(write[b] && address[b] == lag_read_address_q[b]))
        enable_fail(6 + b, $sformatf("read at address %0d in the cycle before and not written there now",
                                     lag_read_address_q[b]));
      if (!write[b])
        continue;
      lag = 4 * address[b] + b;
      if (lag != lag_next)
        enable_fail(6 + b, $sformatf("written for lag %0d in sweep %0d, expected lag %0d", lag - 512, lag_sweep,
                                     lag_next - 512));
      if (lag_sweep == 0 && lag_read_q[b])
        enable_fail(6 + b, $sformatf("read before its write of lag %0d in the first sweep", lag - 512));
      if (lag_sweep > 0 && !lag_read_q[b])
        enable_fail(6 + b, $sformatf("written for lag %0d in sweep %0d without a read in the cycle before", lag - 512,
                                     lag_sweep));
      if (lag_read_q[b])
        sweep_reads[b]++;
      sweep_writes[b]++;
      lag_next = lag + 1;
      if (lag_next == LAGS)
        enable_sweep_end();
    end
    for (int b = 0; b < 4; b++) begin
      lag_read_q[b] = read[b];
      lag_read_address_q[b] = address[b];
    end
  endfunction

  function automatic void check_stale_access(input int id);
    string restart;
    stale_accesses++;
    if (enable_reset_edges > 0)
      restart = "a core reset";
    else if (enable_busy_q === 1'b1)
      restart = "a pass";
    else if (request_open && !request_write && request_address == REG_LAG_VALUE)
      restart = "a LAG_VALUE read";
    else
      restart = "no pass and no LAG_VALUE read";
    fail($sformatf({"macro enables: %s %s at address %0d, set up before its clock stopped, on the first edge after it ",
                    "restarted at cycle %0d (stopped by %s at cycle %0d, restarted for %s)"}, macro_names[id],
                   cde_tb_macros::write[id] ? "written" : "read", cde_tb_macros::address[id], cycle, stop_kind, stop_edge,
                   restart));
    cde_tb_macros::access[id] = 1'b0;
  endfunction

  // The edge that ends a cycle of pass_clear returns the unit to idle, so a
  // bank access on it belongs to no pass. An ARM with ABORT keeps the gates
  // open across that edge, and enable_hold does not pause this check.
  function automatic void check_clearing_edges();
    int first;
    for (int unit = 0; unit < 2; unit++) begin
      if (!cde_tb_macros::clearing[unit])
        continue;
      clearing_edges++;
      if (unit == 0 && cde_tb_macros::clearing_read[0])
        clearing_reads++;
      first = (unit == 0) ? cde_tb_macros::FIRST_HISTORY : cde_tb_macros::FIRST_LAG_BANK;
      for (int id = first; id < ((unit == 0) ? cde_tb_macros::FIRST_LAG_BANK : cde_tb_macros::MACROS); id++) begin
        if (!cde_tb_macros::access[id])
          continue;
        clearing_accesses++;
        enable_fail(id, $sformatf("%s at address %0d on the edge that clears the unit",
                                  cde_tb_macros::write[id] ? "written" : "read", cde_tb_macros::address[id]));
      end
    end
  endfunction

  // Outside a pass only a LAG_VALUE read may read one lag bank, once.
  function automatic void check_idle_macros();
    for (int id = 0; id < 10; id++) begin
      if (!cde_tb_macros::access[id])
        continue;
      if (id < 6 || cde_tb_macros::write[id]) begin
        enable_fail(id, cde_tb_macros::write[id] ? "written while no pass runs" : "read while no pass runs");
      end else if (!(request_open && !request_write && request_address == REG_LAG_VALUE) || value_read_banks > 0) begin
        enable_fail(id, "read while no pass runs, with no LAG_VALUE read waiting for it");
      end else begin
        value_read_banks++;
        enable_value_reads++;
        if (lag_index_written >= 0 && (id - 6 != lag_index_written % 4
                                       || cde_tb_macros::address[id] != lag_index_written / 4))
          enable_fail(id, $sformatf("read at address %0d for LAG_VALUE of lag %0d", cde_tb_macros::address[id],
                                    lag_index_written - 512));
      end
    end
    run_step = -1;
    for (int b = 0; b < 4; b++)
      lag_read_q[b] = 1'b0;
  endfunction

  always @(posedge clk) begin
    if (rst_n !== 1'b1)
      enable_reset_edges++;
    else
      enable_reset_edges = 0;
  end

  // A core reset may still let an access set up before it happen on its
  // first edge, and none after that, but only where the unit's clock ran in
  // the cycle before.
  always @(negedge clk) begin
    if (enable_reset_edges > 0) begin
      if (enable_reset_edges == 1) begin
        for (int id = 0; id < 10; id++)
          if (enables_on && cde_tb_macros::access[id] && !clocked_q[id] && cde_tb_macros::held[id])
            check_stale_access(id);
        stop_kind = "a core reset";
        stop_edge = cycle;
      end
      for (int id = 0; id < 10; id++)
        if (enables_on && enable_reset_edges > 1 && cde_tb_macros::access[id])
          enable_fail(id, $sformatf("accessed on edge %0d of a core reset", enable_reset_edges));
      if (enable_reset_edges > 1)
        enables_on = (enable_probes() > 0);
      enable_restart(1'b0);
      enable_busy_q = 1'b0;
      enable_done_q = 1'b0;
      enable_hold = 1'b0;
      enable_sweeps = -1;
      value_read_banks = 0;
      sweeps_written = (request_open && request_write && request_address == REG_SWEEPS) ? int'(request_data[10:0]) : 0;
      lag_index_written = (request_open && request_write && request_address == REG_LAG_INDEX) ?
                          int'(request_data[9:0]) : 0;
    end else begin
      if (enables_on)
        check_clearing_edges();
      if (enables_on && !enable_hold) begin
        for (int id = 0; id < 10; id++)
          if (cde_tb_macros::unknown[id])
            enable_fail(id, "has an unknown enable or address");
        for (int id = 0; id < 10; id++)
          if (cde_tb_macros::access[id] && !clocked_q[id] && cde_tb_macros::held[id])
            check_stale_access(id);
        if (enable_busy_q === 1'b1) begin
          check_slice_buffers();
          check_history_banks();
          check_lag_banks();
        end else begin
          check_idle_macros();
        end
      end
      if (sts_busy !== 1'b1 && enable_busy_q === 1'b1) begin
        stop_kind = (sts_done === 1'b1) ? "a normal end" : (sts_error === 1'b1) ? "a framing error" : "an ABORT";
        stop_edge = cycle;
      end
      if (sts_busy === 1'b1 && enable_busy_q !== 1'b1) begin
        enable_restart(1'b0);
        enable_sweeps = (sweeps_written < 0) ? -1 : sweeps_written + 1;
      end
      if (enables_on && sts_done === 1'b1 && enable_done_q !== 1'b1)
        enable_pass_end();
      enable_busy_q = sts_busy;
      enable_done_q = sts_done;
    end
    for (int id = 0; id < 10; id++) begin
      clocked_q[id] = cde_tb_macros::edges[id] != edges_q[id];
      edges_q[id] = cde_tb_macros::edges[id];
    end
    if (cfg_rst_n !== 1'b1 && request_open && request_write && request_address inside {REG_SWEEPS, REG_LAG_INDEX}) begin
      if (request_address == REG_SWEEPS)
        sweeps_written = -1;
      else
        lag_index_written = -1;
    end
    cde_tb_macros::clear();
  end

  // Resets

  realtime core_reset_fall_time = 0;
  realtime port_reset_fall_time = 0;

  task automatic pulse_resets(input bit core, input bit port, input real width_ns);
    if (core) begin
      rst_n = 1'b0;
      core_reset_fall_time = $realtime;
    end
    if (port) begin
      cfg_rst_n = 1'b0;
      port_reset_fall_time = $realtime;
    end
    #(width_ns);
    if (core)
      rst_n = 1'b1;
    if (port)
      cfg_rst_n = 1'b1;
  endtask

  // Both resets at their minimum length from the start state; the first
  // access is raised in the first cfg_clk cycle after they rise.
  task automatic startup();
    logic [31:0] id;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    #(RESET_MIN_NS);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    reg_read(REG_ID, id);
    lanes = id - ID_BASE;
    if (id[31:16] !== ID_BASE[31:16] || !(lanes inside {16, 32, 64})) begin
      fail($sformatf("ID: expected 0x0CDE0000 + 16, 32 or 64, got 0x%08h", id));
      finish_run();
    end
    $display("ID 0x%08h, %0d lanes", id, lanes);
    check_enable_probes();
    stream_on = 1'b1;
  endtask

  localparam logic [15:0] RESULT_ADDRESSES [9] = '{REG_PEAK_LAG, REG_PEAK_VALUE, REG_PEAK_BELOW, REG_PEAK_ABOVE,
    REG_DISPERSION, REG_PASS_CYCLES, REG_SWEEP_FIRST, REG_SWEEP_LAST, REG_SWEEP_GAP_MAX};
  localparam logic [15:0] CLEARED_ADDRESSES [8] = '{REG_STATUS, REG_CONTROL, REG_UPPER_FIRST, REG_LOWER_FIRST,
    REG_SHIFT, REG_SWEEPS, REG_SCALE, REG_LAG_INDEX};

  // Register values after a core reset
  task automatic check_reset_values(input string when);
    reg_expect(REG_ID, ID_BASE + lanes, {when, ": ID"});
    foreach (CLEARED_ADDRESSES[i])
      reg_expect(CLEARED_ADDRESSES[i], 32'h0, $sformatf("%s: register 0x%04h", when, CLEARED_ADDRESSES[i]));
    foreach (RESULT_ADDRESSES[i])
      reg_expect(RESULT_ADDRESSES[i], 32'h0, $sformatf("%s: register 0x%04h", when, RESULT_ADDRESSES[i]));
    check_value({when, ": status pins"}, {29'h0, sts_error, sts_done, sts_busy}, 32'h0);
  endtask

  // Passes

  int pass_slot = 0;
  int pass_factor = 1;
  int pass_sweeps = 1;
  longint arm_edge_low = 0;
  longint arm_edge_high = 0;

  function automatic int sweep_cycles();
    return 32768 / lanes;
  endfunction

  function automatic int sweep_step();
    return 256 / lanes;
  endfunction

  // pass time of N sweeps, counted from the first start
  function automatic longint pass_time(input int sweeps);
    return 128 * (34 + sweep_step() * sweeps);
  endfunction

  localparam logic [15:0] SETTING_ADDRESSES [5] = '{REG_UPPER_FIRST, REG_LOWER_FIRST, REG_SHIFT, REG_SWEEPS, REG_SCALE};

  task automatic write_settings(input int slot, input int factor);
    logic [31:0] value;
    for (int field = 0; field < 5; field++) begin
      value = setting(slot, field);
      if (field == FIELD_SWEEPS)
        value = (value + 1) * factor - 1;
      reg_write(SETTING_ADDRESSES[field], value);
    end
  endtask

  task automatic clear_events();
    busy_rise_edge = -1;
    busy_fall_edge = -1;
    done_rise_edge = -1;
    error_rise_edge = -1;
    first_start_edge = -1;
    fault_edge = -1;
    busy_rises = 0;
  endtask

  // Arms a pass of the case in slot; block 0 is the first block that starts
  // after sts_busy is seen high.
  task automatic arm_pass(input int slot, input int factor, input int delay_max, input bit write_config = 1'b1);
    if (write_config)
      write_settings(slot, factor);
    clk_wait($urandom_range(delay_max));
    pass_slot = slot;
    pass_factor = factor;
    pass_sweeps = (setting(slot, FIELD_SWEEPS) + 1) * factor;
    next_slot = slot;
    clear_events();
    arm_watch = 1'b1;
    reg_write(REG_CONTROL, CONTROL_ARM);
    #0.2;
    if (busy_rise_edge < 0 || busy_rise_edge > ack_edge) begin
      fail($sformatf("arm: sts_busy did not rise before cfg_ack (rise at cycle %0d, ack at %0d)", busy_rise_edge, ack_edge));
      arm_watch = 1'b0;
      case_go = 1'b1;
    end
    arm_edge_low = busy_rise_edge;
    arm_edge_high = busy_rise_edge;
  endtask

  function automatic longint pass_limit(input int sweeps, input bit gaps);
    return (gaps ? 3 : 1) * (pass_time(sweeps) + 2 * 128) + 4000;
  endfunction

  function automatic string status_text(input logic [31:0] status);
    return $sformatf("0x%08h (busy %b done %b error %b, %0d sweeps)", status, status[0], status[1], status[2], status[27:16]);
  endfunction

  // Waits for the end of the pass, on the pins or by polling STATUS as
  // firmware would; error_expected accepts an end on ERROR.
  task automatic wait_pass_end(input bit poll, input bit error_expected, input bit gaps, output bit ended);
    longint start;
    longint limit;
    logic [31:0] status;
    int last_count;
    start = cycle;
    limit = pass_limit(pass_sweeps, gaps);
    last_count = 0;
    ended = 0;
    while (cycle - start < limit) begin
      if (poll) begin
        reg_read(REG_STATUS, status);
        if (status[31:28] !== 4'h0 || status[15:3] !== '0)
          fail($sformatf("STATUS during a pass: unused bits set in %s", status_text(status)));
        if (status[27:16] < last_count || status[27:16] > pass_sweeps)
          fail($sformatf("STATUS during a pass of %0d sweeps: count went from %0d to %0d",
                         pass_sweeps, last_count, status[27:16]));
        last_count = status[27:16];
        if (status[0] && (status[1] || status[2]))
          fail($sformatf("STATUS during a pass: busy with done or error, %s", status_text(status)));
        if (status[2] && !error_expected)
          fail($sformatf("STATUS during a pass: error, %s", status_text(status)));
        if (status[1] && sts_done !== 1'b1)
          fail($sformatf("STATUS shows done but sts_done is %b", sts_done));
        if (!status[0]) begin
          if (!status[1] && !status[2])
            fail($sformatf("STATUS: the pass ended with neither done nor error, %s", status_text(status)));
          ended = 1;
          break;
        end
      end else begin
        clk_wait(1);
        if (sts_busy !== 1'b1) begin
          ended = 1;
          break;
        end
      end
    end
    clk_wait(1);
    if (!ended)
      fail($sformatf("pass of %0d sweeps (case %s) did not end within %0d cycles", pass_sweeps, case_name[pass_slot], limit));
  endtask

  // PEAK_LAG to DISPERSION; a repeated pass scales the values, not the lag
  task automatic check_results(input int slot, input int factor, input string what);
    string names [5] = '{"PEAK_LAG", "PEAK_VALUE", "PEAK_BELOW", "PEAK_ABOVE", "DISPERSION"};
    logic [31:0] want;
    for (int i = 0; i < 5; i++) begin
      want = expected_line(slot, LINE_PEAK_LAG + i);
      if (i >= 1 && i <= 3)
        want = want * factor;
      reg_expect(RESULT_ADDRESSES[i], want, {what, ": ", names[i]});
    end
  endtask

  task automatic check_done(input string what);
    reg_expect(REG_STATUS, {4'h0, 12'(pass_sweeps), 13'h0, 3'b010}, {what, ": STATUS"});
    check_value({what, ": status pins error, done, busy"}, {29'h0, sts_error, sts_done, sts_busy}, 32'h2);
    check_true({what, ": sts_done"}, done_rise_edge >= 0, "sts_done did not rise");
  endtask

  logic [31:0] pass_cycles_read;
  logic [31:0] sweep_first_read;
  logic [31:0] sweep_last_read;
  logic [31:0] sweep_gap_read;

  // Timing registers of a pass that ended normally
  task automatic check_timing(input bit gaps, input string what);
    longint pass_cycles;
    longint first;
    longint last;
    longint gap;
    longint offset;
    longint low;
    longint high;
    longint span;
    reg_read(REG_PASS_CYCLES, pass_cycles_read);
    reg_read(REG_SWEEP_FIRST, sweep_first_read);
    reg_read(REG_SWEEP_LAST, sweep_last_read);
    reg_read(REG_SWEEP_GAP_MAX, sweep_gap_read);
    pass_cycles = longint'(pass_cycles_read);
    first = longint'(sweep_first_read);
    last = longint'(sweep_last_read);
    gap = longint'(sweep_gap_read);
    $display("%s: PASS_CYCLES %0d, SWEEP_FIRST %0d, SWEEP_LAST %0d, SWEEP_GAP_MAX %0d, first start %0d cycles after the arm",
             what, pass_cycles, first, last, gap, first_start_edge - arm_edge_low);

    // the arm and the end as seen on the pins; the count's ends are not
    // pinned down to the cycle, so one cycle either way is accepted
    low = done_rise_edge - arm_edge_high - 1;
    high = done_rise_edge - arm_edge_low + 1;
    check_true({what, ": PASS_CYCLES"}, pass_cycles >= low && pass_cycles <= high,
               $sformatf("expected %0d to %0d from the status pins, got %0d", low, high, pass_cycles));

    // the pass time counts from the first start
    offset = first_start_edge - arm_edge_high;
    check_true({what, ": PASS_CYCLES"}, pass_cycles - offset >= pass_time(pass_sweeps),
               $sformatf("expected at least the pass time 128 x (34 + %0d x %0d) = %0d after the first start, got %0d",
                         sweep_step(), pass_sweeps, pass_time(pass_sweeps), pass_cycles - offset));

    // the first sweep needs word 32, so block 32 must have ended
    check_true({what, ": SWEEP_FIRST"}, first >= offset + 128 * 33,
               $sformatf("expected at least %0d (first start %0d cycles after the arm, then 33 blocks), got %0d",
                         offset + 128 * 33, offset, first));

    // Where the arm's cycle is known, the first sweep's start is exact.
    if (!gaps && arm_edge_low == arm_edge_high)
      check_value({what, ": SWEEP_FIRST less the first start"}, 32'(first - (first_start_edge - arm_edge_low)),
                  32'(SWEEP_LEAD));

    span = last - first;
    if (pass_sweeps == 1) begin
      check_value({what, ": SWEEP_LAST of one sweep"}, sweep_last_read, sweep_first_read);
      check_value({what, ": SWEEP_GAP_MAX of one sweep"}, sweep_gap_read, 32'h0);
    end else if (!gaps) begin
      check_value({what, ": SWEEP_LAST - SWEEP_FIRST"}, 32'(span), 32'((pass_sweeps - 1) * sweep_cycles()));
      check_value({what, ": SWEEP_GAP_MAX"}, sweep_gap_read, 32'(sweep_cycles()));
    end else begin
      check_true({what, ": SWEEP_GAP_MAX"}, gap >= sweep_cycles(),
                 $sformatf("expected at least %0d, got %0d", sweep_cycles(), gap));
      check_true({what, ": SWEEP_LAST - SWEEP_FIRST"}, span >= longint'(pass_sweeps - 1) * sweep_cycles() &&
                 span <= gap * (pass_sweeps - 1),
                 $sformatf("expected %0d to %0d, got %0d", (pass_sweeps - 1) * sweep_cycles(), gap * (pass_sweeps - 1),
                           span));
    end

    span = pass_cycles - last;
    check_true({what, ": PASS_CYCLES - SWEEP_LAST"}, span >= sweep_cycles() && span <= sweep_cycles() + END_SLACK,
               $sformatf("expected the last sweep's %0d cycles plus at most %0d, got %0d", sweep_cycles(), END_SLACK, span));
  endtask

  task automatic check_lag(input int slot, input int factor, input int lag, input string what);
    reg_write(REG_LAG_INDEX, lag + 512);
    reg_expect(REG_LAG_VALUE, expected_line(slot, lag + 512) * factor, $sformatf("%s: A(%0d)", what, lag));
  endtask

  localparam int LAG_NONE = 0;
  localparam int LAG_SOME = 1;
  localparam int LAG_QUEUE = 2;
  localparam int LAG_ALL = 3;

  // The subset holds both ends, the neighbours of the peak and some of the
  // lags 448 to 511, which the upper queue's newest entry feeds; LAG_QUEUE
  // takes all of those.
  task automatic check_lags(input int slot, input int factor, input int mode, input string what);
    int peak;
    int lags_to_check [$];
    if (mode == LAG_NONE)
      return;
    if (mode == LAG_ALL) begin
      for (int lag = -512; lag < 512; lag++)
        check_lag(slot, factor, lag, what);
      reg_expect(REG_LAG_INDEX, 32'd1023, {what, ": LAG_INDEX"});
      return;
    end
    peak = $signed(expected_line(slot, LINE_PEAK_LAG));
    lags_to_check = '{-512, -511, -1, 0, 447, 448, 449, 480, 481, 509, 510, 511};
    for (int lag = peak - 1; lag <= peak + 1; lag++)
      if (lag >= -512 && lag <= 511)
        lags_to_check.push_back(lag);
    repeat (4)
      lags_to_check.push_back(int'($urandom_range(1023)) - 512);
    if (mode == LAG_QUEUE)
      for (int lag = 448; lag < 512; lag++)
        lags_to_check.push_back(lag);
    else
      repeat (4)
        lags_to_check.push_back(int'($urandom_range(511, 448)));
    foreach (lags_to_check[i])
      check_lag(slot, factor, lags_to_check[i], what);
  endtask

  // The whole check of a pass that should end normally, in one process
  // for the same reason as the register master
  bit finish_pending = 1'b0;
  bit finish_poll;
  bit finish_gaps;
  int finish_lag_mode;
  string finish_what;

  task automatic finish_pass(input bit poll, input bit gaps, input int lag_mode, input string what);
    finish_poll = poll;
    finish_gaps = gaps;
    finish_lag_mode = lag_mode;
    finish_what = what;
    finish_pending = 1'b1;
    wait (!finish_pending);
  endtask

  initial begin : pass_checker
    forever begin
      wait (finish_pending);
      check_pass_end(finish_poll, finish_gaps, finish_lag_mode, finish_what);
      finish_pending = 1'b0;
    end
  end

  task automatic check_pass_end(input bit poll, input bit gaps, input int lag_mode, input string what);
    bit ended;
    wait_pass_end(poll, 1'b0, gaps, ended);
    if (!ended)
      return;
    check_done(what);
    check_results(pass_slot, pass_factor, what);
    check_timing(gaps, what);
    check_lags(pass_slot, pass_factor, lag_mode, what);
  endtask

  task automatic run_pass(input int slot, input int lag_mode, input string what, input bit gaps = 1'b0,
                          input bit poll = 1'b0);
    arm_pass(slot, 1, 300);
    finish_pass(poll, gaps, lag_mode, what);
  endtask

  logic [31:0] saved_results [9];

  task automatic save_results();
    foreach (RESULT_ADDRESSES[i])
      reg_read(RESULT_ADDRESSES[i], saved_results[i]);
  endtask

  task automatic check_results_kept(input string what);
    foreach (RESULT_ADDRESSES[i])
      reg_expect(RESULT_ADDRESSES[i], saved_results[i], $sformatf("%s: result register 0x%04h kept", what,
                 RESULT_ADDRESSES[i]));
  endtask

  // Waits for a pass to end on a framing error and checks the outcome
  task automatic check_error_end(input string what, input bit read_status);
    bit ended;
    logic [31:0] status;
    wait_pass_end(1'b0, 1'b1, 1'b0, ended);
    if (!ended)
      return;
    check_true({what, ": sts_error"}, error_rise_edge >= 0 && sts_error === 1'b1 && sts_done === 1'b0,
               $sformatf("expected the pass to end on an error, got error %b done %b", sts_error, sts_done));
    check_true({what, ": end of pass"}, busy_fall_edge == error_rise_edge,
               $sformatf("expected BUSY to clear in the cycle ERROR is set, busy fell at %0d, error rose at %0d",
                         busy_fall_edge, error_rise_edge));
    check_true({what, ": error latency"}, fault_edge >= 0 && error_rise_edge >= fault_edge &&
               error_rise_edge - fault_edge <= ERROR_LATENCY,
               $sformatf("expected sts_error within %0d cycles of the bad beat at cycle %0d, got it at %0d",
                         ERROR_LATENCY, fault_edge, error_rise_edge));
    if (!read_status)
      return;
    reg_read(REG_STATUS, status);
    check_true({what, ": STATUS"}, status[2:0] == 3'b100 && status[27:16] <= pass_sweeps && status[31:28] == 0 &&
               status[15:3] == 0, $sformatf("expected error set and at most %0d sweeps, got %s", pass_sweeps,
               status_text(status)));
  endtask

  // Tests

  string test_name;
  int seed;

  // Sustained workload: an idle window, then 16 back-to-back sweeps of a
  // case whose edges repeat every 8 blocks, for the throughput figure and
  // the power windows. At 16 and 32 lanes every sweep of that case sees the
  // same upper envelope, so an upper queue entry overwritten by a newer one
  // would not show; a second pass of four sweeps of a case that does not
  // repeat checks lags 448 to 511 for that.
  task automatic test_workload();
    real idle_from;
    real idle_to;
    real load_from;
    real load_to;
    int factor;
    watchdog_ns = 1_000_000.0;
    startup();
    load_case(0, "peak_tie");
    factor = 8;
    check_repeatable(0, factor);
    write_settings(0, factor);

    clk_wait(200);
    idle_from = $realtime;
    clk_wait(3000);
    idle_to = $realtime;
    check_value("idle window: status pins", {29'h0, sts_error, sts_done, sts_busy}, 32'h0);

    arm_pass(0, factor, 0, 1'b0);
    finish_pass(1'b0, 1'b0, LAG_QUEUE, "workload");

    load_from = busy_rise_time + real'(sweep_first_read) * period_ns;
    load_to = busy_rise_time + real'(sweep_last_read) * period_ns;
    $display("FIGURE sweep_cycles %0d", (sweep_last_read - sweep_first_read + pass_sweeps - 2) / (pass_sweeps - 1));
    $display("FIGURE lanes %0d", lanes);
    $display("FIGURE idle_from_ns %0d", int'($ceil(idle_from)));
    $display("FIGURE idle_to_ns %0d", int'($floor(idle_to)));
    $display("FIGURE load_from_ns %0d", int'($ceil(load_from)));
    $display("FIGURE load_to_ns %0d", int'($floor(load_to)));

    load_case(1, "lag_p137_4sweeps");
    run_pass(1, LAG_QUEUE, "four sweeps after the workload");
  endtask

  // four sweeps fill the upper queue at 16 and 32 lanes
  function automatic int lag_mode(input string name);
    if (name == "fullscale_shift0")
      return LAG_ALL;
    if (name == "lag_p137_4sweeps" || name == "lag_m203_4sweeps")
      return LAG_QUEUE;
    return LAG_SOME;
  endfunction

  // One pass of each case, armed at random beats, STATUS polled
  task automatic test_cases(input string group);
    string names [$];
    watchdog_ns = 1_000_000.0;
    if (group == "peaks")
      names = '{"peak_m512", "peak_p510", "peak_p511", "lag_p137_4sweeps"};
    else
      names = '{"fullscale_shift0", "fullscale_shift31", "wrap_upper1010", "wrap_lower1010", "lag_m203_4sweeps"};
    startup();
    foreach (names[i]) begin
      load_case(i % 2, names[i]);
      run_pass(i % 2, lag_mode(names[i]), names[i], 1'b0, 1'b1);
    end
  endtask

  task automatic test_framing();
    bit ended;
    int late_block;
    watchdog_ns = 1_000_000.0;
    startup();
    load_case(0, "lag_p137_1sweep");
    load_case(1, "lag_m203_1sweep");

    // in_start on every beat while disarmed, so the beat of the arm itself
    // carries one, and block 0 starts on the very next beat
    start_storm = 1'b1;
    filler_go = 1'b1;
    clk_wait(300);
    arm_pass(0, 1, 0);
    start_storm = 1'b0;
    check_true("arm on a start beat: block 0", first_start_edge == busy_rise_edge + 1,
               $sformatf("expected block 0 on the beat after the arm at %0d, it started at %0d", busy_rise_edge,
                         first_start_edge));

    // the next pass's configuration goes in while this one runs, so the
    // re-arm follows the end at once; the ended pass is checked after it
    write_settings(1, 1);
    wait_pass_end(1'b0, 1'b0, 1'b0, ended);
    arm_pass(1, 1, 0, 1'b0);
    check_results(0, 1, "pass before a re-arm");
    finish_pass(1'b1, 1'b0, LAG_SOME, "re-armed after a normal end");

    // an early start late in the last sweep, then a re-arm at once with
    // other data: the new pass must take its full time and give its own result
    save_results();
    late_block = 34 + sweep_step() - 2;
    fault_kind = FAULT_EARLY;
    fault_block = late_block;
    fault_beat = 64;
    arm_pass(0, 1, 300);
    load_case(1, "peak_m512");
    write_settings(1, 1);
    check_error_end($sformatf("early start in block %0d", late_block), 1'b0);
    arm_pass(1, 1, 0, 1'b0);
    check_results_kept("after an error late in the last sweep");
    finish_pass(1'b1, 1'b0, LAG_SOME, "re-armed after an error late in the last sweep");

    // a missing start in block 20, then the spectrum is ignored until the next arm
    save_results();
    fault_kind = FAULT_MISSING;
    fault_block = 20;
    arm_pass(0, 1, 300);
    check_error_end("missing start in block 20", 1'b1);
    check_results_kept("after a missing start");
    clk_wait(4 * BEATS);
    check_value("after an error: status pins error, done, busy", {29'h0, sts_error, sts_done, sts_busy}, 32'h4);
    check_true("after an error: no arm", busy_rises == 1, "sts_busy rose again");

    // the shortest early start, on beat 127 of block 1, and one on beat 1 of block 0
    fault_kind = FAULT_EARLY;
    fault_block = 1;
    fault_beat = 127;
    arm_pass(0, 1, 300);
    check_error_end("early start on beat 127 of block 1", 1'b1);
    fault_kind = FAULT_EARLY;
    fault_block = 0;
    fault_beat = 1;
    arm_pass(0, 1, 300);
    check_error_end("early start on beat 1 of block 0", 1'b1);
    check_results_kept("after early starts");

    abort_on_bad_beat();
    stop_at_first_sweep();

    // a normal pass after the errors
    run_pass(0, LAG_SOME, "after framing errors");
  endtask

  // ABORT acting on the edge that takes a bad beat. The abort comes first, so
  // the pass ends with neither DONE nor ERROR, and the framing error that the
  // stopped capture still holds must not raise ERROR later. We cannot know the
  // core cycle of an abort ahead, so the bad beat moves by one cycle a try
  // until it lands on the edge at which sts_busy falls.
  task automatic abort_on_bad_beat();
    int delay;
    int hits;
    bit seen;
    logic [31:0] status;
    string what;
    delay = 8;
    hits = 0;
    save_results();
    for (int attempt = 0; attempt < 24 && hits < 2; attempt++) begin
      what = $sformatf("ABORT with a bad beat %0d cycles after cfg_req", delay);
      arm_pass(0, 1, 300);
      wait (first_start_edge >= 0);
      clk_wait(200 + $urandom_range(BEATS));
      flipped_edge = -1;
      cfg_step();
      cfg_raise(1'b1, REG_CONTROL, CONTROL_ABORT);
      flip_edge = raise_edge + delay;
      cfg_step();
      cfg_wait_ack(1'b1, 200, seen);
      check_true({what, ": cfg_ack"}, seen, "no cfg_ack");
      cfg_drop();
      cfg_step();
      cfg_wait_ack(1'b0, 200, seen);
      clk_wait(16);
      flip_edge = -1;

      if (error_rise_edge >= 0) begin
        // the bad beat came first, or in the cycle of the abort
        check_true({what, ": end on the error"}, busy_fall_edge == error_rise_edge && error_rise_edge == flipped_edge + 1,
                   $sformatf("bad beat taken at cycle %0d, expected BUSY to clear and ERROR to rise on the next, got %0d and %0d",
                             flipped_edge, busy_fall_edge, error_rise_edge));
        delay++;
      end else if (flipped_edge >= 0 && flipped_edge == busy_fall_edge) begin
        hits++;
        check_value({what, ": status pins error, done, busy"}, {29'h0, sts_error, sts_done, sts_busy}, 32'h0);
        reg_read(REG_STATUS, status);
        check_true({what, ": STATUS"}, status[2:0] == 3'b000, $sformatf("expected no error after the abort, got %s",
                   status_text(status)));
      end else begin
        // the abort came first and the bad beat was not taken
        delay--;
      end
      if (delay < 1 || delay > 40) begin
        fail($sformatf("ABORT with a bad beat: the delay left its range at %0d cycles", delay));
        break;
      end
    end
    check_true("ABORT with a bad beat", hits > 0, "no try put the bad beat on the edge of the abort");
    check_results_kept("ABORT with a bad beat");
  endtask

  // An early start that stops the pass just as its first sweep is decided,
  // then a re-arm. Every pass must start from idle, with no sweep carried
  // over, so each try must still end on its own error with no sweep done,
  // and the last pass must end normally. The stop moves by one cycle a pass
  // over the cycles before the first sweep takes lag -512.
  task automatic stop_at_first_sweep();
    longint lead;
    longint target;
    logic [31:0] status;
    string what;
    run_pass(0, LAG_NONE, "one sweep, for the start of its sweep");
    lead = sweep_lead();
    for (int offset = -8; offset <= 0; offset++) begin
      what = $sformatf("framing error %0d cycles from the first sweep", offset);
      target = lead + offset;
      fault_block = int'(target / BEATS);
      fault_beat = int'(target % BEATS);
      fault_kind = (fault_beat == 0) ? FAULT_MISSING : FAULT_EARLY;
      arm_pass(0, 1, 300);
      check_error_end(what, 1'b0);
      reg_read(REG_STATUS, status);
      check_value({what, ": STATUS"}, status, 32'h4);
    end
    run_pass(0, LAG_SOME, "after stops at the first sweep");
  endtask

  task automatic test_gaps();
    watchdog_ns = 2_000_000.0;
    startup();
    load_case(0, "lag_p137_4sweeps");
    load_case(1, "lag_m203_4sweeps");

    // gaps between beats and long ones between blocks
    beat_gap_percent = 20;
    beat_gap_max = 3;
    block_gap_percent = 30;
    block_gap_max = 40;
    run_pass(0, LAG_SOME, "gaps between beats and blocks", 1'b1, 1'b1);

    // one to three idle cycles on a few blocks, which leaves short gaps
    // between sweeps
    beat_gap_percent = 0;
    block_gap_percent = 12;
    block_gap_max = 3;
    run_pass(1, LAG_SOME, "short gaps between blocks", 1'b1);

    // a long stall in the middle of a block, then none
    block_gap_percent = 0;
    load_case(0, "peak_p510");
    arm_pass(0, 1, 300);
    clk_wait(20 * BEATS + $urandom_range(BEATS));
    stream_hold = 1'b1;
    clk_wait(2500);
    stream_hold = 1'b0;
    finish_pass(1'b0, 1'b1, LAG_SOME, "stall of 2500 cycles");
  endtask

  // ARM with ABORT during a pass, which starts the pass of slot 1 in the
  // same cycle. The spectrum pauses around the write, so that no start can
  // reach the capture between the arm and the moment its cfg_ack is seen.
  // With raise_at set, cfg_req rises on the cfg_clk edge at raise_at, and
  // the spectrum pauses from a few cycles before it.
  task automatic arm_with_abort(input string what, input realtime raise_at = 0, input real clk_ns = 0);
    if (raise_at > 0 && raise_at - 0.5 - 4 * clk_ns > $realtime)
      #(raise_at - 0.5 - 4 * clk_ns - $realtime);
    stream_hold = 1'b1;
    clk_wait(2);
    clear_events();
    next_slot = 1;
    pass_slot = 1;
    pass_factor = 1;
    pass_sweeps = setting(1, FIELD_SWEEPS) + 1;
    if (raise_at > 0 && raise_at - 0.5 > $realtime)
      #(raise_at - 0.5 - $realtime);
    reg_write(REG_CONTROL, CONTROL_ARM | CONTROL_ABORT);
    arm_edge_low = raise_edge;
    arm_edge_high = ack_edge;
    check_true(what, sts_busy === 1'b1 && busy_fall_edge < 0 && error_rise_edge < 0 && done_rise_edge < 0,
               $sformatf("expected BUSY to stay set, busy %b, fell at cycle %0d", sts_busy, busy_fall_edge));
    case_go = 1'b1;
    stream_hold = 1'b0;
    #0.2;
  endtask

  task automatic test_control();
    logic [31:0] status;
    logic [15:0] unmapped [$];
    logic [15:0] readonly [$];
    logic [31:0] rw_masks [6] = '{32'h3FF, 32'h3FF, 32'h1F, 32'h7FF, 32'hFFFF, 32'h3FF};
    logic [15:0] rw_addresses [6] = '{REG_UPPER_FIRST, REG_LOWER_FIRST, REG_SHIFT, REG_SWEEPS, REG_SCALE, REG_LAG_INDEX};
    logic [31:0] rw_values [6];
    longint lead;
    longint sweep_start;
    watchdog_ns = 2_000_000.0;
    startup();
    check_reset_values("after the first reset");

    // register widths
    foreach (rw_addresses[i]) begin
      reg_write(rw_addresses[i], 32'hFFFF_FFFF);
      reg_expect(rw_addresses[i], rw_masks[i], $sformatf("0x%04h written all ones", rw_addresses[i]));
      rw_values[i] = $urandom & rw_masks[i];
      reg_write(rw_addresses[i], rw_values[i] | ~rw_masks[i]);
      reg_expect(rw_addresses[i], rw_values[i], $sformatf("0x%04h written", rw_addresses[i]));
    end

    // unmapped addresses and read-only registers
    unmapped = '{16'h000C, 16'h0011, 16'h0024, 16'h002C, 16'h0044, 16'h004C, 16'h0068, 16'h0070,
                 16'h0100, 16'h1010, 16'h8030, 16'hFFFC};
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], $urandom | 32'h1);
      reg_expect(unmapped[i], 32'h0, $sformatf("unmapped 0x%04h", unmapped[i]));
    end
    readonly = '{REG_ID, REG_STATUS, REG_PEAK_LAG, REG_PEAK_VALUE, REG_PEAK_BELOW, REG_PEAK_ABOVE, REG_DISPERSION,
                 REG_PASS_CYCLES, REG_SWEEP_FIRST, REG_SWEEP_LAST, REG_SWEEP_GAP_MAX, REG_LAG_VALUE};
    foreach (readonly[i])
      reg_write(readonly[i], 32'hFFFF_FFFF);
    reg_write(REG_CONTROL, 32'hFFFF_FFFC);
    foreach (rw_addresses[i])
      reg_expect(rw_addresses[i], rw_values[i], $sformatf("0x%04h after writes elsewhere", rw_addresses[i]));
    check_reset_values_results("read-only registers written");

    // configuration written during a pass acts at the next arm
    load_case(0, "lag_p137_4sweeps");
    load_case(1, "wrap_upper1010");
    arm_pass(0, 1, 300);
    clk_wait(1000 + $urandom_range(2000));
    write_settings(1, 1);
    reg_expect(REG_UPPER_FIRST, setting(1, FIELD_UPPER_FIRST), "UPPER_FIRST written during a pass");
    reg_expect(REG_SWEEPS, setting(1, FIELD_SWEEPS), "SWEEPS written during a pass");

    // LAG_VALUE is zero while busy, ARM while busy is ignored
    reg_write(REG_LAG_INDEX, 512 + 137);
    reg_expect(REG_LAG_VALUE, 32'h0, "LAG_VALUE while busy");
    reg_write(REG_CONTROL, CONTROL_ARM);
    check_true("ARM while busy", busy_rises == 1 && sts_busy === 1'b1 && busy_fall_edge < 0,
               "expected the running pass to go on with one rise of sts_busy");
    finish_pass(1'b1, 1'b0, LAG_SOME, "configuration written during the pass");

    // the next arm takes the new configuration
    arm_pass(1, 1, 300, 1'b0);
    finish_pass(1'b0, 1'b0, LAG_SOME, "configuration from the earlier writes");

    // ABORT while idle does nothing
    reg_write(REG_CONTROL, CONTROL_ABORT);
    check_done("ABORT while idle");

    // ABORT during a pass
    save_results();
    arm_pass(0, 1, 300);
    clk_wait(2000 + $urandom_range(3000));
    reg_write(REG_CONTROL, CONTROL_ABORT);
    check_value("ABORT: status pins error, done, busy", {29'h0, sts_error, sts_done, sts_busy}, 32'h0);
    reg_read(REG_STATUS, status);
    check_true("ABORT: STATUS", status[2:0] == 3'b000 && status[27:16] <= pass_sweeps,
               $sformatf("expected busy, done and error clear, got %s", status_text(status)));
    check_results_kept("ABORT");
    clk_wait(3 * BEATS);
    check_true("ABORT: no new pass", sts_busy === 1'b0 && busy_rises == 1, "sts_busy rose again");

    // ARM with ABORT during a pass
    arm_pass(0, 1, 300);
    clk_wait(1500 + $urandom_range(3000));
    write_settings(1, 1);
    arm_with_abort("ARM with ABORT during a pass");
    finish_pass(1'b1, 1'b0, LAG_SOME, "ARM with ABORT during a pass");

    // ARM with ABORT while idle arms
    clear_events();
    arm_watch = 1'b1;
    reg_write(REG_CONTROL, CONTROL_ARM | CONTROL_ABORT);
    #0.2;
    arm_edge_low = busy_rise_edge;
    arm_edge_high = busy_rise_edge;
    check_true("ARM with ABORT while idle", busy_rise_edge >= 0, "sts_busy did not rise");
    finish_pass(1'b0, 1'b0, LAG_NONE, "ARM with ABORT while idle");

    // ARM with ABORT in mid-sweep, where a lag bank write is set up in
    // every cycle at 32 and 64 lanes. The write acts about 40 cycles after
    // its raise.
    lead = sweep_lead();
    arm_pass(0, 1, 300);
    write_settings(1, 1);
    wait (first_start_edge >= 0);
    sweep_start = first_start_edge + lead;
    if (sweep_start + sweep_cycles() / 2 - 40 > cycle)
      clk_wait(sweep_start + sweep_cycles() / 2 - 40 - cycle);
    arm_with_abort("ARM with ABORT in mid-sweep");
    check_true("ARM with ABORT in mid-sweep: timing", arm_edge_low > sweep_start && arm_edge_high < sweep_start +
               sweep_cycles(), $sformatf("the write from cycle %0d to %0d missed the sweep from cycle %0d",
               arm_edge_low, arm_edge_high, sweep_start));
    finish_pass(1'b1, 1'b0, LAG_SOME, "ARM with ABORT in mid-sweep");

    // a one-sweep pass after a pass with other data: every lag is the new case's
    load_case(0, "lag_m203_4sweeps");
    run_pass(0, LAG_NONE, "four sweeps of lag -203");
    load_case(1, "lag_p137_1sweep");
    run_pass(1, LAG_ALL, "one sweep after another case");

    // The largest sweep count. A whole pass of 2048 sweeps takes about 2.1
    // million cycles at 32 lanes, more than all runs together may take, so
    // here a pass armed with SWEEPS at 2047 must still be running after three
    // sweeps and is then aborted. The full pass, whose A(l) nears 2^30, is
    // +test=sweeps2048, which is run by hand.
    load_case(0, "peak_tie");
    reg_write(REG_SWEEPS, 32'd2047);
    reg_expect(REG_SWEEPS, 32'd2047, "SWEEPS at 2048 sweeps");
    arm_pass(0, 1024, 300);
    do begin
      clk_wait(sweep_cycles());
      reg_read(REG_STATUS, status);
    end while (status[27:16] < 3 && status[0] && cycle - busy_rise_edge < pass_limit(3, 1'b0));
    check_true("2048 sweeps: STATUS", status[0] === 1'b1 && status[27:16] >= 3 && status[27:16] < 2048,
               $sformatf("expected busy and 3 or more sweeps done, got %s", status_text(status)));
    reg_write(REG_CONTROL, CONTROL_ABORT);
    check_value("2048 sweeps aborted: status pins", {29'h0, sts_error, sts_done, sts_busy}, 32'h0);
  endtask

  // ARM with ABORT on a history read

  localparam int HISTORY_CLEAR_TRIES = 8;

  // A crossing closer than this to a clk edge may go either way, so it is not aimed at.
  localparam real CROSSING_MARGIN_NS = 0.02;

  longint cfg_edges = 0;
  realtime cfg_first_time = 0;
  realtime cfg_edge_time = 0;

  // history read requests and clearing edges, by the clk edge that took them
  longint read_requests_q = 0;
  longint read_starts_q = 0;
  longint history_clearings_q = 0;
  longint read_edge = -1;
  longint read_start_edge = -1;
  int read_spacing = -1;
  int steady_reads = 0;
  int reads_since_start = -1;
  longint history_clearings = 0;
  longint history_clear_edge = -1;
  longint history_clear_read_edge = -1;

  // the first clk edge after a time, and whether the time lies within the margin of an edge
  function automatic longint clk_edge_after(input realtime at, input real clk_ns, output bit close);
    real position;
    real part;
    position = (at - posedge_time) / clk_ns;
    part = position - $floor(position);
    close = part * clk_ns < CROSSING_MARGIN_NS || (1.0 - part) * clk_ns < CROSSING_MARGIN_NS;
    return cycle + longint'($floor(position)) + 1;
  endfunction

  // the cfg_clk edge that a raise followed
  function automatic realtime cfg_edge_before(input realtime at, input real cfg_ns);
    return cfg_first_time + $floor((at - cfg_first_time) / cfg_ns) * cfg_ns;
  endfunction

  // clk and cfg_clk periods as measured since the reference
  longint reference_cycle = 0;
  realtime reference_time = 0;

  function automatic real clk_period();
    return (posedge_time - reference_time) / real'(cycle - reference_cycle);
  endfunction

  function automatic real cfg_period();
    return (cfg_edge_time - cfg_first_time) / real'(cfg_edges - 1);
  endfunction

  // Waits until just before a cfg_clk edge whose request crosses clear of
  // every clk edge, so that an access raised next is performed on a known edge.
  task automatic wait_clear_cfg_edge(input real clk_ns, input real cfg_ns);
    realtime raise_at;
    bit close;
    for (int k = 1; k < 8; k++) begin
      raise_at = cfg_edge_time + k * cfg_ns;
      void'(clk_edge_after(raise_at + cfg_ns, clk_ns, close));
      if (!close && raise_at - 0.6 > $realtime)
        break;
    end
    #(raise_at - 0.6 - $realtime);
  endtask

  // the first clk edge after the cfg_clk edge that accepted the last raise
  function automatic longint accepting_edge(input real clk_ns, input real cfg_ns);
    bit close;
    return clk_edge_after(cfg_edge_before(raise_time, cfg_ns) + cfg_ns, clk_ns, close);
  endfunction

  function automatic string bank_text(input int bank);
    return (bank == 2) ? "both banks" : (bank == 1) ? "odd bank" : "even bank";
  endfunction

  // The request crosses into clk, so the arm's cycle is predicted from the
  // cfg_clk edge that accepts it: the clearing edge comes a fixed number of
  // clk edges after the first clk edge that follows that cfg_clk edge. The
  // count is taken from the ARM that starts the first running pass and
  // again from every ARM with ABORT.
  task automatic test_history_clear();
    int shift;
    real clk_ns;
    real cfg_ns;
    longint delay;
    longint clearings_before;
    longint aim;
    longint target;
    longint first_edge;
    realtime raise_at;
    bit close;
    bit found;
    bit hit;
    int hit_try;
    int target_read;
    string what;
    string found_text;
    watchdog_ns = 1_000_000.0;
    startup();
    if (enable_probes() == 0 || cde_tb_macros::units_enlisted[0] != 1) begin
      fail({"history_clear: the enable probes are not bound into the history unit, so the aim of the ARM with ABORT ",
            "cannot be judged"});
      finish_run();
    end
    if (!$value$plusargs("history_clear_shift=%d", shift))
      shift = 0;
    load_case(0, "lag_p137_4sweeps");
    load_case(1, "lag_m203_1sweep");
    reference_cycle = cycle;
    reference_time = posedge_time;
    delay = -1;
    hit = 1'b0;
    hit_try = 0;

    for (int attempt = 1; attempt <= HISTORY_CLEAR_TRIES && !hit; attempt++) begin
      what = $sformatf("ARM with ABORT on a history read, try %0d", attempt);

      // the running pass, armed from an idle port on a cfg_clk edge clear of clk
      write_settings(0, 1);
      clk_wait(100 + $urandom_range(300));
      clk_ns = clk_period();
      cfg_ns = cfg_period();
      wait_clear_cfg_edge(clk_ns, cfg_ns);
      clearings_before = history_clearings;
      arm_pass(0, 1, 0, 1'b0);
      if (delay < 0) begin
        if (history_clearings != clearings_before + 1) begin
          fail($sformatf("history_clear: the ARM gave %0d clearing edges of the history unit, expected one",
                         history_clearings - clearings_before));
          finish_run();
        end
        delay = history_clear_edge - accepting_edge(clk_ns, cfg_ns);
        $display("%s", $sformatf({"history_clear: clk period %.4f ns, cfg_clk period %.4f ns, the ARM raised at cycle ",
                                  "%0d cleared the units on clk edge %0d, edge %0d counted from the cfg_clk edge that ",
                                  "accepted it"}, clk_ns, cfg_ns, raise_edge, history_clear_edge, delay + 1));
      end
      write_settings(1, 1);

      // steady reads of the first sweep
      while (!(read_start_edge > busy_rise_edge && reads_since_start >= 3 && steady_reads >= 1) &&
             cycle - busy_rise_edge < pass_limit(1, 1'b0))
        clk_wait(1);
      if (!(read_start_edge > busy_rise_edge && reads_since_start >= 3 && steady_reads >= 1)) begin
        fail($sformatf("%s: no steady history reads in the running pass by cycle %0d", what, cycle));
        break;
      end

      // the first cfg_clk edge whose clearing edge follows a read request by one cycle
      found = 1'b0;
      target = -1;
      target_read = -1;
      for (int k = 1; k < 2000 && !found; k++) begin
        raise_at = cfg_edge_time + k * cfg_ns;
        if (raise_at - 0.5 - 4 * clk_ns < $realtime)
          continue;
        aim = clk_edge_after(raise_at + cfg_ns, clk_ns, close) + delay;
        target = aim - 1 - shift;
        if (reads_since_start + (target - read_edge) / read_spacing > SWEEP_WORDS - 3)
          break;
        if (close || target <= read_edge || (target - read_edge) % read_spacing != 0)
          continue;
        target_read = reads_since_start + int'((target - read_edge) / read_spacing);
        found = 1'b1;
      end
      if (!found) begin
        raise_at = cfg_edge_time + 2 * cfg_ns;
        aim = -1;
      end
      found_text = found ? $sformatf("aimed at clearing edge %0d for the read of word %0d of the sweep at cycle %0d",
                                     aim, target_read + 1, target) : "no cfg_clk edge met a read, raised unaimed";

      clearings_before = history_clearings;
      arm_with_abort(what, raise_at, clk_ns);
      if (history_clearings != clearings_before + 1) begin
        fail($sformatf("%s: %0d clearing edges of the history unit, expected one", what,
                       history_clearings - clearings_before));
        break;
      end
      first_edge = accepting_edge(clk_ns, cfg_ns);
      hit = cde_tb_macros::last_clear_read[0] && history_clear_read_edge == history_clear_edge - 1;
      if (hit)
        $display("history_clear try %0d: raised at cycle %0d, %s, clearing edge %0d, %s",
                 attempt, raise_edge, found_text, history_clear_edge,
                 $sformatf("history read set up at cycle %0d (%s, address %0d)", history_clear_read_edge,
                           bank_text(cde_tb_macros::last_clear_bank[0]), cde_tb_macros::last_clear_address[0]));
      else
        $display("history_clear try %0d: raised at cycle %0d, %s, clearing edge %0d, %s",
                 attempt, raise_edge, found_text, history_clear_edge,
                 $sformatf("no history read set up (last request at cycle %0d)", history_clear_read_edge));
      if (history_clear_edge - first_edge != delay)
        $display("history_clear try %0d: the clearing edge was clk edge %0d counted from the accepting cfg_clk edge, not %0d",
                 attempt, history_clear_edge - first_edge + 1, delay + 1);
      delay = history_clear_edge - first_edge;
      if (hit)
        hit_try = attempt;
      finish_pass(1'b1, 1'b0, LAG_SOME, what);
    end

    if (hit)
      $display("history_clear: the ARM with ABORT met a history bank read set up on try %0d of %0d", hit_try,
               HISTORY_CLEAR_TRIES);
    check_true("history_clear", hit, $sformatf(
               "no try put the ARM with ABORT on a cycle with a history bank read set up (%0d tries, aim shifted by %0d)",
               HISTORY_CLEAR_TRIES, shift));
  endtask

  // Results after a pass stopped next to its end

  localparam int STOP_ABORT = 0;
  localparam int STOP_FRAMING = 1;
  localparam int STOP_ARM_ABORT = 2;
  localparam int STOP_TRIES = 4;

  string result_names [9] = '{"PEAK_LAG", "PEAK_VALUE", "PEAK_BELOW", "PEAK_ABOVE", "DISPERSION", "PASS_CYCLES",
                              "SWEEP_FIRST", "SWEEP_LAST", "SWEEP_GAP_MAX"};

  // the whole one-sweep pass that every aim is taken from
  logic [31:0] stop_reference [9];
  longint stop_first_offset = 0;
  longint stop_end_offset = 0;

  longint stop_delay = 0;
  int stop_latency = 1;
  int stop_shift = 0;
  real stop_clk_ns;
  real stop_cfg_ns;

  // the results before the stopped pass, those it would have left, and a read
  logic [31:0] stop_kept [9];
  logic [31:0] stop_ended [9];
  logic [31:0] stop_read [9];

  function automatic string stop_text(input int kind, input int offset);
    string name;
    name = (kind == STOP_ABORT) ? "an abort" : (kind == STOP_FRAMING) ? "a framing error" : "an ARM with ABORT";
    return $sformatf("%s in cycle t + %0d", name, offset);
  endfunction

  function automatic string edge_text(input longint at);
    return (at < 0) ? "none" : $sformatf("%0d", at);
  endfunction

  // The pass's results had it ended normally: those of the reference pass,
  // with the timing counts moved by the shift of block 0 against the arm.
  function automatic void predict_results(input longint first_edge, input longint arm_edge);
    longint shift;
    shift = first_edge - arm_edge - stop_first_offset;
    foreach (stop_ended[i])
      stop_ended[i] = stop_reference[i];
    for (int i = 5; i < 8; i++)
      stop_ended[i] = stop_reference[i] + 32'(shift);
  endfunction

  function automatic string alike_results();
    string names;
    names = "";
    foreach (stop_kept[i])
      if (stop_kept[i] === stop_ended[i])
        names = {names, (names == "") ? "" : ", ", result_names[i]};
    return names;
  endfunction

  task automatic read_stop_results();
    foreach (RESULT_ADDRESSES[i])
      reg_read(RESULT_ADDRESSES[i], stop_read[i]);
  endtask

  function automatic void compare_stop_results(input string when, input bit ended);
    logic [31:0] want;
    foreach (stop_read[i]) begin
      want = ended ? stop_ended[i] : stop_kept[i];
      if (stop_read[i] !== want)
        fail($sformatf("stopped_results: %s %s: expected 0x%08h, read 0x%08h", result_names[i], when, want,
                       stop_read[i]));
    end
  endfunction

  // Arms a pass of the slot from an idle port with the spectrum paused on a
  // block boundary, and takes the crossing delay from the ARM.
  task automatic stop_arm(input int slot);
    clk_wait(1);
    while (beat != 0)
      clk_wait(1);
    stream_hold = 1'b1;
    stop_clk_ns = clk_period();
    stop_cfg_ns = cfg_period();
    wait_clear_cfg_edge(stop_clk_ns, stop_cfg_ns);
    arm_pass(slot, 1, 0, 1'b0);
    stop_delay = busy_rise_edge - accepting_edge(stop_clk_ns, stop_cfg_ns);
  endtask

  // Restarts the paused spectrum so that clk edge first_edge takes block 0.
  task automatic stop_release(input longint first_edge);
    clk_wait(1);
    if (first_edge - 2 < cycle) begin
      fail($sformatf("stopped_results: block 0 was due on clk edge %0d, too late to restart the spectrum at cycle %0d",
                     first_edge, cycle));
      finish_run();
    end
    clk_wait(first_edge - 2 - cycle);
    stream_hold = 1'b0;
    clk_wait(1);
    if (first_start_edge != first_edge) begin
      fail($sformatf("stopped_results: block 0 started on clk edge %0d, not on %0d", first_start_edge, first_edge));
      finish_run();
    end
  endtask

  // One pass of lag_p137_1sweep stopped so that the stop acts in cycle
  // t + offset, then the pass of slot 1 armed after it, which runs to its end.
  task automatic stop_try(input int kind, input int offset, input bit apart, input int attempt, output bit hit);
    string what;
    string alike;
    longint arm_edge;
    longint first_edge;
    longint stop_edge;
    longint perform;
    longint accepted;
    longint write_raise;
    longint write_ack;
    longint new_arm;
    longint fault_at;
    longint fell, done, failed;
    realtime raise_at;
    bit close, found, ended;
    logic [2:0] pins_want;
    logic [31:0] status;
    what = stop_text(kind, offset);
    hit = 1'b0;
    new_arm = -1;
    foreach (stop_kept[i])
      reg_read(RESULT_ADDRESSES[i], stop_kept[i]);
    write_settings(0, 1);
    stop_arm(0);
    arm_edge = busy_rise_edge;

    // block 0 placed so that the stop lands on its cycle, with results that
    // differ from the kept ones in every register
    found = 1'b0;
    for (int k = 1; k < (stop_end_offset + 400) * stop_clk_ns / stop_cfg_ns && !found; k++) begin
      close = 1'b0;
      if (kind == STOP_FRAMING) begin
        first_edge = cycle + 2 + k;
      end else begin
        raise_at = cfg_edge_time + k * stop_cfg_ns;
        perform = clk_edge_after(raise_at + stop_cfg_ns, stop_clk_ns, close) + stop_delay;
        first_edge = perform - stop_shift + 8 - offset - stop_end_offset;
      end
      predict_results(first_edge, arm_edge);
      alike = alike_results();
      found = !close && first_edge >= cycle + 3 && (!apart || alike == "");
    end
    if (!found) begin
      fail($sformatf("stopped_results: no place for block 0 puts %s on its cycle", what));
      finish_run();
    end
    stop_edge = first_edge + stop_end_offset - 8 + offset;
    perform = stop_edge + stop_shift;

    // the early start's beat is taken stop_latency edges before ERROR rises
    if (kind == STOP_FRAMING) begin
      fault_at = perform - stop_latency - first_edge;
      if (fault_at % BEATS == 0) begin
        fail($sformatf("stopped_results: %s needs an early start on beat 0 of block %0d", what, fault_at / BEATS));
        finish_run();
      end
      fault_kind = FAULT_EARLY;
      fault_block = int'(fault_at / BEATS);
      fault_beat = int'(fault_at % BEATS);
    end
    stop_release(first_edge);
    write_settings(1, 1);

    if (kind == STOP_FRAMING) begin
      while (sts_busy === 1'b1 && cycle < perform + ERROR_LATENCY)
        clk_wait(1);
    end else begin
      if (raise_at - 0.5 < $realtime) begin
        fail($sformatf("stopped_results: %s was due to be raised at %0.3f ns, now %0.3f ns", what, raise_at, $realtime));
        finish_run();
      end
      #(raise_at - 0.5 - $realtime);
      if (kind == STOP_ARM_ABORT) begin
        // the new pass's block 0 may start from the first edge after the arm's
        next_slot = 1;
        fork
          reg_write(REG_CONTROL, CONTROL_ARM | CONTROL_ABORT);
          begin
            clk_wait(1);
            clk_wait(perform - 1 - cycle);
            case_go = 1'b1;
          end
        join
      end else begin
        reg_write(REG_CONTROL, CONTROL_ABORT);
      end
      accepted = accepting_edge(stop_clk_ns, stop_cfg_ns);
      write_raise = raise_edge;
      write_ack = ack_edge;
    end
    fault_kind = FAULT_NONE;
    clk_wait(2);
    fell = busy_fall_edge;
    done = done_rise_edge;
    failed = error_rise_edge;

    // The cycle of an ABORT is seen where BUSY falls without DONE, and that of
    // an ARM with ABORT only from the new pass's SWEEP_FIRST, once it has ended.
    if (kind == STOP_ABORT && offset < 8) begin
      hit = fell == stop_edge && done < 0 && failed < 0;
      pins_want = 3'b000;
    end else if (kind == STOP_ABORT) begin
      hit = fell == stop_edge && done == stop_edge && failed < 0;
      pins_want = 3'b010;
    end else if (kind == STOP_FRAMING) begin
      hit = fell == stop_edge && failed == stop_edge && done < 0;
      pins_want = 3'b100;
      if (failed >= 0 && fault_edge >= 0)
        stop_latency = int'(failed - fault_edge);
    end else begin
      hit = sts_busy === 1'b1 && fell < 0 && done < 0 && failed < 0;
      pins_want = 3'b001;
    end
    if (kind == STOP_ABORT && fell >= 0 && done < 0)
      stop_delay = fell - accepted;

    if (hit) begin
      check_value({"stopped_results: status pins error, done, busy after ", what}, {29'h0, sts_error, sts_done, sts_busy},
                  {29'h0, pins_want});
      reg_read(REG_STATUS, status);
      check_true({"stopped_results: STATUS after ", what}, status[2:0] == pins_want && status[31:28] == 0 &&
                 status[15:3] == 0 && status[27:16] <= 1 && (offset < 8 || status[27:16] == 1),
                 $sformatf("expected busy, done, error %b, got %s", {pins_want[0], pins_want[1], pins_want[2]},
                           status_text(status)));
      read_stop_results();
      if (kind == STOP_ARM_ABORT) begin
        check_true({"stopped_results: reads after ", what}, sts_busy === 1'b1 && busy_fall_edge < 0,
                   "the new pass ended before the results were read");
      end else begin
        compare_stop_results({"after ", what}, offset == 8);
      end
    end

    // the pass of slot 1 runs to its end, and its results are kept for the next try
    if (kind == STOP_ARM_ABORT) begin
      pass_slot = 1;
      pass_factor = 1;
      pass_sweeps = setting(1, FIELD_SWEEPS) + 1;
      arm_edge_low = write_raise;
      arm_edge_high = write_ack;
      busy_fall_edge = -1;
      done_rise_edge = -1;
      error_rise_edge = -1;
      finish_pass(1'b0, 1'b0, LAG_NONE, {"stopped_results: the pass armed by ", what});
      new_arm = first_start_edge - (longint'(sweep_first_read) - (longint'(stop_reference[6]) - stop_first_offset));
      stop_delay = new_arm - accepted;
      hit = hit && new_arm == stop_edge;
      if (hit)
        compare_stop_results({"after the re-arm by ", what}, 1'b0);
    end else begin
      if (sts_busy === 1'b1)
        wait_pass_end(1'b0, 1'b1, 1'b0, ended);
      arm_pass(1, 1, 0, 1'b0);
      if (hit) begin
        read_stop_results();
        check_true({"stopped_results: reads after the re-arm that follows ", what}, sts_busy === 1'b1 &&
                   busy_fall_edge < 0, "the new pass ended before the results were read");
        compare_stop_results({"after the re-arm that follows ", what}, offset == 8);
      end
      finish_pass(1'b0, 1'b0, LAG_NONE, {"stopped_results: the pass re-armed after ", what});
    end

    $display("%s", $sformatf({"stopped_results try %0d, %s: armed on clk edge %0d, block 0 on edge %0d, cycle t + %0d ",
                              "ends on edge %0d, aimed at edge %0d; BUSY fell on edge %s, DONE rose on edge %s, ERROR ",
                              "rose on edge %s%s: %s%s"},
                             attempt, what, arm_edge, first_edge, offset, stop_edge, perform, edge_text(fell),
                             edge_text(done), edge_text(failed),
                             (kind == STOP_ARM_ABORT) ? $sformatf(", the new pass was armed on edge %0d", new_arm) : "",
                             hit ? "hit" : "missed",
                             (alike == "") ? "" : {" (", alike, " cannot tell the kept results from the pass's)"}));
  endtask

  // Three stops acting in cycle t + 7 of a one-sweep pass, where t is the
  // cycle that takes the last lag, each with the results read after it and
  // after the re-arm, then the stops in cycle t + 6, an abort in cycle t + 8,
  // which the end wins, and an abort in cycle t + 7 right after a core reset.
  task automatic test_stopped_results();
    int kinds [8] = '{STOP_ABORT, STOP_FRAMING, STOP_ARM_ABORT, STOP_ABORT, STOP_FRAMING, STOP_ARM_ABORT, STOP_ABORT,
                      STOP_ABORT};
    int offsets [8] = '{7, 7, 7, 6, 6, 6, 8, 7};
    longint last_lag;
    bit hit;
    watchdog_ns = 1_000_000.0;
    startup();
    if (!$value$plusargs("stopped_results_shift=%d", stop_shift))
      stop_shift = 0;
    load_case(0, "lag_p137_1sweep");
    load_case(1, "lag_m203_4sweeps");
    if (setting(0, FIELD_SWEEPS) != 0) begin
      fail("stopped_results: lag_p137_1sweep must be a one-sweep pass");
      finish_run();
    end
    reference_cycle = cycle;
    reference_time = posedge_time;

    // a whole pass of the case gives t and the distances of block 0 and DONE from the arm
    write_settings(0, 1);
    stop_arm(0);
    stop_release(cycle + 4);
    finish_pass(1'b0, 1'b0, LAG_NONE, "stopped_results: one sweep of lag_p137_1sweep");
    foreach (stop_reference[i])
      reg_read(RESULT_ADDRESSES[i], stop_reference[i]);
    last_lag = longint'(sweep_last_read) + sweep_cycles() - 1;
    check_value("stopped_results: PASS_CYCLES against SWEEP_LAST + 32768 / LANES + 7", pass_cycles_read,
                sweep_last_read + 32'(sweep_cycles() + 7));
    stop_first_offset = first_start_edge - busy_rise_edge;
    stop_end_offset = done_rise_edge - first_start_edge;
    $display("stopped_results: t = SWEEP_LAST + %0d - 1 = %0d, PASS_CYCLES %0d, block 0 %0d and DONE %0d clk edges after the ARM's edge, crossing delay %0d",
             sweep_cycles(), last_lag, pass_cycles_read, stop_first_offset, stop_first_offset + stop_end_offset,
             stop_delay);
    if (errors != 0) begin
      fail("stopped_results: no aim can be taken from a pass that failed its checks");
      finish_run();
    end

    // the results to keep: four sweeps of another case
    run_pass(1, LAG_NONE, "stopped_results: four sweeps of lag_m203_4sweeps");

    foreach (kinds[s]) begin
      if (s == 7) begin
        pulse_resets(1'b1, 1'b0, RESET_MIN_NS);
        check_reset_values_results("stopped_results: after a core reset");
      end
      hit = 1'b0;
      for (int attempt = 1; attempt <= STOP_TRIES && !hit; attempt++)
        stop_try(kinds[s], offsets[s], s != 7, attempt, hit);
      check_true("stopped_results", hit, $sformatf("no try put %s on its cycle in %0d tries", stop_text(kinds[s],
                 offsets[s]), STOP_TRIES));
    end
  endtask

  // Lag banks after a stopped pass

  // cycles from a lag's take to its bank write (Lintonite-CDE plan, section Lag update)
  localparam int UPDATE_BOUND = 14;

  // slack on the predicted take of a lag
  localparam int TAKE_MARGIN = 8;

  logic [31:0] lag_before [LAGS];
  logic [31:0] lag_after [LAGS];
  logic [31:0] stopped_value [LAGS];

  task automatic read_lag(input int lag, output logic [31:0] value);
    reg_write(REG_LAG_INDEX, lag + 512);
    reg_read(REG_LAG_VALUE, value);
  endtask

  // The cycles from the first start to the start of sweep 0, which without
  // gaps depend on neither the data nor the arm.
  function automatic longint sweep_lead();
    return longint'(sweep_first_read) - (first_start_edge - arm_edge_low);
  endfunction

  // Every sweep of a pass adds the same C(l) when both edge windows of each
  // block equal those S blocks later, the file being played cyclically.
  function automatic bit sweeps_alike(input int slot);
    int blocks;
    blocks = case_blocks[slot];
    for (int block = 0; block < blocks; block++)
      for (int sample = 0; sample < 32; sample++)
        if (window_sample(slot, block, setting(slot, FIELD_UPPER_FIRST), sample) !==
              window_sample(slot, (block + sweep_step()) % blocks, setting(slot, FIELD_UPPER_FIRST), sample) ||
            window_sample(slot, block, setting(slot, FIELD_LOWER_FIRST), sample) !==
              window_sample(slot, (block + sweep_step()) % blocks, setting(slot, FIELD_LOWER_FIRST), sample))
          return 0;
    return 1;
  endfunction

  // A pass stopped part way through a sweep leaves every lag either as the
  // sweep before left it (lag_before) or with this sweep's update
  // (lag_after). The sweep takes its lags in rising order from sweep_start,
  // so a lag written back before the earliest cycle of the stop must hold
  // lag_after, and one not taken by the latest cycle must hold lag_before.
  // Later reads change nothing.
  task automatic check_stopped_lags(input longint sweep_start, input longint stop_low, input longint stop_high,
                                    input string what);
    logic [31:0] value;
    longint take;
    int updated;
    int kept;
    int first_kept;
    int again [$];
    updated = 0;
    kept = 0;
    first_kept = 512;
    for (int lag = -512; lag < 512; lag++) begin
      read_lag(lag, value);
      stopped_value[lag + 512] = value;
      take = sweep_start + longint'(lag + 512) * 32 / lanes;
      if (value !== lag_before[lag + 512] && value !== lag_after[lag + 512]) begin
        fail($sformatf("%s: A(%0d) is 0x%08h, expected 0x%08h before the sweep's update or 0x%08h with it",
                       what, lag, value, lag_before[lag + 512], lag_after[lag + 512]));
        continue;
      end
      if (lag_before[lag + 512] === lag_after[lag + 512])
        continue;
      if (value === lag_after[lag + 512]) begin
        updated++;
      end else begin
        kept++;
        if (first_kept == 512)
          first_kept = lag;
      end
      if (take + UPDATE_BOUND + TAKE_MARGIN < stop_low)
        check_value($sformatf("%s: A(%0d), taken %0d cycles before the stop", what, lag, stop_low - take),
                    value, lag_after[lag + 512]);
      if (take > stop_high + TAKE_MARGIN)
        check_value($sformatf("%s: A(%0d), due %0d cycles after the pass ended", what, lag, take - stop_high),
                    value, lag_before[lag + 512]);
    end
    $display("%s: %0d lags with the sweep's update, %0d without, first lag without %0d",
             what, updated, kept, first_kept);

    // read again around the first lag without the update and at random
    for (int lag = first_kept - 24; lag < first_kept + 24; lag++)
      if (lag >= -512 && lag < 512)
        again.push_back(lag);
    repeat (8)
      again.push_back(int'($urandom_range(1023)) - 512);
    foreach (again[i]) begin
      read_lag(again[i], value);
      check_value($sformatf("%s: A(%0d) read again", what, again[i]), value, stopped_value[again[i] + 512]);
    end
  endtask

  task automatic check_stopped_status(input int sweeps, input string what);
    logic [31:0] status;
    reg_read(REG_STATUS, status);
    check_true({what, ": STATUS"}, status[1:0] == 2'b00 && status[27:16] == sweeps && status[31:28] == 0 &&
               status[15:3] == 0, $sformatf("expected busy and done clear and %0d sweeps completed, got %s", sweeps,
               status_text(status)));
    check_results_kept(what);
  endtask

  longint abort_raise_edge = 0;
  longint abort_ack_edge = 0;

  // waits until the given cycle less the usual distance from the raise of a
  // write to the core cycle in which it acts, then aborts
  task automatic abort_at(input longint target);
    longint wait_cycles;
    wait_cycles = target - 40 - cycle;
    if (wait_cycles > 0)
      clk_wait(wait_cycles);
    reg_write(REG_CONTROL, CONTROL_ABORT);
    abort_raise_edge = raise_edge;
    abort_ack_edge = ack_edge;
  endtask

  task automatic test_lag_banks();
    longint lead;
    longint offset;
    longint sweep_start;
    int per_sweep;
    watchdog_ns = 1_000_000.0;
    startup();
    load_case(0, "lag_p137_4sweeps");
    load_case(1, "lag_m203_1sweep");
    for (int i = 0; i < LAGS; i++) begin
      lag_before[i] = expected_line(0, i);
      lag_after[i] = expected_line(1, i);
    end

    run_pass(1, LAG_NONE, "one sweep, for its start");
    lead = sweep_lead();

    // ABORT in the middle of a pass's only sweep: A(l) of the pass before or C(l)
    run_pass(0, LAG_SOME, "pass before an abort");
    save_results();
    arm_pass(1, 1, 300);
    wait (first_start_edge >= 0);
    sweep_start = first_start_edge + lead;
    abort_at(sweep_start + sweep_cycles() / 2);
    check_value("ABORT in mid-sweep: status pins error, done, busy", {29'h0, sts_error, sts_done, sts_busy}, 32'h0);
    check_stopped_status(0, "ABORT in mid-sweep");
    check_stopped_lags(sweep_start, abort_raise_edge, abort_ack_edge, "ABORT in mid-sweep");

    // the same with an early start
    run_pass(0, LAG_NONE, "pass before an early start");
    save_results();
    offset = lead + sweep_cycles() / 2;
    fault_kind = FAULT_EARLY;
    fault_block = int'(offset / BEATS);
    fault_beat = (offset % BEATS == 0) ? 1 : int'(offset % BEATS);
    arm_pass(1, 1, 300);
    check_error_end($sformatf("early start on beat %0d of block %0d, in mid-sweep", fault_beat, fault_block), 1'b0);
    check_stopped_status(0, "early start in mid-sweep");
    check_stopped_lags(first_start_edge + lead, fault_edge, error_rise_edge, "early start in mid-sweep");

    // ABORT in the middle of the third sweep of a pass whose sweeps all add
    // the same C(l) = A(l) / 2, so every lag holds 2 C(l) or 3 C(l)
    load_case(0, "peak_tie");
    if (sweeps_alike(0)) begin
      if (setting(0, FIELD_SWEEPS) != 1) begin
        fail("peak_tie: expected a pass of two sweeps");
        finish_run();
      end
      for (int i = 0; i < LAGS; i++) begin
        if (expected_line(0, i) % 2 != 0) begin
          fail($sformatf("peak_tie: A(%0d) is odd, so its two sweeps did not add the same C(l)", i - 512));
          finish_run();
        end
        per_sweep = $signed(expected_line(0, i)) / 2;
        lag_before[i] = expected_line(0, i);
        lag_after[i] = expected_line(0, i) + 32'(per_sweep);
      end
      run_pass(0, LAG_NONE, "two sweeps of peak_tie");
      save_results();
      lead = sweep_lead();
      arm_pass(0, 8, 300);
      wait (first_start_edge >= 0);
      sweep_start = first_start_edge + lead + 2 * sweep_cycles();
      abort_at(sweep_start + sweep_cycles() / 2);
      check_stopped_status(2, "ABORT in the third sweep");
      check_stopped_lags(sweep_start, abort_raise_edge, abort_ack_edge, "ABORT in the third sweep");
    end else begin
      $display("abort in the third sweep skipped: at %0d lanes the sweeps of peak_tie do not add the same C(l)", lanes);
    end

    // the banks take a whole pass again
    run_pass(1, LAG_ALL, "one sweep after the stopped passes");
  endtask

  task automatic check_reset_values_results(input string what);
    reg_expect(REG_ID, ID_BASE + lanes, {what, ": ID"});
    reg_expect(REG_STATUS, 32'h0, {what, ": STATUS"});
    foreach (RESULT_ADDRESSES[i])
      reg_expect(RESULT_ADDRESSES[i], 32'h0, $sformatf("%s: result register 0x%04h", what, RESULT_ADDRESSES[i]));
  endtask

  // Each reset alone and both together in mid-traffic
  task automatic test_resets();
    logic [31:0] value;
    logic [31:0] got;
    bit served;
    bit seen;
    int rises;
    realtime reset_fall;
    watchdog_ns = 2_000_000.0;
    startup();
    load_case(0, "lag_p137_1sweep");
    load_case(1, "lag_m203_1sweep");

    // core reset in mid-pass with the spectrum streaming; the first access
    // is raised in the first cfg_clk cycle after rst_n rises
    arm_pass(0, 1, 300);
    reg_write(REG_LAG_INDEX, 32'd77);
    clk_wait(1000 + $urandom_range(3000));
    pulse_resets(1'b1, 1'b0, RESET_MIN_NS + 10.0);
    reg_expect(REG_STATUS, 32'h0, "first access after a core reset in mid-pass: STATUS");
    check_reset_values("after a core reset in mid-pass");
    clk_wait(2 * BEATS);
    check_true("after a core reset in mid-pass: no pass", sts_busy === 1'b0 && done_rise_edge < 0,
               $sformatf("expected an idle block, busy %b, done rose at cycle %0d", sts_busy, done_rise_edge));
    run_pass(0, LAG_SOME, "after a core reset in mid-pass");

    // core reset during a write that is not yet acknowledged: the write is
    // performed after the reset
    value = 32'h1234;
    fork
      reg_access(1'b1, REG_SCALE, value, got, served, 400);
      begin
        #(CFG_PERIOD_NS * (2 + $urandom_range(4)) + 0.3);
        reset_fall = $realtime;
        pulse_resets(1'b1, 1'b0, RESET_MIN_NS + 7.0);
      end
    join
    reg_expect(REG_SCALE, ack_rise_time > reset_fall ? value : 32'h0,
               $sformatf("write in flight across a core reset, cfg_ack %.3f ns after rst_n fell: SCALE",
                         ack_rise_time - reset_fall));
    reg_expect(REG_STATUS, 32'h0, "write in flight across a core reset: STATUS");

    // core reset during a read: a read performed after the reset sees the
    // reset value
    reg_write(REG_SHIFT, 32'd17);
    fork
      reg_access(1'b0, REG_SHIFT, '0, got, served, 400);
      begin
        #(CFG_PERIOD_NS * (1 + $urandom_range(3)) + 0.7);
        reset_fall = $realtime;
        pulse_resets(1'b1, 1'b0, RESET_MIN_NS);
      end
    join
    check_value($sformatf("read in flight across a core reset, cfg_ack %.3f ns after rst_n fell: SHIFT",
                          ack_rise_time - reset_fall), got, ack_rise_time > reset_fall ? 32'h0 : 32'd17);

    // an ARM acknowledged, cfg_req held 12 more cycles while rst_n pulses
    // for its minimum length: the estimator stays idle
    cfg_step();
    rises = ack_rises + 1;
    cfg_raise(1'b1, REG_CONTROL, CONTROL_ARM);
    cfg_wait_ack(1'b1, 200, seen);
    check_true("ARM held across a core reset: cfg_ack", seen, "no cfg_ack");
    fork
      repeat (12) cfg_step();
      begin
        #(CFG_PERIOD_NS * 2 + 0.4);
        pulse_resets(1'b1, 1'b0, RESET_MIN_NS);
      end
    join
    check_true("ARM held across a core reset: cfg_ack", cfg_ack === 1'b1, "cfg_ack fell while cfg_req was held");
    cfg_drop();
    cfg_step();
    cfg_wait_ack(1'b0, 200, seen);
    check_true("ARM held across a core reset: cfg_ack", seen, "cfg_ack did not fall after cfg_req");
    clk_wait(300);
    check_true("ARM held across a core reset: idle", sts_busy === 1'b0 && ack_rises == rises,
               $sformatf("expected no pass and no second cfg_ack, busy %b, %0d more acks", sts_busy, ack_rises - rises));
    reg_expect(REG_STATUS, 32'h0, "ARM held across a core reset: STATUS");

    // register port reset in mid-transfer during a pass: the pass goes on
    // and a write raised in the first cycle after the reset is served
    arm_pass(1, 1, 300);
    clk_wait(500 + $urandom_range(2000));
    cfg_step();
    cfg_raise(1'b1, REG_LOWER_FIRST, 32'h155);
    repeat ($urandom_range(10)) cfg_step();
    #0.6;
    cfg_rst_n = 1'b0;
    cfg_step();
    cfg_drop();
    check_true("register port reset: cfg_ack", cfg_ack === 1'b0, "cfg_ack high after a cfg_clk edge in reset");
    repeat (7) cfg_step();
    #(RESET_MIN_NS - 8 * CFG_PERIOD_NS + 0.9);
    cfg_rst_n = 1'b1;
    reg_access(1'b1, REG_LOWER_FIRST, 32'h2AA, got, served);
    check_true("first access after a register port reset", served, "not served");
    reg_expect(REG_LOWER_FIRST, 32'h2AA, "write after a register port reset");

    // cfg_req held low through the reset and raised in the first cycle after
    #0.5;
    pulse_resets(1'b0, 1'b1, RESET_MIN_NS);
    cfg_step();
    cfg_raise(1'b0, REG_ID, '0);
    cfg_step();
    cfg_wait_ack(1'b1, 200, seen);
    check_true("read raised in the first cycle after a register port reset", seen, "no cfg_ack");
    check_value("read raised in the first cycle after a register port reset: ID", cfg_rdata, ID_BASE + lanes);
    cfg_drop();
    cfg_step();
    cfg_wait_ack(1'b0, 200, seen);
    finish_pass(1'b1, 1'b0, LAG_SOME, "register port resets during the pass");

    // ARM with ABORT acknowledged and held high across a register port
    // reset: performed once, not again after the reset
    clear_events();
    next_slot = 0;
    pass_slot = 0;
    pass_factor = 1;
    pass_sweeps = setting(0, FIELD_SWEEPS) + 1;
    write_settings(0, 1);
    arm_watch = 1'b1;
    cfg_step();
    rises = ack_rises + 1;
    cfg_raise(1'b1, REG_CONTROL, CONTROL_ARM | CONTROL_ABORT);
    cfg_wait_ack(1'b1, 200, seen);
    #0.3;
    pulse_resets(1'b0, 1'b1, RESET_MIN_NS);
    repeat (20) cfg_step();
    check_true("ARM held across a register port reset", cfg_ack === 1'b0 && ack_rises == rises,
               "the held request was accepted again");
    cfg_drop();
    arm_edge_low = busy_rise_edge;
    arm_edge_high = busy_rise_edge;
    finish_pass(1'b0, 1'b0, LAG_NONE, "ARM held across a register port reset");

    // ABORT in mid-sweep, then a core reset once the clock gates have closed
    arm_pass(1, 1, 300);
    wait (first_start_edge >= 0);
    clk_wait(SWEEP_LEAD + sweep_cycles() / 2);
    reg_write(REG_CONTROL, CONTROL_ABORT);
    check_value("ABORT before a core reset: status pins error, done, busy", {29'h0, sts_error, sts_done, sts_busy},
                32'h0);
    clk_wait(20 + $urandom_range(100));
    pulse_resets(1'b1, 1'b0, RESET_MIN_NS);
    reg_expect(REG_STATUS, 32'h0, "core reset after an ABORT: STATUS");

    // both resets in mid-pass and mid-transfer, then a new pass
    arm_pass(1, 1, 300);
    clk_wait(1000 + $urandom_range(2000));
    cfg_step();
    cfg_raise(1'b1, REG_UPPER_FIRST, 32'h3C3);
    repeat ($urandom_range(8)) cfg_step();
    #1.1;
    fork
      pulse_resets(1'b1, 1'b1, RESET_MIN_NS + 3.0);
      begin
        cfg_step();
        cfg_drop();
      end
    join
    reg_expect(REG_STATUS, 32'h0, "first access after both resets: STATUS");
    reg_expect(REG_UPPER_FIRST, 32'h0, "after both resets: UPPER_FIRST");
    check_reset_values("after both resets in mid-pass");
    run_pass(1, LAG_SOME, "after both resets in mid-pass");
  endtask

  // Minimum-length resets swept across a register write, one start time
  // per clk cycle, alone and together. Run with +verilator+rand+reset+2 for
  // a random start state.
  localparam int KIND_CORE = 0;
  localparam int KIND_PORT = 1;
  localparam int KIND_BOTH = 2;

  logic [31:0] known_upper = '0;
  logic [31:0] known_lower = '0;

  task automatic sweep_step_reset(input int kind, input real offset);
    realtime raise_at;
    realtime reset_at;
    realtime reset_end;
    logic [31:0] value;
    logic [31:0] retry_value;
    logic [31:0] want;
    bit acked;
    bit abandoned;
    bit seen;
    bit served;
    logic [31:0] got;
    string what;
    string kind_name [3] = '{"core", "register port", "both"};
    what = $sformatf("%s reset %.3f ns after cfg_req rose", kind_name[kind], offset);
    value = 32'($urandom_range(1023, 1));
    if (value == known_upper)
      value = value ^ 32'h200;
    retry_value = value ^ 32'h155;

    cfg_step();
    cfg_wait_ack(1'b0, 200, seen);
    raise_at = $realtime + CFG_PERIOD_NS;
    reset_at = raise_at + offset;
    acked = 0;
    abandoned = 0;
    fork
      begin
        #(reset_at - $realtime);
        pulse_resets(kind != KIND_PORT, kind != KIND_CORE, RESET_MIN_NS);
        reset_end = $realtime;
      end
      begin
        cfg_step();
        cfg_raise(1'b1, REG_UPPER_FIRST, value);
        forever begin
          cfg_step();
          if (cfg_ack === 1'b1) begin
            acked = 1;
            break;
          end
          if (kind != KIND_CORE && cfg_rst_n === 1'b0) begin
            abandoned = 1;
            break;
          end
          if ($realtime - raise_at > 400.0) begin
            fail($sformatf("%s: no cfg_ack", what));
            break;
          end
        end
        cfg_drop();
        if (acked) begin
          cfg_step();
          cfg_wait_ack(1'b0, 200, seen);
          if (!seen)
            fail($sformatf("%s: cfg_ack did not fall", what));
        end
      end
    join

    // the first access is raised in the first cfg_clk cycle after the reset
    // pins rise, unless the master was still waiting for its cfg_ack
    if (kind == KIND_CORE) begin
      want = (acked && ack_rise_time < core_reset_fall_time) ? 32'h0 : value;
      reg_expect(REG_UPPER_FIRST, want, $sformatf("%s, cfg_ack %.3f ns after rst_n fell: UPPER_FIRST", what,
                                                  ack_rise_time - core_reset_fall_time));
    end else if (abandoned) begin
      reg_access(1'b1, REG_UPPER_FIRST, retry_value, got, served);
      check_true({what, ": repeated write"}, served, "not served");
      want = retry_value;
      reg_expect(REG_UPPER_FIRST, want, {what, ": UPPER_FIRST after the repeated write"});
    end else begin
      want = (kind == KIND_BOTH) ? 32'h0 : value;
      reg_expect(REG_UPPER_FIRST, want, {what, ": UPPER_FIRST"});
    end
    known_upper = want;

    // a register the write does not touch
    if (kind == KIND_PORT) begin
      reg_expect(REG_LOWER_FIRST, known_lower, {what, ": LOWER_FIRST kept"});
    end else begin
      reg_expect(REG_LOWER_FIRST, 32'h0, {what, ": LOWER_FIRST cleared"});
      known_lower = 32'($urandom_range(1023, 1));
      reg_write(REG_LOWER_FIRST, known_lower);
    end
  endtask

  task automatic test_reset_sweep();
    real step_ns;
    real span_ns;
    watchdog_ns = 2_000_000.0;
    startup();
    stream_on = 1'b1;
    known_lower = 32'h1A5;
    reg_write(REG_LOWER_FIRST, known_lower);

    // one start per clk cycle, from a cycle before the raise to past the end
    // of the write's handshake
    step_ns = period_ns * 0.96;
    span_ns = 24 * CFG_PERIOD_NS;
    for (int kind = KIND_CORE; kind <= KIND_BOTH; kind++)
      for (real offset = -CFG_PERIOD_NS + 0.013; offset < span_ns; offset += step_ns)
        sweep_step_reset(kind, offset);

    // a new pass after all of it
    load_case(0, "lag_p137_1sweep");
    run_pass(0, LAG_SOME, "after the reset sweep");
  endtask

  // one whole pass of 2048 sweeps, not in the sign-off list for its length
  task automatic test_sweeps2048();
    watchdog_ns = 4_500_000.0;
    startup();
    load_case(0, "sweeps2048");
    run_pass(0, LAG_SOME, "2048 sweeps");
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("cases=%s", case_folder))
      case_folder = "tests/cases";
    $display("test %s, seed %0d", test_name, seed);
    if (!(test_name inside {"workload", "peaks", "formats", "framing", "gaps", "control", "lag_banks", "resets",
                            "reset_sweep", "sweeps2048", "history_clear", "stopped_results"})) begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
  end

  // each test in a process of its own, to keep the generated code apart
  initial begin
    #0.001;
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    #0.001;
    if (test_name == "peaks" || test_name == "formats") begin
      test_cases(test_name);
      finish_run();
    end
  end

  initial begin
    #0.001;
    if (test_name == "framing") begin
      test_framing();
      finish_run();
    end
  end

  initial begin
    #0.001;
    if (test_name == "gaps") begin
      test_gaps();
      finish_run();
    end
  end

  initial begin
    #0.001;
    if (test_name == "control") begin
      test_control();
      finish_run();
    end
  end

  initial begin
    #0.001;
    if (test_name == "lag_banks") begin
      test_lag_banks();
      finish_run();
    end
  end

  initial begin
    #0.001;
    if (test_name == "resets") begin
      test_resets();
      finish_run();
    end
  end

  initial begin
    #0.001;
    if (test_name == "reset_sweep") begin
      test_reset_sweep();
      finish_run();
    end
  end

  initial begin
    #0.001;
    if (test_name == "sweeps2048") begin
      test_sweeps2048();
      finish_run();
    end
  end

  initial begin
    #0.001;
    if (test_name == "history_clear") begin
      test_history_clear();
      finish_run();
    end
  end

  // The history read monitor and the cfg_clk edges, for the aim of
  // +test=history_clear. These blocks come last because the simulator seeds
  // each process from its place in the module, and blocks placed earlier
  // would change the stimulus of every other run.
  always @(posedge cfg_clk) begin
    if (cfg_edges == 0)
      cfg_first_time = $realtime;
    cfg_edge_time = $realtime;
    cfg_edges++;
  end

  always @(negedge clk) begin
    if (cde_tb_macros::clearings[0] != history_clearings_q) begin
      history_clearings++;
      history_clear_edge = cycle;
      history_clear_read_edge = read_edge;
      reads_since_start = -1;
      steady_reads = 0;
      read_spacing = -1;
    end
    if (cde_tb_macros::request_starts[0] != read_starts_q) begin
      read_start_edge = cycle;
      reads_since_start = 0;
      steady_reads = 0;
      read_spacing = -1;
      read_edge = cycle;
    end else if (cde_tb_macros::requests[0] != read_requests_q) begin
      if (reads_since_start >= 0) begin
        reads_since_start++;
        steady_reads = (read_spacing == int'(cycle - read_edge)) ? steady_reads + 1 : 0;
        read_spacing = int'(cycle - read_edge);
      end
      read_edge = cycle;
    end
    history_clearings_q = cde_tb_macros::clearings[0];
    read_starts_q = cde_tb_macros::request_starts[0];
    read_requests_q = cde_tb_macros::requests[0];
  end

  // after the monitor blocks above, for the same reason
  initial begin
    #0.001;
    if (test_name == "stopped_results") begin
      test_stopped_results();
      finish_run();
    end
  end

endmodule
