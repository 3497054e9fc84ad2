// Mixer unit testbench
`timescale 1ns / 1ps

module nco_mixer_tb;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        run = 1'b0;
    logic [31:0] nco_freq = '0;
    logic [11:0] smp_i = '0;
    logic [11:0] smp_q = '0;
    logic        smp_valid = 1'b0;
    logic [11:0] in_i;
    logic [11:0] in_q;
    logic        in_valid;
    logic [11:0] mix_i;
    logic [11:0] mix_q;
    logic        mix_valid;

    logic [31:0] config_words [0:15];
    logic [24:0] stimulus [0:65535];
    logic [23:0] expected [0:65535];
    int          checked = 0;
    int          errors = 0;
    int          position = 0;
    string       cases;

    always #6.9444 clk = ~clk;

    smp_input u_smp_input (
        .clk(clk),
        .rst_n(rst_n),
        .smp_i(smp_i),
        .smp_q(smp_q),
        .smp_valid(smp_valid),
        .in_i(in_i),
        .in_q(in_q),
        .in_valid(in_valid)
    );

    nco_mixer u_nco_mixer (
        .clk(clk),
        .rst_n(rst_n),
        .run(run),
        .nco_freq(nco_freq),
        .in_i(in_i),
        .in_q(in_q),
        .in_valid(in_valid),
        .mix_i(mix_i),
        .mix_q(mix_q),
        .mix_valid(mix_valid)
    );

    // Compare every mixer output with the model
    always @(negedge clk) begin
        if (mix_valid) begin
            if ({mix_i, mix_q} !== expected[checked]) begin
                errors++;
                if (errors < 10) begin
                    $error("sample %0d: mix %h %h, model %h %h", checked, mix_i, mix_q,
                           expected[checked][23:12], expected[checked][11:0]);
                end
            end
            checked++;
        end
    end

    initial begin
        if (!$value$plusargs("cases=%s", cases)) begin
            cases = "tests/cases/units";
        end
        $readmemh({cases, "/nco_mixer_config.hex"}, config_words);
        $readmemh({cases, "/nco_mixer_input.hex"}, stimulus);
        $readmemh({cases, "/nco_mixer_expected.hex"}, expected);

        // Release reset
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        repeat (2) @(negedge clk);

        // Run each segment from a stopped mixer
        for (int segment = 0; segment < config_words[0]; segment++) begin
            run = 1'b0;
            nco_freq = config_words[1 + 2 * segment];
            repeat (3) @(negedge clk);
            run = 1'b1;
            $display("segment %0d: frequency %h, %0d cycles", segment, nco_freq, config_words[2 + 2 * segment]);
            for (int n = 0; n < config_words[2 + 2 * segment]; n++) begin
                {smp_valid, smp_i, smp_q} = stimulus[position];
                position++;
                @(negedge clk);
            end
            smp_valid = 1'b0;
            repeat (8) @(negedge clk);
            $display("segment %0d done: %0d samples checked, %0d errors", segment, checked, errors);
        end

        // Check that the run bit stops output
        run = 1'b0;
        smp_valid = 1'b1;
        repeat (10) @(negedge clk);
        smp_valid = 1'b0;

        if (checked != config_words[1 + 2 * config_words[0]]) begin
            $error("checked %0d samples, expected %0d", checked, config_words[1 + 2 * config_words[0]]);
            errors++;
        end
        if (errors == 0) begin
            $display("nco_mixer_tb PASS: %0d samples", checked);
        end else begin
            $error("nco_mixer_tb FAIL: %0d errors", errors);
        end
        $finish;
    end

endmodule
