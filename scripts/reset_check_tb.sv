// Four-state reset check: every control output known after both resets
`timescale 1ns/100fs
module reset_check_tb;

  localparam realtime RESET_NS = 32.0;
  localparam int WATCHED_CYCLES = 400;

  logic        clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic        cfg_req = 1'b0;
  logic        cfg_we = 1'b0;
  logic [15:0] cfg_addr = '0;
  logic [31:0] cfg_rdata;
  logic        cfg_ack;
  logic        sts_busy, sts_done, sts_error;
  logic [15:0] scan_out;

  cde dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .in_valid  (1'b0),
    .in_start  (1'b0),
    .in_xi     ('0),
    .in_xq     ('0),
    .in_yi     ('0),
    .in_yq     ('0),
    .cfg_req   (cfg_req),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_wdata ('0),
    .cfg_rdata (cfg_rdata),
    .cfg_ack   (cfg_ack),
    .sts_busy  (sts_busy),
    .sts_done  (sts_done),
    .sts_error (sts_error),
    .scan_en   (1'b0),
    .scan_in   ('0),
    .scan_out  (scan_out)
  );

  // clk at 941 ps, cfg_clk at 4 ns with its own phase
  always #0.4705 clk = ~clk;
  initial begin
    #1.3;
    forever #2.0 cfg_clk = ~cfg_clk;
  end

  // both resets for their minimum length from time 0
  bit released = 0;
  initial begin
    #(RESET_NS);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    released = 1;
    $display("RELEASE both resets at %0t", $realtime);
  end

  // unknown samples of each output after the release, at both clocks' edges
  int unknown_busy, unknown_done, unknown_error, unknown_ack, unknown_rdata, unknown_scan;
  int samples = 0;

  task automatic sample();
    if (!released) return;
    samples++;
    unknown_busy += $isunknown(sts_busy);
    unknown_done += $isunknown(sts_done);
    unknown_error += $isunknown(sts_error);
    unknown_ack += $isunknown(cfg_ack);
    unknown_rdata += $isunknown(cfg_rdata);
    unknown_scan += $isunknown(scan_out);
  endtask

  always @(negedge clk) sample();
  always @(negedge cfg_clk) sample();

  // STATUS read, raised in the first cfg_clk cycle after the release
  logic [31:0] status = 'x;
  int read_cycles = -1;
  initial begin
    wait (released);
    @(posedge cfg_clk);
    #0.5;
    cfg_addr = 16'h0008;
    cfg_we = 1'b0;
    cfg_req = 1'b1;
    for (int cycle = 1; cycle <= 200; cycle++) begin
      @(posedge cfg_clk);
      #0.5;
      if (cfg_ack === 1'b1) begin
        status = cfg_rdata;
        read_cycles = cycle;
        break;
      end
    end
    cfg_req = 1'b0;
  end

  task automatic result(string name, int unknowns);
    $display("%s %s %0d unknown of %0d samples in %0d clk cycles after the release",
             unknowns == 0 ? "PASS" : "FAIL", name, unknowns, samples, WATCHED_CYCLES);
  endtask

  initial begin
    bit ok;
    wait (released);
    repeat (WATCHED_CYCLES) @(posedge clk);
    result("sts_busy", unknown_busy);
    result("sts_done", unknown_done);
    result("sts_error", unknown_error);
    result("cfg_ack", unknown_ack);
    result("cfg_rdata", unknown_rdata);
    result("scan_out", unknown_scan);
    if (read_cycles < 0)
      $display("FAIL status_read no acknowledge within 200 cfg_clk cycles");
    else
      $display("%s status_read 0x%08h after %0d cfg_clk cycles, known and clear wanted",
               status === 32'h0 ? "PASS" : "FAIL", status, read_cycles);
    ok = samples > 0 && unknown_busy + unknown_done + unknown_error + unknown_ack + unknown_rdata + unknown_scan == 0
         && status === 32'h0;
    $display("RESET %s", ok ? "PASS" : "FAIL");
    $finish;
  end

  initial begin
    #20us;
    $display("RESET FAIL watchdog");
    $finish;
  end

endmodule
