// One radix-2 decimation-in-frequency stage of the IFFT, single-path delay feedback, X and Y
// side by side. In the first half of each group of 2*SPAN samples the input goes into the delay
// line; in the second half the butterfly passes p + q on and feeds p - q back, to leave during
// the next first half. Every output is then multiplied by its twiddle (one for the sums) and
// rounded to 12 bits. The line shifts on every cycle in which it holds or takes valid data, so a
// slice must arrive as one unbroken run of 32 samples.
module cde_ifft_stage #(
  parameter int STAGE = 0,
  parameter int IN_WIDTH = 12
) (
  input  logic                         clk,
  input  logic                         test_enable,
  input  logic                         rst,
  input  logic                         pass_clear,
  input  logic                         in_valid,
  input  logic [3:0][IN_WIDTH-1:0]     in_data,
  output logic                         out_valid,
  output logic [3:0][11:0]             out_data
);

  // Parts are {X real, X imaginary, Y real, Y imaginary}, from bit 3 down.
  localparam int SPAN = 16 >> STAGE;
  localparam int COUNT_WIDTH = 5 - STAGE;
  localparam int WIDTH = IN_WIDTH + 1;

  logic clear;

  assign clear = rst | pass_clear;

  // position of the input in its group
  logic [COUNT_WIDTH-1:0] in_count;
  logic                   second_half;

  always_ff @(posedge clk) begin
    if (clear) begin
      in_count <= '0;
    end else if (in_valid) begin
      in_count <= in_count + 1'b1;
    end
  end

  assign second_half = in_valid & in_count[COUNT_WIDTH-1];

  // delay line
  logic [3:0][WIDTH-1:0] line_data [SPAN];
  logic [SPAN-1:0]       line_valid;
  logic                  line_shift;
  logic [3:0][WIDTH-1:0] feedback;
  logic [3:0][WIDTH-1:0] emit;
  logic                  emit_valid;

  assign line_shift = in_valid | (|line_valid);

  always_ff @(posedge clk) begin
    if (line_shift) begin
      line_data[0] <= feedback;
      for (int k = 1; k < SPAN; k++) begin
        line_data[k] <= line_data[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      line_valid <= '0;
    end else if (line_shift) begin
      line_valid[0] <= in_valid;
      for (int k = 1; k < SPAN; k++) begin
        line_valid[k] <= line_valid[k-1];
      end
    end
  end

  // butterfly
  always_comb begin
    for (int part = 0; part < 4; part++) begin
      logic signed [WIDTH-1:0] p;
      logic signed [WIDTH-1:0] q;
      p = line_data[SPAN-1][part];
      q = WIDTH'($signed(in_data[part]));
      if (second_half) begin
        emit[part] = p + q;
        feedback[part] = p - q;
      end else begin
        emit[part] = p;
        feedback[part] = q;
      end
    end
  end

  assign emit_valid = line_valid[SPAN-1];

  // Index of the emitted sample in its group, which picks the twiddle. Stage 4 has only W(0)
  // and leaves it unread.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [COUNT_WIDTH-1:0] out_count;
  /* verilator lint_on UNUSEDSIGNAL */

  // Gate of the count and, in stages 0 to 2, the butterfly register. Stage 4
  // has neither, so it leaves the gate out and emit_clk undriven.
  /* verilator lint_off UNUSEDSIGNAL */
  /* verilator lint_off UNDRIVEN */
  logic emit_load;
  logic emit_clk;
  /* verilator lint_on UNDRIVEN */
  /* verilator lint_on UNUSEDSIGNAL */

  assign emit_load = clear | emit_valid;

  if (STAGE < 4) begin : g_out_count
    cde_clock_gate u_gate_emit (
      .clk         (clk),
      .enable      (emit_load),
      .test_enable (test_enable),
      .gclk        (emit_clk)
    );

    always_ff @(posedge emit_clk) begin
      if (clear) begin
        out_count <= '0;
      end else if (emit_valid) begin
        out_count <= out_count + 1'b1;
      end
    end
  end else begin : g_no_out_count
    assign out_count = '0;
  end

  // Division by 2^shift, rounded half to even: the quotient gains one where the remainder passes
  // one half, or equals it and the quotient is odd.
  function automatic logic signed [15:0] round_even(input logic signed [27:0] value, input int shift);
    logic [15:0] quotient;
    logic        up;
    quotient = 16'(value >>> shift);
    up = value[shift-1] & (quotient[0] | (|(value & ((28'sd1 <<< (shift - 1)) - 28'sd1))));
    return quotient + 16'(up);
  endfunction

  logic [3:0][15:0] rounded;
  logic             rounded_valid;

  if (STAGE <= 1) begin : g_general

    // Twiddle W(r) = c + j s, 1024 standing for one.
    function automatic logic signed [11:0] twiddle_cos(input logic [3:0] r);
      case (r)
        4'd0:    return 12'sd1024;
        4'd1:    return 12'sd1004;
        4'd2:    return 12'sd946;
        4'd3:    return 12'sd851;
        4'd4:    return 12'sd724;
        4'd5:    return 12'sd569;
        4'd6:    return 12'sd392;
        4'd7:    return 12'sd200;
        4'd8:    return 12'sd0;
        4'd9:    return -12'sd200;
        4'd10:   return -12'sd392;
        4'd11:   return -12'sd569;
        4'd12:   return -12'sd724;
        4'd13:   return -12'sd851;
        4'd14:   return -12'sd946;
        default: return -12'sd1004;
      endcase
    endfunction

    function automatic logic signed [11:0] twiddle_sin(input logic [3:0] r);
      case (r)
        4'd0:    return 12'sd0;
        4'd1:    return 12'sd200;
        4'd2:    return 12'sd392;
        4'd3:    return 12'sd569;
        4'd4:    return 12'sd724;
        4'd5:    return 12'sd851;
        4'd6:    return 12'sd946;
        4'd7:    return 12'sd1004;
        4'd8:    return 12'sd1024;
        4'd9:    return 12'sd1004;
        4'd10:   return 12'sd946;
        4'd11:   return 12'sd851;
        4'd12:   return 12'sd724;
        4'd13:   return 12'sd569;
        4'd14:   return 12'sd392;
        default: return 12'sd200;
      endcase
    endfunction

    // The complex product takes three multiplications, exact like the plain four, with
    // k1 = c (dr + di), k2 = dr (s - c) / 2 and k3 = di (c + s) / 2:
    // real = k1 - 2 k3 and imaginary = k1 + 2 k2. In both stages c and s are alike odd or even,
    // and in stage 1 they are all even, so we take c / 2 there and round by one bit less.
    localparam int COS_WIDTH = 12 - STAGE;
    localparam int K1_WIDTH = WIDTH + 11 - STAGE;
    localparam int K_WIDTH = WIDTH + 10;

    // twiddle index: sums take W(0), differences W(i 2^s)
    logic [3:0]         twiddle_index;
    logic signed [11:0] twiddle_c;
    logic signed [11:0] twiddle_s;

    assign twiddle_index = out_count[COUNT_WIDTH-1] ? 4'((out_count[COUNT_WIDTH-2:0]) << STAGE) : 4'd0;
    assign twiddle_c = twiddle_cos(twiddle_index);
    assign twiddle_s = twiddle_sin(twiddle_index);

    // butterfly output with its twiddle and the sum dr + di
    logic                        sdf_valid;
    logic [3:0][WIDTH-1:0]       sdf_data;
    logic [1:0][WIDTH:0]         sdf_sum;
    logic signed [COS_WIDTH-1:0] sdf_cos;
    logic signed [10:0]          sdf_half_difference;
    logic signed [10:0]          sdf_half_sum;

    always_ff @(posedge clk) begin
      if (clear) begin
        sdf_valid <= 1'b0;
      end else begin
        sdf_valid <= emit_valid;
      end
    end

    always_ff @(posedge emit_clk) begin
      if (emit_valid) begin
        sdf_data <= emit;
        for (int pol = 0; pol < 2; pol++) begin
          sdf_sum[pol] <= (WIDTH + 1)'($signed(emit[2*pol+1])) + (WIDTH + 1)'($signed(emit[2*pol]));
        end
        sdf_cos <= COS_WIDTH'(twiddle_c >>> STAGE);
        sdf_half_difference <= 11'((13'(twiddle_s) - 13'(twiddle_c)) >>> 1);
        sdf_half_sum <= 11'((13'(twiddle_c) + 13'(twiddle_s)) >>> 1);
      end
    end

    // k1, k2 and k3 of each polarization
    logic                        product_valid;
    logic [1:0][K1_WIDTH-1:0]    k1;
    logic [1:0][K_WIDTH-1:0]     k2;
    logic [1:0][K_WIDTH-1:0]     k3;

    always_ff @(posedge clk) begin
      if (clear) begin
        product_valid <= 1'b0;
      end else begin
        product_valid <= sdf_valid;
      end
    end

    logic product_load;
    logic product_clk;

    assign product_load = sdf_valid;

    cde_clock_gate u_gate_product (
      .clk         (clk),
      .enable      (product_load),
      .test_enable (test_enable),
      .gclk        (product_clk)
    );

    always_ff @(posedge product_clk) begin
      if (sdf_valid) begin
        for (int pol = 0; pol < 2; pol++) begin
          k1[pol] <= $signed(sdf_sum[pol]) * sdf_cos;
          k2[pol] <= $signed(sdf_data[2*pol+1]) * sdf_half_difference;
          k3[pol] <= $signed(sdf_data[2*pol]) * sdf_half_sum;
        end
      end
    end

    always_comb begin
      for (int pol = 0; pol < 2; pol++) begin
        logic signed [27:0] real_part;
        logic signed [27:0] imaginary_part;
        real_part = 28'($signed(k1[pol])) - (28'($signed(k3[pol])) <<< (1 - STAGE));
        imaginary_part = 28'($signed(k1[pol])) + (28'($signed(k2[pol])) <<< (1 - STAGE));
        rounded[2*pol+1] = round_even(real_part, 11 - STAGE);
        rounded[2*pol] = round_even(imaginary_part, 11 - STAGE);
      end
    end

    assign rounded_valid = product_valid;

  end else if (STAGE == 2) begin : g_eighth

    // Stage 2 needs only W(0), W(4), W(8) and W(12), so the products are by 724 and 1024, which
    // we take by 181 and 256 and round by two bits less.
    localparam int PRODUCT_WIDTH = WIDTH + 9;

    logic                  sdf_valid;
    logic [3:0][WIDTH-1:0] sdf_data;
    logic [1:0]            sdf_turn;

    always_ff @(posedge clk) begin
      if (clear) begin
        sdf_valid <= 1'b0;
      end else begin
        sdf_valid <= emit_valid;
      end
    end

    always_ff @(posedge emit_clk) begin
      if (emit_valid) begin
        sdf_data <= emit;
        sdf_turn <= out_count[2] ? out_count[1:0] : 2'd0;
      end
    end

    // real and imaginary product of each polarization
    logic                               product_valid;
    logic [1:0][1:0][PRODUCT_WIDTH-1:0] product;
    logic [1:0][1:0][PRODUCT_WIDTH-1:0] product_next;

    always_ff @(posedge clk) begin
      if (clear) begin
        product_valid <= 1'b0;
      end else begin
        product_valid <= sdf_valid;
      end
    end

    always_comb begin
      for (int pol = 0; pol < 2; pol++) begin
        logic signed [WIDTH:0] dr;
        logic signed [WIDTH:0] di;
        logic signed [WIDTH:0] difference;
        logic signed [WIDTH:0] sum;
        dr = (WIDTH + 1)'($signed(sdf_data[2*pol+1]));
        di = (WIDTH + 1)'($signed(sdf_data[2*pol]));
        difference = dr - di;
        sum = dr + di;
        case (sdf_turn)
          2'd0: begin
            product_next[pol][1] = PRODUCT_WIDTH'(dr * 256);
            product_next[pol][0] = PRODUCT_WIDTH'(di * 256);
          end
          2'd1: begin
            product_next[pol][1] = PRODUCT_WIDTH'(difference * 181);
            product_next[pol][0] = PRODUCT_WIDTH'(sum * 181);
          end
          2'd2: begin
            product_next[pol][1] = PRODUCT_WIDTH'(di * -256);
            product_next[pol][0] = PRODUCT_WIDTH'(dr * 256);
          end
          default: begin
            product_next[pol][1] = PRODUCT_WIDTH'(sum * -181);
            product_next[pol][0] = PRODUCT_WIDTH'(difference * 181);
          end
        endcase
      end
    end

    logic product_load;
    logic product_clk;

    assign product_load = sdf_valid;

    cde_clock_gate u_gate_product (
      .clk         (clk),
      .enable      (product_load),
      .test_enable (test_enable),
      .gclk        (product_clk)
    );

    always_ff @(posedge product_clk) begin
      if (sdf_valid) begin
        product <= product_next;
      end
    end

    always_comb begin
      for (int part = 0; part < 4; part++) begin
        rounded[part] = round_even(28'($signed(product[part/2][part%2])), 9);
      end
    end

    assign rounded_valid = product_valid;

  end else begin : g_trivial

    // Stage 3 needs W(0) and W(8) = j, stage 4 only W(0), so the output is the butterfly's, rounded
    // by one bit and, for W(8), turned by a quarter.
    logic turn;

    if (STAGE == 3) begin : g_quarter
      assign turn = out_count[1] & out_count[0];
    end else begin : g_none
      assign turn = 1'b0;
    end

    always_comb begin
      for (int pol = 0; pol < 2; pol++) begin
        logic signed [WIDTH:0] dr;
        logic signed [WIDTH:0] di;
        dr = (WIDTH + 1)'($signed(emit[2*pol+1]));
        di = (WIDTH + 1)'($signed(emit[2*pol]));
        if (turn) begin
          rounded[2*pol+1] = round_even(28'(-di), 1);
          rounded[2*pol] = round_even(28'(dr), 1);
        end else begin
          rounded[2*pol+1] = round_even(28'(dr), 1);
          rounded[2*pol] = round_even(28'(di), 1);
        end
      end
    end

    assign rounded_valid = emit_valid;

  end

  // stage output
  always_ff @(posedge clk) begin
    if (clear) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= rounded_valid;
    end
  end

  logic out_load;
  logic out_clk;

  assign out_load = rounded_valid;

  cde_clock_gate u_gate_out (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (test_enable),
    .gclk        (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (rounded_valid) begin
      for (int part = 0; part < 4; part++) begin
        out_data[part] <= rounded[part][11:0];
      end
    end
  end

  // Every stage value stays within 1460, so 12 bits hold it.
  for (genvar part = 0; part < 4; part++) begin : g_bound
    assert property (@(posedge clk) disable iff (clear)
                     rounded_valid |-> ($signed(rounded[part]) >= -16'sd2048 && $signed(rounded[part]) <= 16'sd2047))
      else $error("IFFT stage %0d: value beyond 12 bits", STAGE);
  end

endmodule
