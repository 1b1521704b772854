// Upper envelopes waiting for their sweep. Only blocks m >= 16 with
// m mod (256 / LANES) = 0 are kept. The queue shifts toward entry 0 on a
// release, so the envelope under sweep always sits in entry 0 and drives the
// correlator's multipliers without a read mux.
module cde_upper_queue #(
  parameter int LANES = 32
) (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         rst,
  input  logic         pass_clear,

  // envelope stream
  input  logic         env_valid,
  input  logic         env_upper,
  input  logic [4:0]   env_t,
  input  logic [7:0]   env_sample,
  input  logic [15:0]  env_block,

  // entry 0 is the envelope under sweep
  input  logic         upper_release,
  output logic [255:0] upper_head
);

  localparam int STEP_BITS = $clog2(256 / LANES);
  localparam int DEPTH = LANES / 16 + 2;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  // packed, one gated clock an entry
  logic [DEPTH-1:0][255:0] entry;
  logic [COUNT_BITS-1:0] count;
  logic                  filling;

  logic                  accepted;
  logic                  room;
  logic                  allocate;
  logic                  write;
  logic [COUNT_BITS-1:0] target;

  logic                  upper_sample;
  logic [DEPTH-1:0]      entry_load;
  logic [DEPTH-1:0]      entry_clk;

  // block selection
  assign accepted = env_valid & env_upper & (env_block >= 16'd16)
                    & (env_block[STEP_BITS-1:0] == '0);
  assign room = (count != COUNT_BITS'(DEPTH)) | upper_release;
  assign allocate = accepted & (env_t == 5'd0) & room;
  assign write = allocate | (accepted & (env_t != 5'd0) & filling);

  // entry that takes the sample, after this cycle's shift
  always_comb begin
    target = (env_t == 5'd0) ? count : count - 1'b1;
    if (upper_release) begin
      target = target - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || pass_clear) begin
      count <= '0;
      filling <= 1'b0;
    end else begin
      count <= count + COUNT_BITS'(allocate) - COUNT_BITS'(upper_release);
      if (allocate) begin
        filling <= 1'b1;
      end else if (write && env_t == 5'd31) begin
        filling <= 1'b0;
      end
    end
  end

  // Any upper sample of a kept block number opens the entry gates. The lower
  // bound on the block number, the room and fill checks and the target entry
  // are left out of the enables to keep them a few gates deep, so the gates
  // open on every such sample.
  assign upper_sample = env_valid & env_upper & (env_block[STEP_BITS-1:0] == '0);

  // entries
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    assign entry_load[e] = (e + 1 < DEPTH) ? upper_sample | upper_release : upper_sample;

    cde_clock_gate u_gate_entry (
      .clk         (clk),
      .enable      (entry_load[e]),
      .test_enable (test_enable),
      .gclk        (entry_clk[e])
    );

    for (genvar t = 0; t < 32; t++) begin : g_sample
      always_ff @(posedge entry_clk[e]) begin
        if (write && target == COUNT_BITS'(e) && env_t == 5'(t)) begin
          entry[e][8*t +: 8] <= env_sample;
        end else if (upper_release && e + 1 < DEPTH) begin
          entry[e][8*t +: 8] <= entry[(e + 1) % DEPTH][8*t +: 8];
        end
      end
    end
  end

  assign upper_head = entry[0];

  // The queue is sized for the steady state, so neither case can occur in a
  // pass.
  assert property (@(posedge clk) disable iff (rst || pass_clear)
                   !(accepted && env_t == 5'd0 && !room))
    else $error("upper queue full, envelope dropped");

  assert property (@(posedge clk) disable iff (rst || pass_clear)
                   !(upper_release && (count == '0 || (filling && count == COUNT_BITS'(1)))))
    else $error("upper queue released an entry that it does not hold");

endmodule
