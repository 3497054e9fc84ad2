// Phase tracker

module phase_tracker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic        bank,
  input  logic [1:0]  phase_select,
  input  logic [8:0]  preamble_length,
  input  logic [23:0] frequency,
  input  logic [23:0] phase0,
  input  logic [15:0] soft_scale,
  input  logic [11:0] loop_gain,
  output logic        trk_read,
  output logic        trk_bank,
  output logic [1:0]  trk_phase,
  output logic [8:0]  trk_address,
  input  logic [31:0] trk_rdata,
  input  logic        trk_rvalid,
  output logic        symbol_valid,
  output logic [7:0]  soft_i,
  output logic [7:0]  soft_q,
  output logic        symbol_last,
  input  logic        symbol_ready,
  output logic        bank_release
);

  localparam logic [8:0] LAST_SYMBOL = 9'd511;

  typedef enum logic [1:0] {
    IDLE,
    START_PHASE,
    TRACK
  } state_t;

  // Look up a quarter-wave sine of 64 steps, amplitude 2047
  function automatic logic [11:0] quarter_sine(input logic [6:0] index);
    case (index)
      7'd0: quarter_sine = 12'd0;
      7'd1: quarter_sine = 12'd50;
      7'd2: quarter_sine = 12'd100;
      7'd3: quarter_sine = 12'd151;
      7'd4: quarter_sine = 12'd201;
      7'd5: quarter_sine = 12'd251;
      7'd6: quarter_sine = 12'd300;
      7'd7: quarter_sine = 12'd350;
      7'd8: quarter_sine = 12'd399;
      7'd9: quarter_sine = 12'd449;
      7'd10: quarter_sine = 12'd497;
      7'd11: quarter_sine = 12'd546;
      7'd12: quarter_sine = 12'd594;
      7'd13: quarter_sine = 12'd642;
      7'd14: quarter_sine = 12'd690;
      7'd15: quarter_sine = 12'd737;
      7'd16: quarter_sine = 12'd783;
      7'd17: quarter_sine = 12'd830;
      7'd18: quarter_sine = 12'd875;
      7'd19: quarter_sine = 12'd920;
      7'd20: quarter_sine = 12'd965;
      7'd21: quarter_sine = 12'd1009;
      7'd22: quarter_sine = 12'd1052;
      7'd23: quarter_sine = 12'd1095;
      7'd24: quarter_sine = 12'd1137;
      7'd25: quarter_sine = 12'd1179;
      7'd26: quarter_sine = 12'd1219;
      7'd27: quarter_sine = 12'd1259;
      7'd28: quarter_sine = 12'd1299;
      7'd29: quarter_sine = 12'd1337;
      7'd30: quarter_sine = 12'd1375;
      7'd31: quarter_sine = 12'd1411;
      7'd32: quarter_sine = 12'd1447;
      7'd33: quarter_sine = 12'd1483;
      7'd34: quarter_sine = 12'd1517;
      7'd35: quarter_sine = 12'd1550;
      7'd36: quarter_sine = 12'd1582;
      7'd37: quarter_sine = 12'd1614;
      7'd38: quarter_sine = 12'd1644;
      7'd39: quarter_sine = 12'd1674;
      7'd40: quarter_sine = 12'd1702;
      7'd41: quarter_sine = 12'd1729;
      7'd42: quarter_sine = 12'd1756;
      7'd43: quarter_sine = 12'd1781;
      7'd44: quarter_sine = 12'd1805;
      7'd45: quarter_sine = 12'd1828;
      7'd46: quarter_sine = 12'd1850;
      7'd47: quarter_sine = 12'd1871;
      7'd48: quarter_sine = 12'd1891;
      7'd49: quarter_sine = 12'd1910;
      7'd50: quarter_sine = 12'd1927;
      7'd51: quarter_sine = 12'd1944;
      7'd52: quarter_sine = 12'd1959;
      7'd53: quarter_sine = 12'd1973;
      7'd54: quarter_sine = 12'd1986;
      7'd55: quarter_sine = 12'd1997;
      7'd56: quarter_sine = 12'd2008;
      7'd57: quarter_sine = 12'd2017;
      7'd58: quarter_sine = 12'd2025;
      7'd59: quarter_sine = 12'd2032;
      7'd60: quarter_sine = 12'd2037;
      7'd61: quarter_sine = 12'd2041;
      7'd62: quarter_sine = 12'd2045;
      7'd63: quarter_sine = 12'd2046;
      7'd64: quarter_sine = 12'd2047;
      default: quarter_sine = 12'd2047;
    endcase
  endfunction

  logic        gated_clk;
  logic        unit_enable;
  state_t      state;
  logic        busy;
  logic [1:0]  step;
  logic [8:0]  symbol;
  logic        output_pending;
  logic [3:0]  multiply_count;
  logic [8:0]  multiplier;

  logic [23:0] frequency_held;
  logic [23:0] phase0_held;
  logic [11:0] scale_mantissa;
  logic [11:0] gain_held;

  logic signed [11:0] sample_i;
  logic signed [11:0] sample_q;
  logic [23:0] theta;
  logic signed [11:0] cosine;
  logic signed [11:0] sine;
  logic signed [23:0] product_ic;
  logic signed [23:0] product_qs;
  logic signed [23:0] product_qc;
  logic signed [23:0] product_is;
  logic signed [11:0] real_part;
  logic signed [11:0] imaginary_part;
  logic signed [11:0] error;
  logic signed [25:0] soft_product_i;
  logic signed [25:0] soft_product_q;
  logic [4:0]  soft_shift;
  logic signed [25:0] soft_round;

  logic signed [24:0] gain_product;
  logic        advance;
  logic        output_free;
  logic        frame_end;

  // Gate the unit clock
  assign unit_enable = busy | start | symbol_valid | bank_release;

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (unit_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  assign busy = (state != IDLE);

  // Stall the frame at its last step while the output register is full
  assign output_free = ~symbol_valid | symbol_ready;
  assign advance = ~((state == TRACK) & (step == 2'd3) & output_pending & ~output_free);
  assign frame_end = (state == TRACK) & (step == 2'd3) & advance;

  // Sequence start, initial phase and frames
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      step <= 2'd0;
      symbol <= 9'd0;
      output_pending <= 1'b0;
      multiply_count <= 4'd0;
      multiplier <= 9'd0;
      bank_release <= 1'b0;
    end else begin
      bank_release <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= START_PHASE;
            multiply_count <= 4'd0;
            multiplier <= preamble_length;
            symbol <= preamble_length - 9'd1;
            output_pending <= 1'b0;
          end
        end
        START_PHASE: begin
          multiply_count <= multiply_count + 4'd1;
          multiplier <= multiplier << 1;
          if (multiply_count == 4'd9) begin
            state <= TRACK;
            step <= 2'd3;
          end
        end
        TRACK: begin
          if (advance) begin
            step <= step + 2'd1;
          end
          if (frame_end) begin
            if (symbol == LAST_SYMBOL) begin
              state <= IDLE;
              bank_release <= 1'b1;
            end
            symbol <= symbol + 9'd1;
            output_pending <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Hold the burst settings
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      frequency_held <= 24'd0;
      phase0_held <= 24'd0;
      soft_shift <= 5'd0;
      soft_round <= 26'sd0;
      scale_mantissa <= 12'd0;
      gain_held <= 12'd0;
    end else if (start && state == IDLE) begin
      frequency_held <= frequency;
      phase0_held <= phase0;
      soft_shift <= {1'b0, soft_scale[15:12]} + 5'd9;
      soft_round <= 26'sd1 <<< ({1'b0, soft_scale[15:12]} + 5'd8);
      scale_mantissa <= soft_scale[11:0];
      gain_held <= loop_gain;
    end
  end

  // Read one symbol ahead
  // The read for symbol n+1 leaves as frame n begins, so its data lands in
  // the last step of frame n, also when that step stalls.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      trk_read <= 1'b0;
      trk_bank <= 1'b0;
      trk_phase <= 2'd0;
      trk_address <= 9'd0;
    end else begin
      trk_read <= 1'b0;
      if (start && state == IDLE) begin
        trk_read <= 1'b1;
        trk_bank <= bank;
        trk_phase <= phase_select;
        trk_address <= preamble_length;
      end else if (frame_end && symbol < LAST_SYMBOL - 9'd1) begin
        trk_read <= 1'b1;
        trk_address <= symbol + 9'd2;
      end
    end
  end

  // Capture the sample
  always_ff @(posedge gated_clk) begin
    if (trk_rvalid) begin
      sample_i <= trk_rdata[31:20];
      sample_q <= trk_rdata[15:4];
    end
  end

  // Form the starting phase, then step it each symbol
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      theta <= 24'd0;
    end else if (start && state == IDLE) begin
      theta <= 24'd0;
    end else if (state == START_PHASE) begin
      if (multiply_count == 4'd9) begin
        theta <= theta + phase0_held;
      end else if (multiplier[8]) begin
        theta <= (theta << 1) + frequency_held;
      end else begin
        theta <= theta << 1;
      end
    end else if (state == TRACK && step == 2'd1) begin
      theta <= theta + frequency_held;
    end else if (state == TRACK && step == 2'd2) begin
      theta <= theta + gain_product[23:0];
    end
  end

  assign gain_product = $signed({1'b0, gain_held}) * error;

  // Look up cosine and sine
  logic [7:0] table_index;
  logic [5:0] table_offset;
  logic [11:0] sine_near;
  logic [11:0] sine_far;

  assign table_index = theta[23:16] + {7'd0, theta[15]};
  assign table_offset = table_index[5:0];
  assign sine_near = quarter_sine({1'b0, table_offset});
  assign sine_far = quarter_sine(7'd64 - {1'b0, table_offset});

  always_ff @(posedge gated_clk) begin
    if (state == TRACK && step == 2'd3) begin
      case (table_index[7:6])
        2'd0: begin
          sine <= sine_near;
          cosine <= sine_far;
        end
        2'd1: begin
          sine <= sine_far;
          cosine <= -sine_near;
        end
        2'd2: begin
          sine <= -sine_near;
          cosine <= -sine_far;
        end
        default: begin
          sine <= -sine_far;
          cosine <= sine_near;
        end
      endcase
    end
  end

  // Derotate, leaving each component as two products
  always_ff @(posedge gated_clk) begin
    if (state == TRACK && step == 2'd0) begin
      product_ic <= sample_i * cosine;
      product_qs <= sample_q * sine;
      product_qc <= sample_q * cosine;
      product_is <= sample_i * sine;
    end
  end

  function automatic logic signed [11:0] limit_12(input logic signed [13:0] value);
    if (value > 14'sd2047) begin
      limit_12 = 12'sd2047;
    end else if (value < -14'sd2047) begin
      limit_12 = -12'sd2047;
    end else begin
      limit_12 = value[11:0];
    end
  endfunction

  // Finish the sums, decide and form the error
  logic signed [24:0] real_sum;
  logic signed [24:0] imaginary_sum;
  logic signed [13:0] real_wide;
  logic signed [13:0] imaginary_wide;
  logic signed [11:0] real_limited;
  logic signed [11:0] imaginary_limited;
  logic signed [12:0] error_wide;

  assign real_sum = product_ic + product_qs;
  assign imaginary_sum = product_qc - product_is;
  assign real_wide = real_sum[24:11];
  assign imaginary_wide = imaginary_sum[24:11];
  assign real_limited = limit_12(real_wide);
  assign imaginary_limited = limit_12(imaginary_wide);

  always_comb begin
    case ({real_limited[11], imaginary_limited[11]})
      2'b00: error_wide = imaginary_limited - real_limited;
      2'b01: error_wide = imaginary_limited + real_limited;
      2'b10: error_wide = -imaginary_limited - real_limited;
      default: error_wide = -imaginary_limited + real_limited;
    endcase
  end

  always_ff @(posedge gated_clk) begin
    if (state == TRACK && step == 2'd1) begin
      real_part <= real_limited;
      imaginary_part <= imaginary_limited;
      error <= limit_12({error_wide[12], error_wide});
    end
  end

  // Scale the soft values and add the rounding bit
  always_ff @(posedge gated_clk) begin
    if (state == TRACK && step == 2'd2) begin
      soft_product_i <= real_part * $signed({1'b0, scale_mantissa}) + soft_round;
      soft_product_q <= imaginary_part * $signed({1'b0, scale_mantissa}) + soft_round;
    end
  end

  // Shift and saturate to the soft byte
  logic signed [25:0] soft_shifted_i;
  logic signed [25:0] soft_shifted_q;

  assign soft_shifted_i = soft_product_i >>> soft_shift;
  assign soft_shifted_q = soft_product_q >>> soft_shift;

  function automatic logic [7:0] limit_soft(input logic signed [25:0] value);
    if (value > 26'sd127) begin
      limit_soft = 8'sd127;
    end else if (value < -26'sd127) begin
      limit_soft = -8'sd127;
    end else begin
      limit_soft = value[7:0];
    end
  endfunction

  // Hand the symbol over
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_valid <= 1'b0;
      soft_i <= 8'd0;
      soft_q <= 8'd0;
      symbol_last <= 1'b0;
    end else if (frame_end && output_pending) begin
      symbol_valid <= 1'b1;
      soft_i <= limit_soft(soft_shifted_i);
      soft_q <= limit_soft(soft_shifted_q);
      symbol_last <= (symbol == LAST_SYMBOL);
    end else if (symbol_ready) begin
      symbol_valid <= 1'b0;
    end
  end

endmodule
