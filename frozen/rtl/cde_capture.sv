// Spectrum capture and slice buffers. After a reset or pass clear we ignore beats until the
// first in_start, which becomes beat 0 of block 0, and from then on we count beats and flag an
// early or a missing start as a framing error, after which the unit stays idle until the next
// clear. On every beat the bins of the upper and lower edge windows are written into the slice
// buffers of set n mod 2, and the set is handed to the IFFT when block n is complete; a set that
// the IFFT still holds is never written.
module cde_capture (
  input  logic        clk,
  input  logic        rst,
  input  logic        pass_clear,
  input  logic [9:0]  cfg_upper_first,
  input  logic [9:0]  cfg_lower_first,

  // spectrum
  input  logic        in_valid,
  input  logic        in_start,
  input  logic [87:0] in_xi,
  input  logic [87:0] in_xq,
  input  logic [87:0] in_yi,
  input  logic [87:0] in_yq,
  output logic        framing_error,

  // slice buffer sets towards the IFFT
  output logic [1:0]  slice_full,
  input  logic        slice_read,
  input  logic        slice_read_set,
  input  logic        slice_read_lower,
  input  logic [4:0]  slice_read_address,
  input  logic        slice_release,
  output logic [43:0] slice_read_data
);

  logic clear;

  assign clear = rst | pass_clear;

  // input registers
  logic        beat_valid;
  logic        beat_start;
  logic [87:0] beat_xi;
  logic [87:0] beat_xq;
  logic [87:0] beat_yi;
  logic [87:0] beat_yq;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= in_valid;
    end
  end

  // The data registers load on every cycle, so that in_valid does not fan out to 353 enables
  // right behind the input port.
  always_ff @(posedge clk) begin
    beat_start <= in_start;
    beat_xi <= in_xi;
    beat_xq <= in_xq;
    beat_yi <= in_yi;
    beat_yq <= in_yq;
  end

  // framing
  logic [6:0] beat;
  logic       block_set;
  logic       locked;
  logic       failed;
  logic       beat_zero;
  logic       take;
  logic       block_done;

  assign beat_zero = beat == 7'd0;
  assign framing_error = beat_valid & locked & ~failed & (beat_start ^ beat_zero) & ~clear;
  assign take = beat_valid & ~failed & (locked ? beat_start == beat_zero : beat_start) & ~clear;
  assign block_done = take & (beat == 7'd127);

  always_ff @(posedge clk) begin
    if (clear) begin
      locked <= 1'b0;
      failed <= 1'b0;
      beat <= 7'd0;
      block_set <= 1'b0;
    end else begin
      if (framing_error) begin
        failed <= 1'b1;
      end
      if (take) begin
        locked <= 1'b1;
        beat <= beat + 7'd1;
      end
      if (block_done) begin
        block_set <= ~block_set;
      end
    end
  end

  // set ownership
  always_ff @(posedge clk) begin
    if (clear) begin
      slice_full <= 2'b00;
    end else begin
      if (slice_release) begin
        slice_full[slice_read_set] <= 1'b0;
      end
      if (block_done) begin
        slice_full[block_set] <= 1'b1;
      end
    end
  end

  // Window position of a beat as {hit, address, lane}. The lane steps up by one for the beats
  // that wrap past beat 127 of the window's first lane.
  function automatic logic [8:0] window_decode(input logic [6:0] beat_number, input logic [9:0] first);
    logic [6:0] distance;
    logic [2:0] lane;
    distance = beat_number - first[6:0];
    lane = first[9:7] + {2'b00, beat_number < first[6:0]};
    return {distance[6:5] == 2'b00, distance[4:0], lane};
  endfunction

  // window shadows and the decode of the next beat
  logic [9:0] upper_first;
  logic [9:0] lower_first;
  logic       upper_hit;
  logic [4:0] upper_address;
  logic [2:0] upper_lane;
  logic       lower_hit;
  logic [4:0] lower_address;
  logic [2:0] lower_lane;

  always_ff @(posedge clk) begin
    if (clear) begin
      upper_first <= cfg_upper_first;
      lower_first <= cfg_lower_first;
      {upper_hit, upper_address, upper_lane} <= window_decode(7'd0, cfg_upper_first);
      {lower_hit, lower_address, lower_lane} <= window_decode(7'd0, cfg_lower_first);
    end else if (take) begin
      {upper_hit, upper_address, upper_lane} <= window_decode(beat + 7'd1, upper_first);
      {lower_hit, lower_address, lower_lane} <= window_decode(beat + 7'd1, lower_first);
    end
  end

  // slice words
  logic [45:0] upper_word;
  logic [45:0] lower_word;
  logic        upper_write;
  logic        lower_write;

  assign upper_word = {2'b00, beat_xi[11 * upper_lane +: 11], beat_xq[11 * upper_lane +: 11],
                       beat_yi[11 * upper_lane +: 11], beat_yq[11 * upper_lane +: 11]};
  assign lower_word = {2'b00, beat_xi[11 * lower_lane +: 11], beat_xq[11 * lower_lane +: 11],
                       beat_yi[11 * lower_lane +: 11], beat_yq[11 * lower_lane +: 11]};
  assign upper_write = take & upper_hit & ~slice_full[block_set];
  assign lower_write = take & lower_hit & ~slice_full[block_set];

  // slice buffers, ping (set 0) and pong (set 1)
  logic [45:0] upper_read_word [2];
  logic [45:0] lower_read_word [2];

  for (genvar set = 0; set < 2; set++) begin : g_set
    logic selected;
    logic read_here;
    logic upper_we;
    logic upper_re;
    logic lower_we;
    logic lower_re;

    assign selected = block_set == 1'(set);
    assign read_here = slice_read & (slice_read_set == 1'(set)) & ~clear;
    assign upper_we = upper_write & selected;
    assign upper_re = read_here & ~slice_read_lower;
    assign lower_we = lower_write & selected;
    assign lower_re = read_here & slice_read_lower;

    // While the IFFT holds a set its buffers see only its reads, so the address follows the ownership flag.
    cde_sram_32x46 u_upper (
      .clk     (clk),
      .ce_in   (upper_we | upper_re),
      .we_in   (upper_we),
      .addr_in (slice_full[set] ? slice_read_address : upper_address),
      .wd_in   (upper_word),
      .rd_out  (upper_read_word[set])
    );

    cde_sram_32x46 u_lower (
      .clk     (clk),
      .ce_in   (lower_we | lower_re),
      .we_in   (lower_we),
      .addr_in (slice_full[set] ? slice_read_address : lower_address),
      .wd_in   (lower_word),
      .rd_out  (lower_read_word[set])
    );

    assert property (@(posedge clk) disable iff (clear) !(upper_we && upper_re))
      else $error("capture: upper buffer read and written in one cycle");
    assert property (@(posedge clk) disable iff (clear) !(lower_we && lower_re))
      else $error("capture: lower buffer read and written in one cycle");
    assert property (@(posedge clk) disable iff (clear) !(slice_read && slice_read_set == 1'(set) && !slice_full[set]))
      else $error("capture: read of a set that was not handed over");
  end

  // read data, valid in the cycle after the read
  logic        read_set;
  logic        read_lower;
  // The two spare bits of the word are written as zero and never read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [45:0] read_word;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    if (slice_read) begin
      read_set <= slice_read_set;
      read_lower <= slice_read_lower;
    end
  end

  assign read_word = read_lower ? lower_read_word[read_set] : upper_read_word[read_set];
  assign slice_read_data = read_word[43:0];

  // A window beat must never meet a set that the IFFT still holds, which correct framing rules out.
  assert property (@(posedge clk) disable iff (clear) !(take && (upper_hit || lower_hit) && slice_full[block_set]))
    else $error("capture: window beat for a set that the IFFT still holds");
  assert property (@(posedge clk) disable iff (clear) !(block_done && slice_full[block_set]))
    else $error("capture: block complete into a set that the IFFT still holds");

endmodule
