// Burst timer unit testbench
`timescale 1ns / 1ps

module burst_timer_tb;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        scan_en = 1'b0;
    logic        run = 1'b0;
    logic        dsp_active_at_smp = 1'b1;
    logic [15:0] rs_i = '0;
    logic [15:0] rs_q = '0;
    logic        rs_valid = 1'b0;
    logic        sched_request = 1'b0;
    logic [15:0] sched_word = '0;
    logic        sched_acknowledge;
    logic        fifo_write;
    logic [32:0] fifo_wdata;
    logic [15:0] count;
    logic        passed_pulse;
    logic        marked_pulse;
    logic        smp_active;

    logic [31:0] cases_words [0:255];
    string       cases;
    int          errors = 0;
    int          written = 0;
    int          marks = 0;
    int          passes = 0;
    int          marked_pulses = 0;
    int          last_mark = -1;
    int          taken_count = -1;

    always #6.9444 clk = ~clk;

    burst_timer u_burst_timer (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .run(run),
        .dsp_active_at_smp(dsp_active_at_smp),
        .rs_i(rs_i),
        .rs_q(rs_q),
        .rs_valid(rs_valid),
        .sched_request(sched_request),
        .sched_word(sched_word),
        .sched_acknowledge(sched_acknowledge),
        .fifo_write(fifo_write),
        .fifo_wdata(fifo_wdata),
        .count(count),
        .passed_pulse(passed_pulse),
        .marked_pulse(marked_pulse),
        .smp_active(smp_active)
    );

    function automatic bit rule_passed(input logic [15:0] count_next, input logic [15:0] word);
        logic [15:0] distance;
        distance = count_next - (word - 16'd2);
        return (distance >= 16'd1) && (distance <= 16'd4096);
    endfunction

    // Watch the FIFO writes and pulses
    always @(negedge clk) begin
        if (fifo_write) begin
            if (fifo_wdata[31:0] !== {16'(written), ~16'(written)}) begin
                errors++;
                $error("write %0d carries %h", written, fifo_wdata[31:0]);
            end
            if (fifo_wdata[32]) begin
                marks++;
                last_mark = written;
            end
            written++;
            if (count !== 16'(written)) begin
                errors++;
                $error("count %0d after %0d samples", count, written);
            end
        end
        if (passed_pulse) begin
            passes++;
        end
        if (marked_pulse) begin
            marked_pulses++;
        end
    end

    // Note the count at each take
    always @(posedge clk) begin
        if (u_burst_timer.take) begin
            taken_count = u_burst_timer.count;
        end
    end

    // Drive resampled samples, numbered from the run start
    int produced = 0;

    task automatic produce(input int samples);
        for (int n = 0; n < samples; n++) begin
            rs_valid = 1'b1;
            rs_i = 16'(produced);
            rs_q = ~16'(produced);
            produced++;
            @(negedge clk);
        end
        rs_valid = 1'b0;
    endtask

    task automatic restart();
        run = 1'b0;
        repeat (3) @(negedge clk);
        if (count !== 16'd0) begin
            errors++;
            $error("count %0d while run is low", count);
        end
        run = 1'b1;
        produced = 0;
        written = 0;
        marks = 0;
        last_mark = -1;
        @(negedge clk);
    endtask

    // Offer a word and wait for the acknowledge, with a timeout in cycles
    task automatic offer(input logic [15:0] word, input int timeout, output bit acknowledged);
        sched_word = word;
        sched_request = 1'b1;
        acknowledged = 1'b0;
        for (int n = 0; n < timeout; n++) begin
            @(negedge clk);
            if (sched_acknowledge) begin
                acknowledged = 1'b1;
                break;
            end
        end
    endtask

    task automatic withdraw();
        sched_request = 1'b0;
        while (sched_acknowledge) begin
            @(negedge clk);
        end
    endtask

    task automatic expect_true(input bit condition, input string message);
        if (!condition) begin
            errors++;
            $error("%s", message);
        end
    endtask

    initial begin
        int case_total;
        int count_next;
        int word;
        int passed;
        int marked;
        int passes_before;
        int pulses_before;
        bit acknowledged;

        if (!$value$plusargs("cases=%s", cases)) begin
            cases = "tests/cases/units";
        end
        $readmemh({cases, "/burst_timer_cases.hex"}, cases_words);

        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        repeat (2) @(negedge clk);

        // Model cases with the samples held during the handshake
        case_total = cases_words[0];
        for (int c = 0; c < case_total; c++) begin
            count_next = cases_words[1 + 4 * c];
            word = cases_words[2 + 4 * c];
            passed = cases_words[3 + 4 * c];
            marked = cases_words[4 + 4 * c];
            restart();
            produce(count_next);
            passes_before = passes;
            pulses_before = marked_pulses;
            offer(16'(word), 20, acknowledged);
            expect_true(acknowledged, $sformatf("case %0d: no acknowledge", c));
            withdraw();
            expect_true((passes - passes_before) == passed, $sformatf("case %0d: passed pulses %0d", c, passes - passes_before));
            if (passed) begin
                produce(300);
                expect_true(marks == 0, $sformatf("case %0d: passed word marked sample %0d", c, last_mark));
            end else begin
                produce(marked - count_next + 4);
                expect_true(marks == 1 && last_mark == marked, $sformatf("case %0d: marks %0d, last at %0d, expected %0d", c, marks, last_mark, marked));
                expect_true(marked_pulses - pulses_before == 1, $sformatf("case %0d: marked pulses %0d", c, marked_pulses - pulses_before));
            end
            $display("case %0d: count %0d word %0d %s, %0d errors", c, count_next, word, passed ? "passed" : "armed", errors);
        end

        // Words taken while samples flow every cycle
        for (int offset = -3; offset <= 6; offset++) begin
            restart();
            produce(50);
            word = 52 + offset;
            fork
                produce(200);
                begin
                    offer(16'(word), 20, acknowledged);
                    withdraw();
                end
            join
            expect_true(acknowledged, $sformatf("offset %0d: no acknowledge", offset));
            if (rule_passed(16'(taken_count), 16'(word))) begin
                expect_true(marks == 0, $sformatf("offset %0d: passed word marked", offset));
            end else begin
                expect_true(marks == 1 && last_mark == word - 2, $sformatf("offset %0d: mark at %0d", offset, last_mark));
            end
            $display("flowing word %0d: taken at count %0d, marks %0d at %0d, %0d errors", word, taken_count, marks, last_mark, errors);
        end

        // A second word waits for the armed slot
        restart();
        produce(10);
        offer(16'd112, 20, acknowledged);
        withdraw();
        offer(16'd202, 20, acknowledged);
        expect_true(!acknowledged, "second word taken while the slot was full");
        produce(105);
        expect_true(sched_acknowledge, "second word not taken after the mark");
        withdraw();
        produce(100);
        expect_true(marks == 2 && last_mark == 200, $sformatf("slot test: marks %0d, last at %0d", marks, last_mark));
        $display("armed slot: %0d marks, last at %0d, %0d errors", marks, last_mark, errors);

        // No words while the dsp side is inactive, and the armed word is dropped
        restart();
        dsp_active_at_smp = 1'b0;
        offer(16'd100, 20, acknowledged);
        expect_true(!acknowledged, "word taken while the dsp side was inactive");
        dsp_active_at_smp = 1'b1;
        repeat (4) @(negedge clk);
        expect_true(sched_acknowledge, "word not taken after the dsp side came back");
        withdraw();
        produce(20);
        dsp_active_at_smp = 1'b0;
        @(negedge clk);
        dsp_active_at_smp = 1'b1;
        produce(200);
        expect_true(marks == 0, "armed word survived the dsp side going inactive");
        $display("dsp inactive: %0d marks, %0d errors", marks, errors);

        // Clearing run drops the armed word
        restart();
        offer(16'd50, 20, acknowledged);
        withdraw();
        produce(10);
        run = 1'b0;
        @(negedge clk);
        expect_true(!smp_active, "smp_active high after run cleared");
        restart();
        produce(100);
        expect_true(marks == 0, "armed word survived run clearing");
        $display("run cleared: %0d marks, %0d errors", marks, errors);

        // Reset returns the acknowledge to idle
        sched_word = 16'd500;
        sched_request = 1'b1;
        repeat (5) @(negedge clk);
        expect_true(sched_acknowledge, "no acknowledge before reset");
        rst_n = 1'b0;
        #1;
        expect_true(!sched_acknowledge && count == 0 && !smp_active, "reset left state behind");
        sched_request = 1'b0;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;

        if (errors == 0) begin
            $display("burst_timer_tb PASS");
        end else begin
            $error("burst_timer_tb FAIL: %0d errors", errors);
        end
        $finish;
    end

endmodule
