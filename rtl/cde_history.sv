// History of lower envelopes. The lower samples of block n fill the word
// register, and the finished word is written to bank n mod 2 at address
// (n / 2) mod 64 in the next cycle in which that bank has no window read.
// Window reads come from the sweep control and always win, because a read
// is due at a fixed cycle while a write can wait.
module cde_history (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         rst,
  input  logic         pass_clear,
  // a bank access set up now takes place on the next edge
  input  logic         access_next,

  // envelope stream
  input  logic         env_valid,
  input  logic         env_upper,
  input  logic [4:0]   env_t,
  input  logic [7:0]   env_sample,
  input  logic [15:0]  env_block,

  // window reads
  input  logic         read_start,
  input  logic         read_next,
  input  logic         read_bank,
  input  logic [5:0]   read_address,

  // finished word
  output logic         word_done,
  output logic [15:0]  word_block,

  // window data, valid while window_load is set
  output logic [1:0]   window_load,
  output logic [255:0] window_even,
  output logic [255:0] window_odd
);

  logic         lower_sample;
  logic         word_end;
  logic [255:0] word;

  logic         write_pending;
  logic         write_bank;
  logic [5:0]   write_address;

  logic         read_even;
  logic         read_odd;
  logic         write_even;
  logic         write_odd;

  logic         even_ce;
  logic         even_we;
  logic [5:0]   even_addr;
  logic         odd_ce;
  logic         odd_we;
  logic [5:0]   odd_addr;

  logic [3:0]   quarter_load;
  logic [3:0]   quarter_clk;
  logic         block_load;
  logic         block_clk;

  assign lower_sample = env_valid & ~env_upper;
  assign word_end = lower_sample & (env_t == 5'd31);

  // word register, gated by quarters of eight samples
  for (genvar q = 0; q < 4; q++) begin : g_quarter
    assign quarter_load[q] = lower_sample & (env_t[4:3] == 2'(q));

    cde_clock_gate u_gate_quarter (
      .clk         (clk),
      .enable      (quarter_load[q]),
      .test_enable (test_enable),
      .gclk        (quarter_clk[q])
    );
  end

  for (genvar t = 0; t < 32; t++) begin : g_sample
    always_ff @(posedge quarter_clk[t / 8]) begin
      if (lower_sample && env_t == 5'(t)) begin
        word[8*t +: 8] <= env_sample;
      end
    end
  end

  // finished word and its pending write
  always_ff @(posedge clk) begin
    if (rst || pass_clear) begin
      word_done <= 1'b0;
      write_pending <= 1'b0;
    end else begin
      word_done <= word_end;
      if (word_end) begin
        write_pending <= 1'b1;
      end else if (write_even || write_odd) begin
        write_pending <= 1'b0;
      end
    end
  end

  assign block_load = word_end;

  cde_clock_gate u_gate_block (
    .clk         (clk),
    .enable      (block_load),
    .test_enable (test_enable),
    .gclk        (block_clk)
  );

  always_ff @(posedge block_clk) begin
    if (word_end) begin
      word_block <= env_block;
      write_bank <= env_block[0];
      write_address <= env_block[6:1];
    end
  end

  // bank arbitration
  assign read_even = read_start | (read_next & ~read_bank);
  assign read_odd = read_start | (read_next & read_bank);
  assign write_even = write_pending & ~write_bank & ~read_even;
  assign write_odd = write_pending & write_bank & ~read_odd;

  // A bank access is set up only for an edge that the unit's clock gate will
  // pass and that does not clear the unit, so none is left waiting when a
  // pass stops (design review C8).
  always_ff @(posedge clk) begin
    if (rst || pass_clear) begin
      even_ce <= 1'b0;
      odd_ce <= 1'b0;
      window_load <= 2'b00;
    end else begin
      even_ce <= (read_even | write_even) & access_next;
      odd_ce <= (read_odd | write_odd) & access_next;
      window_load <= {odd_ce & ~odd_we, even_ce & ~even_we};
    end
  end

  always_ff @(posedge clk) begin
    even_we <= write_even;
    odd_we <= write_odd;
    even_addr <= read_even ? read_address : write_address;
    odd_addr <= read_odd ? read_address : write_address;
  end

  // banks
  cde_sram_64x256 u_bank_even (
    .clk     (clk),
    .ce_in   (even_ce),
    .we_in   (even_we),
    .addr_in (even_addr),
    .wd_in   (word),
    .rd_out  (window_even)
  );

  cde_sram_64x256 u_bank_odd (
    .clk     (clk),
    .ce_in   (odd_ce),
    .we_in   (odd_we),
    .addr_in (odd_addr),
    .wd_in   (word),
    .rd_out  (window_odd)
  );

  // The word register feeds the banks' write data directly, so it must not
  // change before its write is done.
  assert property (@(posedge clk) disable iff (rst || pass_clear)
                   !(lower_sample && (write_pending || (even_ce && even_we) || (odd_ce && odd_we))))
    else $error("history word register changed under a pending write");

endmodule
