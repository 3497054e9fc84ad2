// Burst buffer unit test

`timescale 1ns/1ps

module burst_buffer_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  logic        write = 1'b0;
  logic        write_bank = 1'b0;
  logic [1:0]  write_phase = 2'd0;
  logic [8:0]  write_address = 9'd0;
  logic [31:0] write_data = 32'h0;
  logic        est_read = 1'b0;
  logic        est_bank = 1'b0;
  logic [1:0]  est_phase = 2'd0;
  logic [8:0]  est_address = 9'd0;
  logic [31:0] est_rdata;
  logic        est_rvalid;
  logic        trk_read = 1'b0;
  logic        trk_bank = 1'b0;
  logic [1:0]  trk_phase = 2'd0;
  logic [8:0]  trk_address = 9'd0;
  logic [31:0] trk_rdata;
  logic        trk_rvalid;

  int cycle = 0;
  int errors = 0;
  int checked = 0;
  int issue_cycle [$];
  logic [31:0] issue_data [$];

  always #6.25 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  burst_buffer u_burst_buffer (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .write         (write),
    .write_bank    (write_bank),
    .write_phase   (write_phase),
    .write_address (write_address),
    .write_data    (write_data),
    .est_read      (est_read),
    .est_bank      (est_bank),
    .est_phase     (est_phase),
    .est_address   (est_address),
    .est_rdata     (est_rdata),
    .est_rvalid    (est_rvalid),
    .trk_read      (trk_read),
    .trk_bank      (trk_bank),
    .trk_phase     (trk_phase),
    .trk_address   (trk_address),
    .trk_rdata     (trk_rdata),
    .trk_rvalid    (trk_rvalid)
  );

  function automatic logic [31:0] word_at(input logic bank, input logic [1:0] phase, input logic [8:0] address);
    return {4'hA, 3'd0, bank, 6'd0, phase, 7'd0, address};
  endfunction

  // Check each read exactly three cycles after it was issued
  always @(posedge clk) begin
    if (est_read || trk_read) begin
      issue_cycle.push_back(cycle);
    end
    if (est_rvalid || trk_rvalid) begin
      int issued;
      logic [31:0] expected_word;
      logic [31:0] data;
      issued = issue_cycle.pop_front();
      expected_word = issue_data.pop_front();
      data = est_rvalid ? est_rdata : trk_rdata;
      if (cycle - issued != 3) begin
        $display("FAIL latency %0d cycles", cycle - issued);
        errors++;
      end
      if (data !== expected_word) begin
        $display("FAIL read %h, expected %h", data, expected_word);
        errors++;
      end
      checked++;
    end
  end

  task automatic read_word(input logic tracker, input logic bank, input logic [1:0] phase, input logic [8:0] address);
    @(negedge clk);
    est_read = !tracker;
    trk_read = tracker;
    est_bank = bank;
    trk_bank = bank;
    est_phase = phase;
    trk_phase = phase;
    est_address = address;
    trk_address = address;
    issue_data.push_back(word_at(bank, phase, address));
  endtask

  initial begin
    $display("burst_buffer: reset");
    #3 rst_n = 1'b0;
    #50 rst_n = 1'b1;

    $display("burst_buffer: fill both banks");
    for (int b = 0; b < 2; b++) begin
      for (int a = 0; a < 512; a++) begin
        for (int p = 0; p < 4; p++) begin
          @(negedge clk);
          write = 1'b1;
          write_bank = b[0];
          write_phase = p[1:0];
          write_address = a[8:0];
          write_data = word_at(b[0], p[1:0], a[8:0]);
        end
      end
    end
    @(negedge clk);
    write = 1'b0;

    $display("burst_buffer: back-to-back reads on both ports");
    for (int k = 0; k < 200; k++) begin
      read_word(k[0], k[1], k[3:2], 9'(k * 37));
    end
    @(negedge clk);
    est_read = 1'b0;
    trk_read = 1'b0;

    $display("burst_buffer: land in one bank while reading the other");
    for (int k = 0; k < 64; k++) begin
      read_word(1'b0, 1'b1, k[1:0], 9'(k * 5));
      write = 1'b1;
      write_bank = 1'b0;
      write_phase = k[1:0];
      write_address = 9'(k + 100);
      write_data = word_at(1'b0, k[1:0], 9'(k + 100));
    end
    @(negedge clk);
    est_read = 1'b0;
    write = 1'b0;
    repeat (6) @(negedge clk);

    if (checked != 264) begin
      $display("FAIL %0d reads checked, expected 264", checked);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS burst_buffer_tb (%0d reads)", checked);
    end else begin
      $error("burst_buffer_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
