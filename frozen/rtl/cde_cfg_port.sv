// Four-phase register port on cfg_clk and its crossing into clk. The cfg_clk
// side takes a request into holding registers and raises a request flop, which
// crosses into clk through a synchronizer; the clk side samples the held fields
// under the synchronized request, performs the access once and raises an answer
// that crosses back the same way. cfg_ack rises on the synchronized answer
// unless the core is in reset, with cfg_rdata taken from the core's read data,
// which is held from acc_done until the next strobe.
module cde_cfg_port (
  // register port, cfg_clk
  input  logic        cfg_clk,
  input  logic        cfg_rst,
  input  logic        core_rst_cfg,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,
  output logic        cfg_ack,

  // access to the register file, clk
  input  logic        clk,
  input  logic        core_rst,
  output logic        acc_strobe,
  output logic        acc_we,
  output logic [15:0] acc_addr,
  output logic [31:0] acc_wdata,
  input  logic        acc_done,
  input  logic [31:0] acc_rdata
);

  logic request;
  logic request_core;
  logic answer;
  logic answer_cfg;

  // cfg_clk side
  // req_seen_low has no reset and follows cfg_req through a port reset, so a
  // request held across the reset is not taken twice, while one raised just
  // after it is served.
  logic req_seen_low;
  logic accept;
  logic answered;
  logic hold_we;
  logic [15:0] hold_addr;
  logic [31:0] hold_wdata;

  assign accept = ~cfg_rst & cfg_req & req_seen_low & ~request & ~cfg_ack & ~answer_cfg;
  assign answered = request & answer_cfg;

  always_ff @(posedge cfg_clk) begin
    if (accept) begin
      req_seen_low <= 1'b0;
    end else if (~cfg_req) begin
      req_seen_low <= 1'b1;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (accept) begin
      hold_we <= cfg_we;
      hold_addr <= cfg_addr;
      hold_wdata <= cfg_wdata;
    end
  end

  // While the core is in reset an answer may be stale, because the reset can
  // clear an access that the core had already performed. cfg_ack then waits,
  // and the core performs the request again once it leaves reset.
  // core_rst_cfg asserts at any time, so cfg_ack is the only flop that samples
  // it: the request drops on the edge after cfg_ack rises and cfg_rdata loads
  // before it, so neither can part from cfg_ack.
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      request <= 1'b0;
      cfg_ack <= 1'b0;
    end else begin
      if (accept) begin
        request <= 1'b1;
      end else if (cfg_ack) begin
        request <= 1'b0;
      end
      if (answered & ~core_rst_cfg) begin
        cfg_ack <= 1'b1;
      end else if (~cfg_req) begin
        cfg_ack <= 1'b0;
      end
    end
  end

  // acc_rdata is stable once the answer is up, so it is sampled here under
  // the synchronized answer.
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      cfg_rdata <= '0;
    end else if (answered & ~cfg_ack) begin
      cfg_rdata <= hold_we ? '0 : acc_rdata;
    end
  end

  cde_sync u_answer_sync (
    .clk (cfg_clk),
    .d   (answer),
    .q   (answer_cfg)
  );

  // clk side
  logic pending;
  logic start;

  cde_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_core)
  );

  assign start = request_core & ~answer & ~pending;

  // The answer is raised only for a request that is still up, and dropped as
  // soon as the request is seen low.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      acc_strobe <= 1'b0;
      pending <= 1'b0;
      answer <= 1'b0;
    end else begin
      acc_strobe <= start;
      if (start) begin
        pending <= 1'b1;
      end else if (acc_done) begin
        pending <= 1'b0;
      end
      answer <= request_core & (answer | acc_done);
    end
  end

  // held fields, stable while the request is up
  always_ff @(posedge clk) begin
    if (start) begin
      acc_we <= hold_we;
      acc_addr <= hold_addr;
      acc_wdata <= hold_wdata;
    end
  end

  assert property (@(posedge clk) disable iff (core_rst) acc_done |-> pending)
    else $error("acc_done without a pending access");

endmodule
