// Lag accumulator. Lag p lives in lag bank p mod 4 at address p / 4. A lag's
// bank is read in the cycle in which its sum arrives and written in the next
// one, with the add between the bank's output and its input, so the write
// of lag p always meets the read of lag p + 1 (or of the next pair), which
// sits in another bank. The first sweep of a pass writes the sum alone.
module cde_lag_accum #(
  parameter  int LANES = 32,
  localparam int LAGS = (LANES == 64) ? 2 : 1
) (
  input  logic                  clk,
  input  logic                  test_enable,
  input  logic                  rst,
  input  logic                  pass_clear,
  // a bank access set up now takes place on the next edge
  input  logic                  access_next,

  // lag to update; lag_sum follows one cycle after its tags
  input  logic                  lag_valid,
  input  logic [9:0]            lag_index,
  input  logic                  lag_first,
  input  logic                  lag_final,
  input  logic                  lag_last,
  input  logic [LAGS-1:0][20:0] lag_sum,

  // lag taken from the window, for the update bound check
  input  logic                  take_valid,
  input  logic [9:0]            take_lag,

  // LAG_VALUE read
  input  logic                  lag_rd_strobe,
  input  logic [9:0]            lag_rd_index,
  output logic [31:0]           lag_rd_data,

  // values written back
  output logic                  writeback_valid,
  output logic [9:0]            writeback_lag,
  output logic                  writeback_final,
  output logic                  writeback_last,
  output logic [LAGS-1:0][31:0] writeback_value,
  output logic                  sweep_written
);

  // cycles from a lag's take to its bank write, checked below
  localparam int TAKE_TO_WRITE = (LANES == 16) ? 6 : 5;

  // read stage
  logic       read_valid;
  logic [9:0] read_index;
  logic       read_first;
  logic       read_final;
  logic       read_last;

  // write stage
  logic                  write_valid;
  logic [9:0]            write_index;
  logic                  write_first;
  logic                  write_final;
  logic                  write_last;
  logic [LAGS-1:0][20:0] sum_hold;

  // banks
  logic [3:0]  bank_ce;
  logic [3:0]  bank_we;
  // packed, one gated clock a bank
  logic [3:0][7:0] bank_addr;
  logic [31:0] bank_rd [4];
  logic [31:0] bank_wd [4];

  logic [LAGS-1:0][3:0] read_hit;
  logic [LAGS-1:0][3:0] write_hit;
  logic [3:0]           readout_hit;
  logic [3:0]           read_any;
  logic [3:0]           write_any;
  logic                 pipeline_block;

  // LAG_VALUE read
  logic       readout_mode;
  logic [1:0] readout_step;
  logic [1:0] readout_bank;

  // A LAG_VALUE read comes only while no pass runs, but the correlator's
  // outputs may still show work frozen by an abort. From the strobe to the
  // next pass_clear that work must not reach the banks.
  assign pipeline_block = readout_mode | lag_rd_strobe;

  always_ff @(posedge clk) begin
    if (rst || pass_clear) begin
      readout_mode <= 1'b0;
      readout_step <= 2'b00;
    end else begin
      if (lag_rd_strobe) begin
        readout_mode <= 1'b1;
      end
      readout_step <= {readout_step[0], lag_rd_strobe};
    end
  end

  logic readout_load;
  logic readout_clk;

  assign readout_load = lag_rd_strobe | readout_step[1];

  cde_clock_gate u_gate_readout (
    .clk         (clk),
    .enable      (readout_load),
    .test_enable (test_enable),
    .gclk        (readout_clk)
  );

  always_ff @(posedge readout_clk) begin
    if (lag_rd_strobe) begin
      readout_bank <= lag_rd_index[1:0];
    end
    if (readout_step[1]) begin
      lag_rd_data <= bank_rd[readout_bank];
    end
  end

  // pipeline stages
  always_ff @(posedge clk) begin
    if (rst || pass_clear) begin
      read_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      read_valid <= lag_valid & ~pipeline_block;
      write_valid <= read_valid & ~pipeline_block;
    end
  end

  always_ff @(posedge clk) begin
    if (lag_valid) begin
      read_index <= lag_index;
      read_first <= lag_first;
      read_final <= lag_final;
      read_last <= lag_last;
    end
    if (read_valid) begin
      write_index <= read_index;
      write_first <= read_first;
      write_final <= read_final;
      write_last <= read_last;
      sum_hold <= lag_sum;
    end
  end

  // bank requests for the next cycle
  for (genvar s = 0; s < LAGS; s++) begin : g_slot
    logic [1:0] read_bank;
    logic [1:0] write_bank;
    if (LAGS == 2) begin : g_pair
      assign read_bank = {lag_index[1], 1'(s)};
      assign write_bank = {read_index[1], 1'(s)};
    end else begin : g_single
      assign read_bank = lag_index[1:0];
      assign write_bank = read_index[1:0];
    end
    for (genvar b = 0; b < 4; b++) begin : g_bank
      assign read_hit[s][b] = lag_valid & ~lag_first & ~pipeline_block & (read_bank == 2'(b));
      assign write_hit[s][b] = read_valid & ~pipeline_block & (write_bank == 2'(b));
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank
    localparam int SLOT = (LAGS == 2) ? b % 2 : 0;
    logic [31:0] sum_extended;
    logic [31:0] accumulated;

    assign readout_hit[b] = lag_rd_strobe & (lag_rd_index[1:0] == 2'(b));

    logic [2*LAGS:0] accesses;

    always_comb begin
      read_any[b] = 1'b0;
      write_any[b] = 1'b0;
      accesses = '0;
      accesses[0] = readout_hit[b];
      for (int s = 0; s < LAGS; s++) begin
        read_any[b] = read_any[b] | read_hit[s][b];
        write_any[b] = write_any[b] | write_hit[s][b];
        accesses[1 + s] = read_hit[s][b];
        accesses[1 + LAGS + s] = write_hit[s][b];
      end
    end

    // An access is set up only for an edge that the unit's clock gate will
    // pass and that does not clear the unit, so none is left waiting when a
    // pass stops (design review C8).
    always_ff @(posedge clk) begin
      if (rst || pass_clear) begin
        bank_ce[b] <= 1'b0;
      end else begin
        bank_ce[b] <= (read_any[b] | write_any[b] | readout_hit[b]) & access_next;
      end
    end

    // The write enable loads on every edge and the address only for an
    // access, so the address has a gate of its own.
    always_ff @(posedge clk) begin
      bank_we[b] <= write_any[b];
    end

    logic address_load;
    logic address_clk;

    assign address_load = write_any[b] | readout_hit[b] | read_any[b];

    cde_clock_gate u_gate_address (
      .clk         (clk),
      .enable      (address_load),
      .test_enable (test_enable),
      .gclk        (address_clk)
    );

    always_ff @(posedge address_clk) begin
      if (write_any[b]) begin
        bank_addr[b] <= read_index[9:2];
      end else if (readout_hit[b]) begin
        bank_addr[b] <= lag_rd_index[9:2];
      end else if (read_any[b]) begin
        bank_addr[b] <= lag_index[9:2];
      end
    end

    // read-modify-write, bank output to bank input
    assign sum_extended = {{11{sum_hold[SLOT][20]}}, sum_hold[SLOT]};
    assign accumulated = write_first ? 32'd0 : bank_rd[b];
    assign bank_wd[b] = accumulated + sum_extended;

    cde_sram_256x32 u_bank (
      .clk     (clk),
      .ce_in   (bank_ce[b]),
      .we_in   (bank_we[b]),
      .addr_in (bank_addr[b]),
      .wd_in   (bank_wd[b]),
      .rd_out  (bank_rd[b])
    );

    // one access per bank and cycle: no read beside a write
    assert property (@(posedge clk) disable iff (rst)
                     $onehot0(accesses))
      else $error("lag bank %0d accessed twice in one cycle", b);
  end

  // values written back
  assign writeback_valid = write_valid;
  assign writeback_lag = write_index;
  assign writeback_final = write_final;
  assign writeback_last = write_last;
  assign sweep_written = write_valid & write_last;

  if (LAGS == 2) begin : g_writeback_pair
    assign writeback_value[0] = bank_wd[{write_index[1], 1'b0}];
    assign writeback_value[1] = bank_wd[{write_index[1], 1'b1}];
  end else begin : g_writeback_single
    assign writeback_value[0] = bank_wd[write_index[1:0]];
  end

  // Update bound: every lag taken from the window is written to its bank
  // exactly TAKE_TO_WRITE cycles later, and that is at most 14 cycles. The
  // settle count keeps lags flushed by pass_clear, dropped when the clock
  // stops at the end of a pass, or blocked by a LAG_VALUE read, out of the
  // check.
  logic [3:0] settle;
  logic [1:0] take_bank;

  always_ff @(posedge clk) begin
    if (rst || pass_clear || pipeline_block || !access_next) begin
      settle <= '0;
    end else if (settle != 4'd15) begin
      settle <= settle + 1'b1;
    end
  end

  assign take_bank = write_index[1:0];

  assert property (@(posedge clk) disable iff (rst)
                   write_valid |-> TAKE_TO_WRITE <= 14)
    else $error("lag %0d written %0d cycles after its take, over 14", write_index, TAKE_TO_WRITE);

  assert property (@(posedge clk) disable iff (rst)
                   write_valid |-> $past(take_valid, TAKE_TO_WRITE)
                                   && $past(take_lag, TAKE_TO_WRITE) == write_index)
    else $error("lag %0d written without a take %0d cycles before", write_index, TAKE_TO_WRITE);

  assert property (@(posedge clk) disable iff (rst || pass_clear)
                   settle >= 4'(TAKE_TO_WRITE) && $past(take_valid, TAKE_TO_WRITE)
                   |-> write_valid && write_index == $past(take_lag, TAKE_TO_WRITE)
                       && bank_ce[take_bank] && bank_we[take_bank])
    else $error("lag taken %0d cycles ago not written", TAKE_TO_WRITE);

endmodule
