// Envelope and quantizer. For each time sample we form e = |X|^2 + |Y|^2 and keep the slice's
// 32 values in one buffer until the slice sum gives the mean; then the samples leave in time
// order as q = sat8(rha(e - mean, shift)), upper slice before lower. The buffer serves a slice
// being read out and the next one being written at once: slices alternate between natural and
// bit-reversed addresses, so every write lands on the word that the read-out frees in the same
// cycle.
module cde_envelope (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        rst,
  input  logic        pass_clear,
  input  logic [4:0]  cfg_shift,

  // time samples from the IFFT, bit-reversed within each slice
  input  logic        ifft_valid,
  input  logic [11:0] ifft_xr,
  input  logic [11:0] ifft_xi,
  input  logic [11:0] ifft_yr,
  input  logic [11:0] ifft_yi,

  // quantized envelope
  output logic        env_valid,
  output logic        env_upper,
  output logic [4:0]  env_t,
  output logic [7:0]  env_sample,
  output logic [15:0] env_block
);

  logic clear;

  assign clear = rst | pass_clear;

  function automatic logic [4:0] bitrev5(input logic [4:0] value);
    return {value[0], value[1], value[2], value[3], value[4]};
  endfunction

  // quantizer shift
  logic [4:0] shift;
  logic       shift_load;
  logic       shift_clk;

  assign shift_load = clear;

  cde_clock_gate u_gate_shift (
    .clk         (clk),
    .enable      (shift_load),
    .test_enable (test_enable),
    .gclk        (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    if (clear) begin
      shift <= cfg_shift;
    end
  end

  // power of each polarization
  logic        power_valid;
  logic [21:0] power_x;
  logic [21:0] power_y;
  logic signed [22:0] xr;
  logic signed [22:0] xi;
  logic signed [22:0] yr;
  logic signed [22:0] yi;
  logic [22:0]        power_x_next;
  logic [22:0]        power_y_next;

  assign xr = 23'($signed(ifft_xr));
  assign xi = 23'($signed(ifft_xi));
  assign yr = 23'($signed(ifft_yr));
  assign yi = 23'($signed(ifft_yi));
  assign power_x_next = xr * xr + xi * xi;
  assign power_y_next = yr * yr + yi * yi;

  always_ff @(posedge clk) begin
    if (clear) begin
      power_valid <= 1'b0;
    end else begin
      power_valid <= ifft_valid;
    end
  end

  logic power_load;
  logic power_clk;

  assign power_load = ifft_valid;

  cde_clock_gate u_gate_power (
    .clk         (clk),
    .enable      (power_load),
    .test_enable (test_enable),
    .gclk        (power_clk)
  );

  always_ff @(posedge power_clk) begin
    if (ifft_valid) begin
      power_x <= power_x_next[21:0];
      power_y <= power_y_next[21:0];
    end
  end

  // e, written into the buffer and summed
  logic        e_valid;
  logic [22:0] e;
  logic [4:0]  write_index;
  logic        write_mode;
  logic [27:0] sum;
  logic [22:0] mean;
  logic        slice_end;

  always_ff @(posedge clk) begin
    if (clear) begin
      e_valid <= 1'b0;
    end else begin
      e_valid <= power_valid;
    end
  end

  logic energy_load;
  logic energy_clk;

  assign energy_load = power_valid;

  cde_clock_gate u_gate_energy (
    .clk         (clk),
    .enable      (energy_load),
    .test_enable (test_enable),
    .gclk        (energy_clk)
  );

  always_ff @(posedge energy_clk) begin
    if (power_valid) begin
      e <= 23'(power_x) + 23'(power_y);
    end
  end

  assign slice_end = e_valid & (write_index == 5'd31);

  logic write_load;
  logic write_clk;

  assign write_load = clear | e_valid;

  cde_clock_gate u_gate_write (
    .clk         (clk),
    .enable      (write_load),
    .test_enable (test_enable),
    .gclk        (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (clear) begin
      write_index <= 5'd0;
      write_mode <= 1'b0;
    end else if (e_valid) begin
      write_index <= write_index + 5'd1;
      if (write_index == 5'd31) begin
        write_mode <= ~write_mode;
      end
    end
  end

  always_ff @(posedge write_clk) begin
    if (e_valid) begin
      sum <= write_index == 5'd0 ? 28'(e) : sum + 28'(e);
    end
  end

  // mean = floor((sum + 16) / 32), taken with the last sample of the slice
  logic mean_load;
  logic mean_clk;

  assign mean_load = slice_end;

  cde_clock_gate u_gate_mean (
    .clk         (clk),
    .enable      (mean_load),
    .test_enable (test_enable),
    .gclk        (mean_clk)
  );

  always_ff @(posedge mean_clk) begin
    if (slice_end) begin
      mean <= 23'((sum + 28'(e) + 28'd16) >> 5);
    end
  end

  // slice buffer
  // Packed, so that words on gated clocks of their own stay plain registers
  // and are not read as one memory with 32 write clocks.
  logic [31:0][22:0] buffer;
  logic [4:0]  write_address;
  logic [31:0] word_load;
  logic [31:0] word_clk;

  assign write_address = write_mode ? bitrev5(write_index) : write_index;

  // Each word has a gate of its own, so the write is split by word. A word
  // takes e exactly when the single write of the slice buffer addressed it.
  for (genvar i = 0; i < 32; i++) begin : g_word
    assign word_load[i] = e_valid & (write_address == 5'(i));

    cde_clock_gate u_gate_word (
      .clk         (clk),
      .enable      (word_load[i]),
      .test_enable (test_enable),
      .gclk        (word_clk[i])
    );

    always_ff @(posedge word_clk[i]) begin
      if (e_valid && write_address == 5'(i)) begin
        buffer[i] <= e;
      end
    end
  end

  // read-out in time order, starting in the cycle after the mean is taken
  logic       read_active;
  logic [4:0] read_t;
  logic       read_mode;
  logic [4:0] read_address;
  logic [22:0] read_e;

  always_ff @(posedge clk) begin
    if (clear) begin
      read_active <= 1'b0;
      read_t <= 5'd0;
      read_mode <= 1'b0;
    end else begin
      if (slice_end) begin
        read_active <= 1'b1;
      end else if (read_active && read_t == 5'd31) begin
        read_active <= 1'b0;
      end
      if (read_active) begin
        read_t <= read_t + 5'd1;
        if (read_t == 5'd31) begin
          read_mode <= ~read_mode;
        end
      end
    end
  end

  assign read_address = read_mode ? read_t : bitrev5(read_t);
  assign read_e = buffer[read_address];

  // |e - mean| and its sign
  logic        level_valid;
  logic        level_upper;
  logic [4:0]  level_t;
  logic        level_negative;
  logic [22:0] level_magnitude;

  always_ff @(posedge clk) begin
    if (clear) begin
      level_valid <= 1'b0;
    end else begin
      level_valid <= read_active;
    end
  end

  logic level_load;
  logic level_clk;

  assign level_load = read_active;

  cde_clock_gate u_gate_level (
    .clk         (clk),
    .enable      (level_load),
    .test_enable (test_enable),
    .gclk        (level_clk)
  );

  always_ff @(posedge level_clk) begin
    if (read_active) begin
      level_upper <= ~read_mode;
      level_t <= read_t;
      level_negative <= read_e < mean;
      level_magnitude <= read_e < mean ? mean - read_e : read_e - mean;
    end
  end

  // Shift the doubled magnitude right by SHIFT, so that the bit below the result stays for the
  // rounding and SHIFT = 0 needs no case of its own. Anything from 511 up saturates either way.
  logic        scaled_valid;
  logic        scaled_upper;
  logic [4:0]  scaled_t;
  logic        scaled_negative;
  logic [8:0]  scaled;
  logic [23:0] scaled_full;

  assign scaled_full = {level_magnitude, 1'b0} >> shift;

  always_ff @(posedge clk) begin
    if (clear) begin
      scaled_valid <= 1'b0;
    end else begin
      scaled_valid <= level_valid;
    end
  end

  logic scaled_load;
  logic scaled_clk;

  assign scaled_load = level_valid;

  cde_clock_gate u_gate_scaled (
    .clk         (clk),
    .enable      (scaled_load),
    .test_enable (test_enable),
    .gclk        (scaled_clk)
  );

  always_ff @(posedge scaled_clk) begin
    if (level_valid) begin
      scaled_upper <= level_upper;
      scaled_t <= level_t;
      scaled_negative <= level_negative;
      scaled <= |scaled_full[23:9] ? 9'd511 : scaled_full[8:0];
    end
  end

  // round half away from zero and saturate to INT8
  logic       sample_valid;
  logic [8:0] rounded;

  assign rounded = 9'((10'(scaled) + 10'd1) >> 1);

  always_ff @(posedge clk) begin
    if (clear) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= scaled_valid;
    end
  end

  logic output_load;
  logic output_clk;

  assign output_load = scaled_valid;

  cde_clock_gate u_gate_output (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (test_enable),
    .gclk        (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (scaled_valid) begin
      env_upper <= scaled_upper;
      env_t <= scaled_t;
      if (scaled_negative) begin
        env_sample <= rounded > 9'd128 ? 8'h80 : 8'(-rounded);
      end else begin
        env_sample <= rounded > 9'd127 ? 8'h7f : rounded[7:0];
      end
    end
  end

  // A stale valid from a pass that stopped mid-slice must not leave the unit in the clear cycle.
  assign env_valid = sample_valid & ~clear;

  // block number: counts finished lower envelopes
  logic block_load;
  logic block_clk;

  assign block_load = clear | (sample_valid & ~env_upper & (env_t == 5'd31));

  cde_clock_gate u_gate_block (
    .clk         (clk),
    .enable      (block_load),
    .test_enable (test_enable),
    .gclk        (block_clk)
  );

  always_ff @(posedge block_clk) begin
    if (clear) begin
      env_block <= 16'd0;
    end else if (sample_valid && !env_upper && env_t == 5'd31) begin
      env_block <= env_block + 16'd1;
    end
  end

  assert property (@(posedge clk) disable iff (clear) ifft_valid |-> !power_x_next[22] && !power_y_next[22])
    else $error("envelope: polarization power beyond 22 bits");
  assert property (@(posedge clk) disable iff (clear) slice_end |-> !read_active || read_t == 5'd31)
    else $error("envelope: slice ends before the previous read-out");

endmodule
