// Burst writer unit test

`timescale 1ns/1ps

module burst_writer_tb;

  localparam int PREAMBLE = 32;

  logic clk = 1'b0;
  logic clk_smp = 1'b0;
  logic rst_n = 1'b1;

  logic        run = 1'b0;
  logic        smp_active_at_dsp = 1'b0;
  logic [15:0] sched_data = 16'h0;
  logic        sched_valid = 1'b0;
  logic        sched_ready;
  logic        sched_request;
  logic [15:0] sched_word;
  logic        sched_acknowledge = 1'b0;
  logic        fifo_read;
  logic [32:0] fifo_rdata = 33'h0;
  logic        fifo_empty = 1'b1;
  logic        write;
  logic        write_bank;
  logic [1:0]  write_phase;
  logic [8:0]  write_address;
  logic [31:0] write_data;
  logic        demod_start;
  logic        demod_bank;
  logic [31:0] energy [4];
  logic        bank_release = 1'b0;
  logic        idle;
  logic        dropped_pulse;
  logic        ignored_pulse;

  logic        est_read = 1'b0;
  logic        est_bank = 1'b0;
  logic [1:0]  est_phase = 2'd0;
  logic [8:0]  est_address = 9'd0;
  logic [31:0] est_rdata;
  logic        est_rvalid;
  logic [31:0] trk_rdata;
  logic        trk_rvalid;

  logic [32:0] fifo [$];
  logic [15:0] timer_words [$];
  logic        timer_slot_free = 1'b1;
  logic        request_at_smp_1 = 1'b0;
  logic        request_at_smp = 1'b0;
  int          dropped = 0;
  int          ignored = 0;
  int          starts = 0;
  logic        started_bank [$];
  int          errors = 0;

  always #6.25 clk = ~clk;
  always #6.944 clk_smp = ~clk_smp;

  burst_writer u_burst_writer (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .run               (run),
    .preamble_length   (9'(PREAMBLE)),
    .smp_active_at_dsp (smp_active_at_dsp),
    .sched_data        (sched_data),
    .sched_valid       (sched_valid),
    .sched_ready       (sched_ready),
    .sched_request     (sched_request),
    .sched_word        (sched_word),
    .sched_acknowledge (sched_acknowledge),
    .fifo_read         (fifo_read),
    .fifo_rdata        (fifo_rdata),
    .fifo_empty        (fifo_empty),
    .write             (write),
    .write_bank        (write_bank),
    .write_phase       (write_phase),
    .write_address     (write_address),
    .write_data        (write_data),
    .demod_start       (demod_start),
    .demod_bank        (demod_bank),
    .energy0           (energy[0]),
    .energy1           (energy[1]),
    .energy2           (energy[2]),
    .energy3           (energy[3]),
    .bank_release      (bank_release),
    .idle              (idle),
    .dropped_pulse     (dropped_pulse),
    .ignored_pulse     (ignored_pulse)
  );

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
    .trk_read      (1'b0),
    .trk_bank      (1'b0),
    .trk_phase     (2'd0),
    .trk_address   (9'd0),
    .trk_rdata     (trk_rdata),
    .trk_rvalid    (trk_rvalid)
  );

  // Model the first-word fall-through FIFO.
  // Pop a little after the edge so that no register samples the next word early.
  task automatic show_head();
    fifo_empty = (fifo.size() == 0);
    fifo_rdata = fifo_empty ? 33'h0 : fifo[0];
  endtask

  always @(posedge clk) begin
    if (fifo_read) begin
      #1;
      void'(fifo.pop_front());
      show_head();
    end
  end

  // Model the burst timer side of the schedule handshake
  always @(posedge clk_smp) begin
    request_at_smp_1 <= sched_request;
    request_at_smp <= request_at_smp_1;
    if (request_at_smp && !sched_acknowledge && timer_slot_free) begin
      timer_words.push_back(sched_word);
      timer_slot_free <= 1'b0;
      sched_acknowledge <= 1'b1;
    end else if (!request_at_smp) begin
      sched_acknowledge <= 1'b0;
    end
  end

  // Count the events
  always @(posedge clk) begin
    if (dropped_pulse) dropped++;
    if (ignored_pulse) ignored++;
    if (demod_start) begin
      starts++;
      started_bank.push_back(demod_bank);
    end
  end

  function automatic logic [31:0] sample_word(input int burst, input int index);
    logic [31:0] mixed;
    mixed = 32'(burst * 7919 + index) * 32'h9E3779B1;
    return mixed;
  endfunction

  function automatic logic [31:0] preamble_energy(input int burst, input int phase);
    logic [31:0] sum = 0;
    for (int s = phase; s < 4 * PREAMBLE; s += 4) begin
      logic signed [11:0] i_high;
      logic signed [11:0] q_high;
      logic [31:0] word;
      word = sample_word(burst, s);
      i_high = word[31:20];
      q_high = word[15:4];
      sum += 32'(i_high * i_high) + 32'(q_high * q_high);
    end
    return sum;
  endfunction

  // Queue a burst behind a few plain samples, with a start in its middle
  task automatic queue_burst(input int burst, input int length, input int extra_start_at);
    for (int k = 0; k < 5; k++) begin
      fifo.push_back({1'b0, 32'hDEAD0000 + 32'(k)});
    end
    for (int s = 0; s < length; s++) begin
      fifo.push_back({(s == 0) || (s == extra_start_at), sample_word(burst, s)});
    end
    show_head();
  endtask

  task automatic wait_drained();
    while (fifo.size() != 0) @(posedge clk);
    repeat (4) @(posedge clk);
  endtask

  task automatic check_energies(input string name, input int burst);
    for (int p = 0; p < 4; p++) begin
      if (energy[p] !== preamble_energy(burst, p)) begin
        $display("FAIL %s: energy %0d is %0d, expected %0d", name, p, energy[p], preamble_energy(burst, p));
        errors++;
      end
    end
  endtask

  task automatic check_bank(input string name, input logic bank, input int burst);
    int mismatches = 0;
    for (int s = 0; s < 2048; s++) begin
      @(negedge clk);
      est_read = 1'b1;
      est_bank = bank;
      est_phase = s[1:0];
      est_address = s[10:2];
      if (s >= 3) begin
        if (!est_rvalid || est_rdata !== sample_word(burst, s - 3)) mismatches++;
      end
    end
    @(negedge clk);
    est_read = 1'b0;
    for (int s = 2048; s < 2051; s++) begin
      if (!est_rvalid || est_rdata !== sample_word(burst, s - 3)) mismatches++;
      @(negedge clk);
    end
    if (mismatches != 0) begin
      $display("FAIL %s: %0d words differ", name, mismatches);
      errors++;
    end else begin
      $display("%s: 2048 words match", name);
    end
  endtask

  task automatic expect_value(input string name, input int value, input int expected);
    if (value != expected) begin
      $display("FAIL %s: %0d, expected %0d", name, value, expected);
      errors++;
    end
  endtask

  task automatic expect_bit(input string name, input logic value, input logic expected);
    if (value !== expected) begin
      $display("FAIL %s: %b, expected %b", name, value, expected);
      errors++;
    end
  endtask

  task automatic send_word(input logic [15:0] word);
    @(negedge clk);
    while (!sched_ready) @(negedge clk);
    sched_data = word;
    sched_valid = 1'b1;
    @(negedge clk);
    sched_valid = 1'b0;
  endtask

  initial begin
    $display("burst_writer: reset");
    #3 rst_n = 1'b0;
    #50 rst_n = 1'b1;
    repeat (4) @(negedge clk);
    expect_bit("sched_ready after reset", sched_ready, 1'b0);
    smp_active_at_dsp = 1'b1;
    repeat (2) @(negedge clk);
    expect_bit("sched_ready with run clear", sched_ready, 1'b0);
    run = 1'b1;
    @(negedge clk);
    expect_bit("sched_ready with run set", sched_ready, 1'b1);
    expect_bit("idle", idle, 1'b1);

    $display("burst_writer: schedule words");
    send_word(16'h1234);
    send_word(16'h5678);
    repeat (40) @(negedge clk);
    expect_value("words at the timer", timer_words.size(), 1);
    expect_bit("sched_ready with both slots full", sched_ready, 1'b0);
    timer_slot_free = 1'b1;
    repeat (40) @(negedge clk);
    expect_value("words at the timer", timer_words.size(), 2);
    expect_bit("sched_ready with the slot free", sched_ready, 1'b1);
    if (timer_words[0] != 16'h1234 || timer_words[1] != 16'h5678) begin
      $display("FAIL words %h %h", timer_words[0], timer_words[1]);
      errors++;
    end

    $display("burst_writer: land a burst with a second start inside it");
    queue_burst(1, 2048, 700);
    wait_drained();
    expect_value("demod starts", starts, 1);
    expect_value("ignored starts", ignored, 1);
    expect_bit("bank of first burst", started_bank[0], 1'b0);
    check_energies("first burst", 1);
    check_bank("first burst in bank 0", 1'b0, 1);
    expect_bit("idle while demodulating", idle, 1'b0);

    $display("burst_writer: fill the second bank and drop a third burst");
    queue_burst(2, 2048, -1);
    queue_burst(3, 100, -1);
    wait_drained();
    expect_value("demod starts", starts, 1);
    expect_value("dropped starts", dropped, 1);
    check_energies("first burst held", 1);
    @(negedge clk) bank_release = 1'b1;
    @(negedge clk) bank_release = 1'b0;
    repeat (3) @(negedge clk);
    expect_value("demod starts after release", starts, 2);
    expect_bit("bank of second burst", started_bank[1], 1'b1);
    check_energies("second burst", 2);
    check_bank("second burst in bank 1", 1'b1, 2);

    $display("burst_writer: stop the sample side while landing");
    timer_slot_free = 1'b0;
    send_word(16'h9ABC);
    queue_burst(4, 1000, -1);
    wait_drained();
    repeat (20) @(negedge clk);
    expect_bit("request before stop", sched_request, 1'b1);
    smp_active_at_dsp = 1'b0;
    repeat (2) @(negedge clk);
    expect_bit("request after stop", sched_request, 1'b0);
    expect_bit("sched_ready after stop", sched_ready, 1'b0);
    @(negedge clk) bank_release = 1'b1;
    @(negedge clk) bank_release = 1'b0;
    repeat (3) @(negedge clk);
    expect_bit("idle after abort and release", idle, 1'b1);
    expect_value("demod starts", starts, 2);
    smp_active_at_dsp = 1'b1;
    timer_slot_free = 1'b1;
    repeat (40) @(negedge clk);
    expect_value("words at the timer", timer_words.size(), 2);
    expect_bit("sched_ready after restart", sched_ready, 1'b1);

    $display("burst_writer: land again after the abort");
    queue_burst(5, 2048, -1);
    wait_drained();
    expect_value("demod starts", starts, 3);
    expect_bit("bank of fifth burst", started_bank[2], 1'b0);
    check_energies("fifth burst", 5);

    if (errors == 0) begin
      $display("PASS burst_writer_tb");
    end else begin
      $error("burst_writer_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
