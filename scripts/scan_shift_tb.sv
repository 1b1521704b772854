// Scan shift through every chain of a layout netlist
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int CHECKED = 96;
  localparam int MAX_LENGTH = 4096;

  logic        clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        sts_busy, sts_done, sts_error;

  cde dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (1'b1),
    .in_valid  (1'b0),
    .in_start  (1'b0),
    .in_xi     ('0),
    .in_xq     ('0),
    .in_yi     ('0),
    .in_yq     ('0),
    .cfg_req   (1'b0),
    .cfg_we    (1'b0),
    .cfg_addr  ('0),
    .cfg_wdata ('0),
    .cfg_rdata (cfg_rdata),
    .cfg_ack   (cfg_ack),
    .sts_busy  (sts_busy),
    .sts_done  (sts_done),
    .sts_error (sts_error),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // both clocks at 100 MHz, in phase
  always #5 clk = ~clk;
  always #5 cfg_clk = ~cfg_clk;

  int length [CHAINS];
  bit pattern [CHAINS][MAX_LENGTH + CHECKED];
  int longest = 0;
  int failures = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      string key;
      key = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(key, length[chain]) || length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $display("FAIL chain %0d: no length given", chain);
        $finish;
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
    end

    // a different pseudo-random stream into each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [31:0] state;
      state = 32'h1357_9bdf ^ (32'h9e37_79b9 * (chain + 1));
      for (int bit_index = 0; bit_index < MAX_LENGTH + CHECKED; bit_index++) begin
        state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
        pattern[chain][bit_index] = state[0];
      end
    end
  end

  // Bit t enters on rising edge t, so after edge t + length - 1 it stands at
  // scan_out, inverted once for each flop. Inputs change and outputs are read
  // at the falling edge.
  int edge_count = 0;
  int mismatches [CHAINS];
  int unknowns [CHAINS];

  initial begin
    #1;
    for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern[chain][0];
    forever begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int entered;
        logic expected;
        entered = edge_count - length[chain] + 1;
        if (entered >= 0 && entered < CHECKED) begin
          expected = pattern[chain][entered] ^ length[chain][0];
          if ($isunknown(scan_out[chain])) unknowns[chain]++;
          else if (scan_out[chain] !== expected) mismatches[chain]++;
        end
        scan_in[chain] = pattern[chain][edge_count + 1];
      end
      edge_count++;
      if (edge_count == longest + CHECKED) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          bit ok;
          ok = mismatches[chain] == 0 && unknowns[chain] == 0;
          failures += !ok;
          $display("%s chain_%0d length %0d, %0d bits out, %0d wrong, %0d unknown, %s", ok ? "PASS" : "FAIL",
                   chain, length[chain], CHECKED, mismatches[chain], unknowns[chain],
                   length[chain][0] ? "inverted" : "true");
        end
        $display("SCAN %s %0d of %0d chains", failures ? "FAIL" : "PASS", CHAINS - failures, CHAINS);
        $finish;
      end
    end
  end

endmodule
