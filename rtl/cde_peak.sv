// Peak search over the values written back in the last sweep. Lags arrive
// in rising order, so a strictly larger value is needed to move the peak,
// which keeps the lowest lag on a tie. The value below the peak is the one
// seen just before it, and the value above is taken from the next lag.
module cde_peak #(
  parameter  int LANES = 32,
  localparam int LAGS = (LANES == 64) ? 2 : 1
) (
  input  logic                  clk,
  input  logic                  test_enable,
  input  logic                  rst,
  input  logic                  pass_clear,

  // values written back
  input  logic                  writeback_valid,
  input  logic [9:0]            writeback_lag,
  input  logic                  writeback_final,
  input  logic                  writeback_last,
  input  logic [LAGS-1:0][31:0] writeback_value,

  // result, complete in the cycle of peak_done
  output logic                  peak_done,
  output logic [9:0]            peak_lag,
  output logic [31:0]           peak_value,
  output logic [31:0]           peak_below,
  output logic [31:0]           peak_above
);

  logic                  in_valid;
  logic                  in_last;
  logic [9:0]            in_index;
  logic [LAGS-1:0][31:0] in_value;

  logic                  need_above;
  logic [31:0]           previous;

  logic                  input_load;
  logic                  input_clk;
  logic                  peak_load;
  logic                  peak_clk;

  // clock gates
  assign input_load = writeback_valid & writeback_final;
  assign peak_load = rst | pass_clear | in_valid;

  cde_clock_gate u_gate_input (
    .clk         (clk),
    .enable      (input_load),
    .test_enable (test_enable),
    .gclk        (input_clk)
  );

  cde_clock_gate u_gate_peak (
    .clk         (clk),
    .enable      (peak_load),
    .test_enable (test_enable),
    .gclk        (peak_clk)
  );

  // input register
  always_ff @(posedge clk) begin
    if (rst || pass_clear) begin
      in_valid <= 1'b0;
      in_last <= 1'b0;
    end else begin
      in_valid <= writeback_valid & writeback_final;
      in_last <= writeback_valid & writeback_final & writeback_last;
    end
  end

  always_ff @(posedge input_clk) begin
    if (writeback_valid && writeback_final) begin
      in_index <= writeback_lag;
      in_value <= writeback_value;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || pass_clear) begin
      peak_done <= 1'b0;
    end else begin
      peak_done <= in_last;
    end
  end

  // The signed lag is the index less 512, which flips bit 9.
  if (LAGS == 2) begin : g_pair
    logic first;
    logic odd_wins;
    logic even_beats;
    logic odd_beats;
    logic take;

    assign first = (in_index == 10'd0);
    assign odd_wins = $signed(in_value[1]) > $signed(in_value[0]);
    assign even_beats = $signed(in_value[0]) > $signed(peak_value);
    assign odd_beats = $signed(in_value[1]) > $signed(peak_value);
    assign take = first | (odd_wins ? odd_beats : even_beats);

    always_ff @(posedge peak_clk) begin
      if (rst || pass_clear) begin
        need_above <= 1'b0;
      end else if (in_valid) begin
        need_above <= take & odd_wins;
      end
    end

    always_ff @(posedge peak_clk) begin
      if (in_valid) begin
        previous <= in_value[1];
        if (take && odd_wins) begin
          peak_lag <= {~in_index[9], in_index[8:1], 1'b1};
          peak_value <= in_value[1];
          peak_below <= in_value[0];
          peak_above <= '0;
        end else if (take) begin
          peak_lag <= {~in_index[9], in_index[8:0]};
          peak_value <= in_value[0];
          peak_below <= first ? 32'd0 : previous;
          peak_above <= in_value[1];
        end else if (need_above) begin
          peak_above <= in_value[0];
        end
      end
    end
  end else begin : g_single
    logic first;
    logic take;

    assign first = (in_index == 10'd0);
    assign take = first | ($signed(in_value[0]) > $signed(peak_value));

    always_ff @(posedge peak_clk) begin
      if (rst || pass_clear) begin
        need_above <= 1'b0;
      end else if (in_valid) begin
        need_above <= take;
      end
    end

    always_ff @(posedge peak_clk) begin
      if (in_valid) begin
        previous <= in_value[0];
        if (take) begin
          peak_lag <= {~in_index[9], in_index[8:0]};
          peak_value <= in_value[0];
          peak_below <= first ? 32'd0 : previous;
          peak_above <= '0;
        end else if (need_above) begin
          peak_above <= in_value[0];
        end
      end
    end
  end

endmodule
