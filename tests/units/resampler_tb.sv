// Resampler unit testbench
`timescale 1ns / 1ps

module resampler_tb #(
    parameter int TAPS = 6
);

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        scan_en = 1'b0;
    logic        run = 1'b0;
    logic [31:0] step = '0;
    logic        coef_write = 1'b0;
    logic [3:0]  coef_phase = '0;
    logic [2:0]  coef_tap = '0;
    logic [11:0] coef_wdata = '0;
    logic [11:0] coef_rdata;
    logic [11:0] mix_i = '0;
    logic [11:0] mix_q = '0;
    logic        mix_valid = 1'b0;
    logic [15:0] rs_i;
    logic [15:0] rs_q;
    logic        rs_valid;

    logic [31:0] config_words [0:15];
    logic [11:0] coefficients [0:4095];
    logic [24:0] stimulus [0:65535];
    logic [31:0] expected [0:65535];
    int          checked = 0;
    int          errors = 0;
    int          position = 0;
    string       cases;
    string       prefix;

    always #6.9444 clk = ~clk;

    resampler #(
        .TAPS(TAPS)
    ) u_resampler (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .run(run),
        .step(step),
        .coef_write(coef_write),
        .coef_phase(coef_phase),
        .coef_tap(coef_tap),
        .coef_wdata(coef_wdata),
        .coef_rdata(coef_rdata),
        .mix_i(mix_i),
        .mix_q(mix_q),
        .mix_valid(mix_valid),
        .rs_i(rs_i),
        .rs_q(rs_q),
        .rs_valid(rs_valid)
    );

    // Compare every resampled sample with the model
    always @(negedge clk) begin
        if (rs_valid) begin
            if ({rs_i, rs_q} !== expected[checked]) begin
                errors++;
                if (errors < 10) begin
                    $error("sample %0d: rs %h %h, model %h %h", checked, rs_i, rs_q,
                           expected[checked][31:16], expected[checked][15:0]);
                end
            end
            checked++;
        end
    end

    // Write one segment's coefficients and read them back
    task automatic load_coefficients(input int segment);
        int base;
        base = segment * 16 * TAPS;
        for (int p = 0; p < 16; p++) begin
            for (int k = 0; k < 8; k++) begin
                coef_write = 1'b1;
                coef_phase = 4'(p);
                coef_tap = 3'(k);
                coef_wdata = (k < TAPS) ? coefficients[base + p * TAPS + k] : 12'hABC;
                @(negedge clk);
            end
        end
        coef_write = 1'b0;
        for (int p = 0; p < 16; p++) begin
            for (int k = 0; k < 8; k++) begin
                coef_phase = 4'(p);
                coef_tap = 3'(k);
                #1;
                if (coef_rdata !== ((k < TAPS) ? coefficients[base + p * TAPS + k] : 12'h000)) begin
                    errors++;
                    $error("coefficient %0d,%0d reads %h", p, k, coef_rdata);
                end
            end
        end
        @(negedge clk);
    endtask

    initial begin
        if (!$value$plusargs("cases=%s", cases)) begin
            cases = "tests/cases/units";
        end
        prefix = $sformatf("%s/resampler_%0d", cases, TAPS);
        $readmemh({prefix, "_config.hex"}, config_words);
        $readmemh({prefix, "_coefficients.hex"}, coefficients);
        $readmemh({prefix, "_input.hex"}, stimulus);
        $readmemh({prefix, "_expected.hex"}, expected);

        // Release reset
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        repeat (2) @(negedge clk);

        // Run each segment from a stopped resampler
        for (int segment = 0; segment < config_words[0]; segment++) begin
            run = 1'b0;
            repeat (2) @(negedge clk);
            load_coefficients(segment);
            step = config_words[1 + 2 * segment];
            run = 1'b1;
            $display("segment %0d: TAPS %0d, step %h, %0d cycles", segment, TAPS, step, config_words[2 + 2 * segment]);
            for (int n = 0; n < config_words[2 + 2 * segment]; n++) begin
                {mix_valid, mix_i, mix_q} = stimulus[position];
                position++;
                @(negedge clk);
            end
            mix_valid = 1'b0;
            repeat (12) @(negedge clk);
            $display("segment %0d done: %0d samples checked, %0d errors", segment, checked, errors);
        end

        // Check that the run bit stops output
        run = 1'b0;
        mix_valid = 1'b1;
        repeat (20) @(negedge clk);
        mix_valid = 1'b0;

        if (checked != config_words[1 + 2 * config_words[0]]) begin
            $error("checked %0d samples, expected %0d", checked, config_words[1 + 2 * config_words[0]]);
            errors++;
        end
        if (errors == 0) begin
            $display("resampler_tb PASS: TAPS %0d, %0d samples", TAPS, checked);
        end else begin
            $error("resampler_tb FAIL: TAPS %0d, %0d errors", TAPS, errors);
        end
        $finish;
    end

endmodule
