// Sample FIFO unit testbench
`timescale 1ns / 1ps

module sample_fifo_tb;

    logic        write_clk = 1'b0;
    logic        read_clk = 1'b0;
    logic        write_rst_n = 1'b0;
    logic        read_rst_n = 1'b0;
    logic        scan_en = 1'b0;
    logic        write = 1'b0;
    logic [32:0] wdata = '0;
    logic        read = 1'b0;
    logic [32:0] rdata;
    logic        empty;

    int          sequence_written = 0;
    int          last_read = -1;
    int          reads = 0;
    int          gaps = 0;
    int          errors = 0;
    int          write_density = 88;
    int          read_density = 100;
    bit          contiguous = 1'b1;

    always #6.9444 write_clk = ~write_clk;
    always #6.25 read_clk = ~read_clk;

    sample_fifo u_sample_fifo (
        .scan_en(scan_en),
        .write_clk(write_clk),
        .write_rst_n(write_rst_n),
        .write(write),
        .wdata(wdata),
        .read_clk(read_clk),
        .read_rst_n(read_rst_n),
        .read(read),
        .rdata(rdata),
        .empty(empty)
    );

    // Write numbered words at up to 8 of 9 cycles
    initial begin
        forever begin
            @(negedge write_clk);
            write = 1'b0;
            if (($urandom % 100) < write_density) begin
                write = 1'b1;
                wdata = {^32'(sequence_written), 32'(sequence_written)};
                sequence_written = sequence_written + 1;
            end
        end
    end

    // Read and check order
    // Decide and check at the falling edge, where the FIFO holds the state that the next rising edge acts on.
    always @(negedge read_clk) begin
        read = ($urandom % 100) < read_density;
        if (read && !empty) begin
            if (rdata[32] !== ^rdata[31:0] || int'(rdata[31:0]) <= last_read || int'(rdata[31:0]) >= sequence_written) begin
                errors++;
                $error("read %h after %0d, %0d written", rdata, last_read, sequence_written);
            end else if (int'(rdata[31:0]) != last_read + 1 && last_read >= 0) begin
                gaps++;
                if (contiguous) begin
                    errors++;
                    $error("word %0d follows %0d", rdata[31:0], last_read);
                end
            end
            last_read = int'(rdata[31:0]);
            reads++;
        end
    end

    task automatic settle(input int cycles);
        repeat (cycles) @(posedge read_clk);
    endtask

    task automatic expect_true(input bit condition, input string message);
        if (!condition) begin
            errors++;
            $error("%s", message);
        end
    endtask

    initial begin
        int reads_before;

        // Release both resets
        #100;
        write_rst_n = 1'b1;
        #37;
        read_rst_n = 1'b1;

        // Stream with the reader always ready
        settle(4000);
        expect_true(reads > 3000, $sformatf("only %0d reads", reads));
        $display("stream: %0d reads, %0d errors", reads, errors);

        // Stall the reader so that the FIFO fills and drops words
        contiguous = 1'b0;
        read_density = 30;
        settle(2000);
        read_density = 100;
        settle(200);
        $display("stalled reader: %0d reads, %0d gaps, %0d errors", reads, gaps, errors);

        // Reset the write side alone in mid-traffic
        write_rst_n = 1'b0;
        settle(5);
        expect_true(empty, "FIFO not empty after a write reset");
        #400;
        write_rst_n = 1'b1;
        settle(300);
        reads_before = reads;
        contiguous = 1'b1;
        settle(2000);
        expect_true(reads - reads_before > 1500, "no traffic after the write reset");
        $display("write reset: %0d reads, %0d errors", reads, errors);

        // Reset the read side alone in mid-traffic
        contiguous = 1'b0;
        read_rst_n = 1'b0;
        #1;
        expect_true(empty, "FIFO not empty in a read reset");
        #400;
        read_rst_n = 1'b1;
        settle(300);
        reads_before = reads;
        contiguous = 1'b1;
        settle(2000);
        expect_true(reads - reads_before > 1500, "no traffic after the read reset");
        $display("read reset: %0d reads, %0d errors", reads, errors);

        // Reset both sides together
        contiguous = 1'b0;
        write_rst_n = 1'b0;
        read_rst_n = 1'b0;
        #400;
        read_rst_n = 1'b1;
        #50;
        write_rst_n = 1'b1;
        settle(300);
        reads_before = reads;
        contiguous = 1'b1;
        settle(2000);
        expect_true(reads - reads_before > 1500, "no traffic after both resets");
        $display("both resets: %0d reads, %0d gaps, %0d errors", reads, gaps, errors);

        if (errors == 0) begin
            $display("sample_fifo_tb PASS: %0d reads", reads);
        end else begin
            $error("sample_fifo_tb FAIL: %0d errors", errors);
        end
        $finish;
    end

endmodule
