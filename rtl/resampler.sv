// Polyphase resampler
module resampler #(
    parameter int TAPS = 8
) (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              scan_en,
    input  logic              run,
    input  logic [31:0]       step,
    input  logic              coef_write,
    input  logic [3:0]        coef_phase,
    input  logic [2:0]        coef_tap,
    input  logic [11:0]       coef_wdata,
    output logic [11:0]       coef_rdata,
    input  logic [11:0]       mix_i,
    input  logic [11:0]       mix_q,
    input  logic              mix_valid,
    output logic [15:0]       rs_i,
    output logic [15:0]       rs_q,
    output logic              rs_valid
);

    localparam int PHASES = 16;
    localparam int PAIRS = (TAPS + 1) / 2;

    logic [PHASES*8*12-1:0] coefficient_words;

    logic [31:0]        accumulator;
    logic [32:0]        accumulator_sum;
    logic               stage1_valid;
    logic               stage1_output;
    logic [11:0]        stage1_i;
    logic [11:0]        stage1_q;

    logic [32:0]        trial3;
    logic [31:0]        remainder3;
    logic [32:0]        trial2;
    logic [31:0]        remainder2;
    logic               stage2_valid;
    logic               stage2_output;
    logic [1:0]         stage2_quotient;
    logic [31:0]        stage2_remainder;
    logic [11:0]        stage2_i;
    logic [11:0]        stage2_q;

    logic [32:0]        trial1;
    logic [31:0]        remainder1;
    logic [32:0]        trial0;
    logic               stage3_valid;
    logic               stage3_output;
    logic [3:0]         stage3_phase;
    logic [11:0]        stage3_i;
    logic [11:0]        stage3_q;

    logic               run_delayed;
    logic               delay_enable;
    logic               delay_clk;
    logic               select_enable;
    logic               select_clk;
    logic [11:0]        delay_i [TAPS];
    logic [11:0]        delay_q [TAPS];
    logic [11:0]        selected [TAPS];
    logic               stage4_output;

    logic               product_clk;
    logic signed [23:0] product_i [TAPS];
    logic signed [23:0] product_q [TAPS];
    logic               stage5_output;

    logic               pair_clk;
    logic signed [24:0] pair_i [PAIRS];
    logic signed [24:0] pair_q [PAIRS];
    logic               stage6_output;

    logic signed [27:0] total_i;
    logic signed [27:0] total_q;
    logic signed [21:0] scaled_i;
    logic signed [21:0] scaled_q;
    logic [15:0]        saturated_i;
    logic [15:0]        saturated_q;
    logic               output_clk;

    // Hold the coefficients
    // Each word has its own clock gate, since the words are written rarely and only while the unit is stopped.
    for (genvar p = 0; p < PHASES; p++) begin : g_phase
        for (genvar k = 0; k < 8; k++) begin : g_tap
            if (k < TAPS) begin : g_word
                logic        word_enable;
                logic        word_clk;
                logic [11:0] word;

                assign word_enable = coef_write & (coef_phase == 4'(p)) & (coef_tap == 3'(k));

                clock_gate u_gate (
                    .clk(clk),
                    .enable(word_enable),
                    .scan_en(scan_en),
                    .gated_clk(word_clk)
                );

                always_ff @(posedge word_clk or negedge rst_n) begin
                    if (!rst_n) begin
                        word <= '0;
                    end else begin
                        word <= coef_wdata;
                    end
                end

                assign coefficient_words[(p*8+k)*12 +: 12] = word;
            end else begin : g_absent
                assign coefficient_words[(p*8+k)*12 +: 12] = '0;
            end
        end
    end

    // Read back one coefficient
    assign coef_rdata = coefficient_words[{coef_phase, coef_tap}*12 +: 12];

    // Step the phase accumulator
    assign accumulator_sum = {1'b0, accumulator} + {1'b0, step};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            accumulator <= '0;
            stage1_valid <= 1'b0;
            stage1_output <= 1'b0;
        end else if (!run) begin
            accumulator <= '0;
            stage1_valid <= 1'b0;
            stage1_output <= 1'b0;
        end else begin
            stage1_valid <= mix_valid;
            stage1_output <= mix_valid & accumulator_sum[32];
            if (mix_valid) begin
                accumulator <= accumulator_sum[31:0];
            end
        end
    end

    always_ff @(posedge clk) begin
        stage1_i <= mix_i;
        stage1_q <= mix_q;
    end

    // Divide remainder by step, upper two bits
    always_comb begin
        trial3 = {accumulator, 1'b0} - {1'b0, step};
        remainder3 = trial3[32] ? {accumulator[30:0], 1'b0} : trial3[31:0];
        trial2 = {remainder3, 1'b0} - {1'b0, step};
        remainder2 = trial2[32] ? {remainder3[30:0], 1'b0} : trial2[31:0];
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage2_valid <= 1'b0;
            stage2_output <= 1'b0;
        end else begin
            stage2_valid <= run & stage1_valid;
            stage2_output <= run & stage1_output;
        end
    end

    always_ff @(posedge clk) begin
        stage2_quotient <= {~trial3[32], ~trial2[32]};
        stage2_remainder <= remainder2;
        stage2_i <= stage1_i;
        stage2_q <= stage1_q;
    end

    // Divide, lower two bits
    always_comb begin
        trial1 = {stage2_remainder, 1'b0} - {1'b0, step};
        remainder1 = trial1[32] ? {stage2_remainder[30:0], 1'b0} : trial1[31:0];
        trial0 = {remainder1, 1'b0} - {1'b0, step};
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage3_valid <= 1'b0;
            stage3_output <= 1'b0;
        end else begin
            stage3_valid <= run & stage2_valid;
            stage3_output <= run & stage2_output;
        end
    end

    always_ff @(posedge clk) begin
        stage3_phase <= {stage2_quotient, ~trial1[32], ~trial0[32]};
        stage3_i <= stage2_i;
        stage3_q <= stage2_q;
    end

    // Shift the delay line
    // Clear it once when run falls, so that the next start sees zero history.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run_delayed <= 1'b0;
            stage4_output <= 1'b0;
        end else begin
            run_delayed <= run;
            stage4_output <= run & stage3_valid & stage3_output;
        end
    end

    assign delay_enable = stage3_valid | (run_delayed & ~run);

    clock_gate u_delay_gate (
        .clk(clk),
        .enable(delay_enable),
        .scan_en(scan_en),
        .gated_clk(delay_clk)
    );

    always_ff @(posedge delay_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int k = 0; k < TAPS; k++) begin
                delay_i[k] <= '0;
                delay_q[k] <= '0;
            end
        end else if (!run) begin
            for (int k = 0; k < TAPS; k++) begin
                delay_i[k] <= '0;
                delay_q[k] <= '0;
            end
        end else begin
            delay_i[0] <= stage3_i;
            delay_q[0] <= stage3_q;
            for (int k = 1; k < TAPS; k++) begin
                delay_i[k] <= delay_i[k-1];
                delay_q[k] <= delay_q[k-1];
            end
        end
    end

    // Select the branch coefficients
    assign select_enable = stage3_valid & stage3_output;

    clock_gate u_select_gate (
        .clk(clk),
        .enable(select_enable),
        .scan_en(scan_en),
        .gated_clk(select_clk)
    );

    always_ff @(posedge select_clk) begin
        for (int k = 0; k < TAPS; k++) begin
            selected[k] <= coefficient_words[(stage3_phase*8+k)*12 +: 12];
        end
    end

    // Multiply
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage5_output <= 1'b0;
        end else begin
            stage5_output <= run & stage4_output;
        end
    end

    clock_gate u_product_gate (
        .clk(clk),
        .enable(stage4_output),
        .scan_en(scan_en),
        .gated_clk(product_clk)
    );

    always_ff @(posedge product_clk) begin
        for (int k = 0; k < TAPS; k++) begin
            product_i[k] <= signed'(delay_i[k]) * signed'(selected[k]);
            product_q[k] <= signed'(delay_q[k]) * signed'(selected[k]);
        end
    end

    // Add pairs
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage6_output <= 1'b0;
        end else begin
            stage6_output <= run & stage5_output;
        end
    end

    clock_gate u_pair_gate (
        .clk(clk),
        .enable(stage5_output),
        .scan_en(scan_en),
        .gated_clk(pair_clk)
    );

    always_ff @(posedge pair_clk) begin
        for (int j = 0; j < PAIRS; j++) begin
            if (2 * j + 1 < TAPS) begin
                pair_i[j] <= 25'(product_i[2*j]) + 25'(product_i[2*j+1]);
                pair_q[j] <= 25'(product_q[2*j]) + 25'(product_q[2*j+1]);
            end else begin
                pair_i[j] <= 25'(product_i[2*j]);
                pair_q[j] <= 25'(product_q[2*j]);
            end
        end
    end

    // Add the pairs, round and saturate
    always_comb begin
        total_i = 28'sd32;
        total_q = 28'sd32;
        for (int j = 0; j < PAIRS; j++) begin
            total_i = total_i + 28'(pair_i[j]);
            total_q = total_q + 28'(pair_q[j]);
        end
        scaled_i = 22'(total_i >>> 6);
        scaled_q = 22'(total_q >>> 6);
        if (scaled_i > 22'sd32767) begin
            saturated_i = 16'h7FFF;
        end else if (scaled_i < -22'sd32768) begin
            saturated_i = 16'h8000;
        end else begin
            saturated_i = scaled_i[15:0];
        end
        if (scaled_q > 22'sd32767) begin
            saturated_q = 16'h7FFF;
        end else if (scaled_q < -22'sd32768) begin
            saturated_q = 16'h8000;
        end else begin
            saturated_q = scaled_q[15:0];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rs_valid <= 1'b0;
        end else begin
            rs_valid <= run & stage6_output;
        end
    end

    clock_gate u_output_gate (
        .clk(clk),
        .enable(stage6_output),
        .scan_en(scan_en),
        .gated_clk(output_clk)
    );

    always_ff @(posedge output_clk or negedge rst_n) begin
        if (!rst_n) begin
            rs_i <= '0;
            rs_q <= '0;
        end else begin
            rs_i <= saturated_i;
            rs_q <= saturated_q;
        end
    end

endmodule
