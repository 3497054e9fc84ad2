// Frequency estimator

module freq_estimator (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic         bank,
  input  logic [1:0]   phase_select,
  input  logic [8:0]   preamble_length,
  input  logic [511:0] pattern,
  output logic         est_read,
  output logic         est_bank,
  output logic [1:0]   est_phase,
  output logic [8:0]   est_address,
  input  logic [31:0]  est_rdata,
  input  logic         est_rvalid,
  output logic         done,
  output logic [23:0]  frequency,
  output logic [23:0]  phase0,
  output logic [15:0]  soft_scale
);

  localparam int STAGES = 7;

  // Angle table in 2^-18 turn
  localparam logic [17:0] ANGLE [0:13] = '{
    18'd32768,
    18'd19344,
    18'd10221,
    18'd5188,
    18'd2604,
    18'd1303,
    18'd652,
    18'd326,
    18'd163,
    18'd81,
    18'd41,
    18'd20,
    18'd10,
    18'd5
  };

  typedef enum logic [2:0] {
    IDLE,
    MEASURE,
    ACCUMULATE,
    WEIGH,
    DIVIDE,
    CORRECT,
    FINISH
  } state_t;

  logic        gated_clk;
  logic        unit_enable;
  state_t      state;
  logic        busy;
  logic [8:0]  length;
  logic        first_word;

  assign busy = (state != IDLE);
  assign unit_enable = busy | start | done;

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (unit_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // Read the preamble samples
  logic [8:0] issue_count;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      est_read <= 1'b0;
      est_bank <= 1'b0;
      est_phase <= 2'd0;
      est_address <= 9'd0;
      issue_count <= 9'd0;
    end else if (start && state == IDLE) begin
      est_read <= 1'b1;
      est_bank <= bank;
      est_phase <= phase_select;
      est_address <= 9'd0;
      issue_count <= 9'd1;
    end else if (est_read) begin
      est_address <= issue_count;
      issue_count <= issue_count + 9'd1;
      if (issue_count == length) begin
        est_read <= 1'b0;
      end
    end
  end

  // Strip the pattern
  logic [7:0]         strip_index;
  logic [1:0]         symbol;
  logic signed [12:0] sample_x;
  logic signed [12:0] sample_y;
  logic signed [12:0] strip_x;
  logic signed [12:0] strip_y;
  logic               flip;

  assign symbol = pattern[{strip_index, 1'b0} +: 2];
  assign sample_x = {est_rdata[31], est_rdata[31:20]};
  assign sample_y = {est_rdata[15], est_rdata[15:4]};

  always_comb begin
    case (symbol)
      2'd0: begin
        strip_x = sample_x;
        strip_y = sample_y;
      end
      2'd1: begin
        strip_x = sample_y;
        strip_y = -sample_x;
      end
      2'd2: begin
        strip_x = -sample_x;
        strip_y = -sample_y;
      end
      default: begin
        strip_x = -sample_y;
        strip_y = sample_x;
      end
    endcase
  end

  assign flip = strip_x[12];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      strip_index <= 8'd0;
    end else if (start && state == IDLE) begin
      strip_index <= 8'd0;
    end else if (est_rvalid) begin
      strip_index <= strip_index + 8'd1;
    end
  end

  // Vector by CORDIC, two iterations a stage
  logic signed [17:0] cordic_x [0:STAGES];
  logic signed [17:0] cordic_y [0:STAGES];
  logic [17:0]        cordic_z [0:STAGES];
  logic               cordic_valid [0:STAGES];

  // Fold the left half plane over and remove the eighth turn of the pattern
  always_ff @(posedge gated_clk) begin
    if (est_rvalid) begin
      if (flip) begin
        cordic_x[0] <= 18'(-strip_x) <<< 3;
        cordic_y[0] <= 18'(-strip_y) <<< 3;
        cordic_z[0] <= 18'h18000;
      end else begin
        cordic_x[0] <= 18'(strip_x) <<< 3;
        cordic_y[0] <= 18'(strip_y) <<< 3;
        cordic_z[0] <= 18'h38000;
      end
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      cordic_valid[0] <= 1'b0;
    end else begin
      cordic_valid[0] <= est_rvalid;
    end
  end

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_cordic
    localparam int FIRST = 2 * stage;
    localparam int SECOND = 2 * stage + 1;

    logic signed [17:0] middle_x;
    logic signed [17:0] middle_y;
    logic [17:0]        middle_z;
    logic signed [17:0] next_x;
    logic signed [17:0] next_y;
    logic [17:0]        next_z;

    always_comb begin
      if (!cordic_y[stage][17]) begin
        middle_x = cordic_x[stage] + (cordic_y[stage] >>> FIRST);
        middle_y = cordic_y[stage] - (cordic_x[stage] >>> FIRST);
        middle_z = cordic_z[stage] + ANGLE[FIRST];
      end else begin
        middle_x = cordic_x[stage] - (cordic_y[stage] >>> FIRST);
        middle_y = cordic_y[stage] + (cordic_x[stage] >>> FIRST);
        middle_z = cordic_z[stage] - ANGLE[FIRST];
      end
      if (!middle_y[17]) begin
        next_x = middle_x + (middle_y >>> SECOND);
        next_y = middle_y - (middle_x >>> SECOND);
        next_z = middle_z + ANGLE[SECOND];
      end else begin
        next_x = middle_x - (middle_y >>> SECOND);
        next_y = middle_y + (middle_x >>> SECOND);
        next_z = middle_z - ANGLE[SECOND];
      end
    end

    always_ff @(posedge gated_clk) begin
      if (cordic_valid[stage]) begin
        cordic_x[stage + 1] <= next_x;
        cordic_y[stage + 1] <= next_y;
        cordic_z[stage + 1] <= next_z;
      end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        cordic_valid[stage + 1] <= 1'b0;
      end else begin
        cordic_valid[stage + 1] <= cordic_valid[stage];
      end
    end
  end

  // Store phase and magnitude, then read them back
  logic [17:0] rounded_angle;
  logic [7:0]  write_count;
  logic [8:0]  stored_count;
  logic [8:0]  fetch_count;
  logic        fetching;
  logic        store_select;
  logic        store_write;
  logic [7:0]  store_address;
  logic [31:0] store_wdata;
  logic [31:0] store_rdata;
  logic [1:0]  fetch_delay;
  logic [31:0] store_word;
  logic        word_valid;

  assign rounded_angle = cordic_z[STAGES] + 18'd2;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      store_select <= 1'b0;
      store_write <= 1'b0;
      store_address <= 8'd0;
      store_wdata <= 32'd0;
      write_count <= 8'd0;
      stored_count <= 9'd0;
      fetch_count <= 9'd0;
      fetching <= 1'b0;
      fetch_delay <= 2'd0;
    end else begin
      store_select <= 1'b0;
      store_write <= 1'b0;
      fetch_delay <= {fetch_delay[0], 1'b0};
      if (start && state == IDLE) begin
        write_count <= 8'd0;
        stored_count <= 9'd0;
        fetch_count <= 9'd0;
      end else if (cordic_valid[STAGES]) begin
        store_select <= 1'b1;
        store_write <= 1'b1;
        store_address <= write_count;
        store_wdata <= {rounded_angle[17:2], cordic_x[STAGES][15:0]};
        write_count <= write_count + 8'd1;
        stored_count <= stored_count + 9'd1;
      end else if (fetching) begin
        store_select <= 1'b1;
        store_address <= fetch_count[7:0];
        fetch_delay[0] <= 1'b1;
        fetch_count <= fetch_count + 9'd1;
        if (fetch_count == length - 9'd1) begin
          fetching <= 1'b0;
        end
      end else if (state == MEASURE && stored_count == length) begin
        fetching <= 1'b1;
        stored_count <= 9'd0;
      end
    end
  end

  sram_256x32 u_store (
    .clk     (clk),
    .scan_en (scan_en),
    .select  (store_select),
    .write   (store_write),
    .wmask   (4'hf),
    .addr    (store_address),
    .wdata   (store_wdata),
    .rdata   (store_rdata)
  );

  // Register the macro output on the free-running clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_word <= 32'd0;
    end else begin
      store_word <= store_rdata;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= fetch_delay[1];
    end
  end

  // Unwrap the phase and sum the magnitude
  logic [15:0]        reference;
  logic [15:0]        previous;
  logic signed [23:0] unwrapped;
  logic               unwrapped_valid;
  logic [23:0]        magnitude_total;
  logic [15:0]        phase_step;

  assign phase_step = store_word[31:16] - previous;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      reference <= 16'd0;
      previous <= 16'd0;
      unwrapped <= 24'sd0;
      unwrapped_valid <= 1'b0;
      magnitude_total <= 24'd0;
      first_word <= 1'b0;
    end else begin
      unwrapped_valid <= word_valid;
      if (start && state == IDLE) begin
        magnitude_total <= 24'd0;
        first_word <= 1'b1;
      end else if (word_valid) begin
        previous <= store_word[31:16];
        magnitude_total <= magnitude_total + {8'd0, store_word[15:0]};
        first_word <= 1'b0;
        if (first_word) begin
          reference <= store_word[31:16];
          unwrapped <= 24'sd0;
        end else begin
          unwrapped <= unwrapped + 24'($signed(phase_step));
        end
      end
    end
  end

  // Sum the prefix sums
  logic signed [31:0] prefix;
  logic signed [39:0] prefix_total;
  logic               prefix_valid;
  logic [8:0]         summed_count;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      prefix <= 32'sd0;
      prefix_total <= 40'sd0;
      prefix_valid <= 1'b0;
      summed_count <= 9'd0;
    end else begin
      prefix_valid <= unwrapped_valid;
      if (start && state == IDLE) begin
        prefix <= 32'sd0;
        prefix_total <= 40'sd0;
        summed_count <= 9'd0;
      end else begin
        if (unwrapped_valid) begin
          prefix <= prefix + 32'(unwrapped);
        end
        if (prefix_valid) begin
          prefix_total <= prefix_total + 40'(prefix);
          summed_count <= summed_count + 9'd1;
        end
      end
    end
  end

  // Sum twice the odd squares for the slope normalizer
  logic [8:0]  odd;
  logic [16:0] odd_square;
  logic [22:0] normalizer;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      odd <= 9'd0;
      odd_square <= 17'd0;
      normalizer <= 23'd0;
    end else if (start && state == IDLE) begin
      odd <= 9'd1;
      odd_square <= 17'd1;
      normalizer <= 23'd0;
    end else if (state == MEASURE && odd < length) begin
      normalizer <= normalizer + {5'd0, odd_square, 1'b0};
      odd_square <= odd_square + {6'd0, odd + 9'd1, 2'b00};
      odd <= odd + 9'd2;
    end
  end

  // Sequence the passes and the fit
  logic [4:0]         step_count;
  logic [8:0]         multiplier;
  logic signed [41:0] multiplicand;
  logic signed [41:0] product;
  logic signed [41:0] weighted;
  logic [41:0]        weighted_magnitude;

  assign weighted = product - (42'(prefix_total) <<< 1);
  assign weighted_magnitude = weighted[41] ? -weighted : weighted;

  // Divide for the slope, the mean phase and the soft scale
  logic [23:0] slope_remainder;
  logic [23:0] slope_quotient;
  logic [24:0] slope_trial;
  logic        slope_negative;
  logic [9:0]  mean_remainder;
  logic [30:0] mean_quotient;
  logic [10:0] mean_trial;
  logic        mean_negative;
  logic [24:0] scale_remainder;
  logic [27:0] scale_quotient;
  logic [25:0] scale_trial;
  logic        scale_overflow;
  logic [4:0]  slope_steps;
  logic [4:0]  mean_steps;
  logic [4:0]  scale_steps;
  logic [47:0] slope_numerator;
  logic [38:0] mean_numerator;
  logic [31:0] prefix_magnitude;

  assign slope_trial = {slope_remainder, slope_quotient[23]} - {2'b00, normalizer};
  assign mean_trial = {mean_remainder, mean_quotient[30]} - {2'b00, length};
  assign scale_trial = {scale_remainder, scale_quotient[27]} - {1'b0, magnitude_total};
  assign slope_numerator = {weighted_magnitude[38:0], 9'd0} + {25'd0, normalizer[22:1]};
  assign prefix_magnitude = prefix[31] ? -prefix : prefix;
  assign mean_numerator = {prefix_magnitude[30:0], 8'd0} + {31'd0, length[8:1]};

  // Sign and saturate the slope
  logic signed [23:0] frequency_next;
  logic [23:0]        slope_limited;

  assign slope_limited = slope_quotient[23] ? 24'h7fffff : slope_quotient;
  assign frequency_next = slope_negative ? -slope_limited : slope_limited;

  // Form the phase at symbol 0
  logic signed [31:0] mean_phase;
  logic [23:0]        phase_next;

  assign mean_phase = mean_negative ? -{1'b0, mean_quotient} : {1'b0, mean_quotient};
  assign phase_next = {reference, 8'd0} + mean_phase[23:0] - product[24:1];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      length <= 9'd0;
      step_count <= 5'd0;
      multiplier <= 9'd0;
      multiplicand <= 42'sd0;
      product <= 42'sd0;
      slope_remainder <= 24'd0;
      slope_quotient <= 24'd0;
      slope_negative <= 1'b0;
      slope_steps <= 5'd0;
      mean_remainder <= 10'd0;
      mean_quotient <= 31'd0;
      mean_negative <= 1'b0;
      mean_steps <= 5'd0;
      scale_remainder <= 25'd0;
      scale_quotient <= 28'd0;
      scale_overflow <= 1'b0;
      scale_steps <= 5'd0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= MEASURE;
            length <= preamble_length;
          end
        end

        MEASURE: begin
          if (summed_count == length) begin
            state <= WEIGH;
            step_count <= 5'd0;
            multiplier <= length + 9'd1;
            multiplicand <= 42'(prefix);
            product <= 42'sd0;
            mean_remainder <= {2'd0, mean_numerator[38:31]};
            mean_quotient <= mean_numerator[30:0];
            mean_negative <= prefix[31];
            mean_steps <= 5'd0;
            slope_steps <= 5'd0;
            scale_remainder <= {10'd0, length, 6'd0};
            scale_quotient <= 28'd0;
            scale_overflow <= ({10'd0, length, 6'd0} >= {1'b0, magnitude_total});
            scale_steps <= 5'd0;
          end
        end

        WEIGH: begin
          product <= multiplier[8] ? (product <<< 1) + multiplicand : product <<< 1;
          multiplier <= multiplier << 1;
          step_count <= step_count + 5'd1;
          if (step_count == 5'd8) begin
            state <= DIVIDE;
          end
        end

        DIVIDE: begin
          if (slope_steps == 5'd0 && step_count == 5'd9) begin
            slope_remainder <= slope_numerator[47:24];
            slope_quotient <= slope_numerator[23:0];
            slope_negative <= weighted[41];
            step_count <= 5'd10;
          end else if (slope_steps != 5'd24) begin
            slope_remainder <= slope_trial[24] ? {slope_remainder[22:0], slope_quotient[23]} : slope_trial[23:0];
            slope_quotient <= {slope_quotient[22:0], ~slope_trial[24]};
            slope_steps <= slope_steps + 5'd1;
          end else begin
            state <= CORRECT;
            step_count <= 5'd0;
            multiplier <= {length - 9'd1} << 1;
            multiplicand <= 42'(signed'(frequency_next));
            product <= 42'sd0;
          end
        end

        CORRECT: begin
          product <= multiplier[8] ? (product <<< 1) + multiplicand : product <<< 1;
          multiplier <= multiplier << 1;
          step_count <= step_count + 5'd1;
          if (step_count == 5'd7) begin
            state <= FINISH;
          end
        end

        FINISH: begin
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase

      // Step the mean and scale dividers beside the slope
      if (state != IDLE && state != MEASURE && mean_steps != 5'd31) begin
        mean_remainder <= mean_trial[10] ? {mean_remainder[8:0], mean_quotient[30]} : mean_trial[9:0];
        mean_quotient <= {mean_quotient[29:0], ~mean_trial[10]};
        mean_steps <= mean_steps + 5'd1;
      end
      if (state != IDLE && state != MEASURE && scale_steps != 5'd28) begin
        scale_remainder <= scale_trial[25] ? {scale_remainder[23:0], scale_quotient[27]} : scale_trial[24:0];
        scale_quotient <= {scale_quotient[26:0], ~scale_trial[25]};
        scale_steps <= scale_steps + 5'd1;
      end
    end
  end

  // Normalize the soft scale
  logic [3:0]  exponent;
  logic [11:0] mantissa;
  logic [4:0]  top_bit;

  always_comb begin
    top_bit = 5'd0;
    for (int b = 11; b <= 26; b++) begin
      if (scale_quotient[b]) begin
        top_bit = 5'(b);
      end
    end
  end

  always_comb begin
    if (scale_overflow || scale_quotient[27]) begin
      exponent = 4'd0;
      mantissa = 12'hfff;
    end else if (top_bit == 5'd0) begin
      exponent = 4'd15;
      mantissa = scale_quotient[11:0];
    end else begin
      exponent = 4'(5'd26 - top_bit);
      mantissa = 12'(scale_quotient >> (top_bit - 5'd11));
    end
  end

  // Hold the results
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      frequency <= 24'd0;
      phase0 <= 24'd0;
      soft_scale <= 16'd0;
    end else begin
      done <= 1'b0;
      if (state == FINISH) begin
        done <= 1'b1;
        frequency <= frequency_next;
        phase0 <= phase_next;
        soft_scale <= {exponent, mantissa};
      end
    end
  end

endmodule
