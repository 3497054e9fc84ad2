// Back-end unit bench

`timescale 1ns / 1ps

module back_end_tb;

  localparam int SAMPLES = 32;
  localparam int EXPECTED = SAMPLES + 2048;
  localparam int BEATS = EXPECTED + 16;
  localparam int SOFT = BEATS + 256;
  localparam int WORDS = SOFT + 512;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  always #6.25 clk = ~clk;

  logic [31:0] words [0:1][0:WORDS-1];
  logic [31:0] loaded [0:WORDS-1];
  string       case_file [0:1];
  int          bursts;
  logic        bank = 1'b0;
  logic        symbol_bank = 1'b0;
  logic        beat_bank = 1'b0;
  int          stall_percent;
  int          seed;
  int          failures = 0;
  int          cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Configuration and expected values
  logic [8:0]   preamble_length;
  logic [11:0]  loop_gain;
  logic [511:0] pattern;
  logic [31:0]  energy [0:3];
  logic         demod_start = 1'b0;

  // Unit outputs
  logic [1:0]  phase_select;
  logic        phase_valid;
  logic        est_read;
  logic        est_bank;
  logic [1:0]  est_phase;
  logic [8:0]  est_address;
  logic [31:0] est_rdata;
  logic        est_rvalid;
  logic        done;
  logic [23:0] frequency;
  logic [23:0] phase0;
  logic [15:0] soft_scale;
  logic        trk_read;
  logic        trk_bank;
  logic [1:0]  trk_phase;
  logic [8:0]  trk_address;
  logic [31:0] trk_rdata;
  logic        trk_rvalid;
  logic        symbol_valid;
  logic [7:0]  soft_i;
  logic [7:0]  soft_q;
  logic        symbol_last;
  logic        symbol_ready;
  logic        bank_release;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tready = 1'b0;

  timing_recovery u_timing_recovery (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .demod_start  (demod_start),
    .energy0      (energy[0]),
    .energy1      (energy[1]),
    .energy2      (energy[2]),
    .energy3      (energy[3]),
    .phase_select (phase_select),
    .phase_valid  (phase_valid)
  );

  freq_estimator u_freq_estimator (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .start           (phase_valid),
    .bank            (bank),
    .phase_select    (phase_select),
    .preamble_length (preamble_length),
    .pattern         (pattern),
    .est_read        (est_read),
    .est_bank        (est_bank),
    .est_phase       (est_phase),
    .est_address     (est_address),
    .est_rdata       (est_rdata),
    .est_rvalid      (est_rvalid),
    .done            (done),
    .frequency       (frequency),
    .phase0          (phase0),
    .soft_scale      (soft_scale)
  );

  phase_tracker u_phase_tracker (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .start           (done),
    .bank            (bank),
    .phase_select    (phase_select),
    .preamble_length (preamble_length),
    .frequency       (frequency),
    .phase0          (phase0),
    .soft_scale      (soft_scale),
    .loop_gain       (loop_gain),
    .trk_read        (trk_read),
    .trk_bank        (trk_bank),
    .trk_phase       (trk_phase),
    .trk_address     (trk_address),
    .trk_rdata       (trk_rdata),
    .trk_rvalid      (trk_rvalid),
    .symbol_valid    (symbol_valid),
    .soft_i          (soft_i),
    .soft_q          (soft_q),
    .symbol_last     (symbol_last),
    .symbol_ready    (symbol_ready),
    .bank_release    (bank_release)
  );

  stream_out u_stream_out (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .symbol_valid  (symbol_valid),
    .soft_i        (soft_i),
    .soft_q        (soft_q),
    .symbol_last   (symbol_last),
    .symbol_ready  (symbol_ready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready)
  );

  // Second timing recovery for the tie patterns
  logic        tie_start = 1'b0;
  logic [31:0] tie_energy [0:3];
  logic [1:0]  tie_select;
  logic        tie_valid;

  timing_recovery u_tie_check (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .demod_start  (tie_start),
    .energy0      (tie_energy[0]),
    .energy1      (tie_energy[1]),
    .energy2      (tie_energy[2]),
    .energy3      (tie_energy[3]),
    .phase_select (tie_select),
    .phase_valid  (tie_valid)
  );

  // Burst buffer read ports, three cycles of latency
  logic [12:0] est_pipe [0:1];
  logic [12:0] trk_pipe [0:1];

  function automatic logic [31:0] buffer_word(input logic [12:0] request);
    return words[request[11]][SAMPLES + 4 * request[8:0] + request[10:9]];
  endfunction

  always @(posedge clk) begin
    est_pipe[0] <= {est_read, est_bank, est_phase, est_address};
    est_pipe[1] <= est_pipe[0];
    est_rvalid <= est_pipe[1][12];
    est_rdata <= est_pipe[1][12] ? buffer_word(est_pipe[1]) : 32'hx;
    trk_pipe[0] <= {trk_read, trk_bank, trk_phase, trk_address};
    trk_pipe[1] <= trk_pipe[0];
    trk_rvalid <= trk_pipe[1][12];
    trk_rdata <= trk_pipe[1][12] ? buffer_word(trk_pipe[1]) : 32'hx;
  end

  // Check the read ports
  always @(posedge clk) begin
    if (rst_n) begin
      if (est_read && trk_read) begin
        $display("FAIL both read ports active at cycle %0d", cycle);
        failures++;
      end
      if (est_read && (est_bank !== bank || est_address >= preamble_length)) begin
        $display("FAIL estimator read bank %0b address %0d", est_bank, est_address);
        failures++;
      end
      if (trk_read && (trk_bank !== bank || trk_address < preamble_length)) begin
        $display("FAIL tracker read bank %0b address %0d", trk_bank, trk_address);
        failures++;
      end
    end
  end

  // Check each unit's results
  int symbol_count = 0;
  int beat_count = 0;
  int symbol_total = 0;
  int beat_total = 0;
  int release_count = 0;
  int first_symbol_cycle = -1;
  int last_symbol_cycle = -1;
  int widest_gap = 0;
  int start_cycle = 0;
  int release_cycle = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (phase_valid) begin
        if (phase_select !== words[bank][EXPECTED + 4][1:0]) begin
          $display("FAIL phase_select %0d, expected %0d", phase_select, words[bank][EXPECTED + 4]);
          failures++;
        end
      end
      if (done) begin
        $display("estimator done at cycle %0d: frequency %06x phase0 %06x soft_scale %04x",
                 cycle - start_cycle, frequency, phase0, soft_scale);
        if (frequency !== words[bank][EXPECTED + 5][23:0] || phase0 !== words[bank][EXPECTED + 6][23:0]
            || soft_scale !== words[bank][EXPECTED + 7][15:0]) begin
          $display("FAIL estimator, expected frequency %06x phase0 %06x soft_scale %04x",
                   words[bank][EXPECTED + 5][23:0], words[bank][EXPECTED + 6][23:0], words[bank][EXPECTED + 7][15:0]);
          failures++;
        end
      end
      if (symbol_valid && symbol_ready) begin
        if ({soft_q, soft_i} !== words[symbol_bank][SOFT + symbol_count][15:0]) begin
          if (failures < 10) begin
            $display("FAIL symbol %0d soft %02x %02x, expected %04x", symbol_count,
                     soft_i, soft_q, words[symbol_bank][SOFT + symbol_count][15:0]);
          end
          failures++;
        end
        if (symbol_last !== (symbol_count == 511 - words[symbol_bank][0])) begin
          $display("FAIL symbol_last %0b at symbol %0d", symbol_last, symbol_count);
          failures++;
        end
        if (first_symbol_cycle < 0) begin
          first_symbol_cycle = cycle;
        end else if (cycle - last_symbol_cycle > widest_gap) begin
          widest_gap = cycle - last_symbol_cycle;
        end
        last_symbol_cycle = cycle;
        symbol_count++;
        if (symbol_last) begin
          symbol_total += symbol_count;
          symbol_count = 0;
          symbol_bank = ~symbol_bank;
        end
      end
      if (m_axis_tvalid && m_axis_tready) begin
        if (m_axis_tdata !== words[beat_bank][BEATS + beat_count]) begin
          if (failures < 10) begin
            $display("FAIL beat %0d %08x, expected %08x", beat_count, m_axis_tdata, words[beat_bank][BEATS + beat_count]);
          end
          failures++;
        end
        if (m_axis_tlast !== (beat_count == words[beat_bank][EXPECTED + 8] - 1)) begin
          $display("FAIL tlast %0b at beat %0d", m_axis_tlast, beat_count);
          failures++;
        end
        beat_count++;
        if (m_axis_tlast) begin
          beat_total += beat_count;
          beat_count = 0;
          beat_bank = ~beat_bank;
        end
      end
      if (bank_release) begin
        release_count++;
        release_cycle = cycle;
      end
    end
  end

  // Hold tvalid until tready
  logic [31:0] held_data;
  logic        held_valid = 1'b0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (held_valid && (!m_axis_tvalid || m_axis_tdata !== held_data)) begin
        $display("FAIL tvalid or tdata changed before tready");
        failures++;
      end
      held_valid <= m_axis_tvalid && !m_axis_tready;
      held_data <= m_axis_tdata;
    end
  end

  // Drive tready
  always @(posedge clk) begin
    if (stall_percent == 0) begin
      m_axis_tready <= 1'b1;
    end else begin
      m_axis_tready <= ($urandom_range(99) >= stall_percent);
    end
  end

  int limit;
  int data_symbols;
  int expected_symbols;
  int expected_beats;

  // Load a burst into its bank and set its configuration
  task automatic begin_burst(input int index);
    $readmemh(case_file[index], loaded);
    words[index] = loaded;
    bank = index[0];
    preamble_length = loaded[0][8:0];
    loop_gain = loaded[1][11:0];
    for (int j = 0; j < 16; j++) begin
      pattern[32 * j +: 32] = loaded[2 + j];
    end
    for (int p = 0; p < 4; p++) begin
      energy[p] = loaded[EXPECTED + p];
    end
    data_symbols = 512 - preamble_length;
    expected_symbols += data_symbols;
    expected_beats += loaded[EXPECTED + 8];
    $display("burst %0d from %s: L=%0d gain=%0d stall=%0d%%", index, case_file[index],
             preamble_length, loop_gain, stall_percent);
    first_symbol_cycle = -1;
    widest_gap = 0;
    #1 demod_start = 1'b1;
    start_cycle = cycle;
    @(posedge clk);
    #1 demod_start = 1'b0;
  endtask

  // Check throughput and time of the burst that just finished
  task automatic finish_burst();
    limit = 20 * 4 * 512;
    while (release_count == 0 && limit > 0) begin
      @(posedge clk);
      limit--;
    end
    release_count = 0;
    $display("demodulation took %0d cycles to bank_release, plan %0d",
             release_cycle - start_cycle, 2 * preamble_length + 4 * data_symbols + 100);
    if (stall_percent == 0) begin
      $display("symbols took %0d cycles for %0d symbols, widest gap %0d",
               last_symbol_cycle - first_symbol_cycle, data_symbols, widest_gap);
      if (last_symbol_cycle - first_symbol_cycle != 4 * (data_symbols - 1) || widest_gap != 4) begin
        $display("FAIL throughput is not one symbol every four cycles");
        failures++;
      end
      if (release_cycle - start_cycle > 2 * preamble_length + 4 * data_symbols + 100) begin
        $display("FAIL demodulation time over plan");
        failures++;
      end
    end
  endtask

  // Try energies drawn from a few values, so that most sets hold ties
  task automatic check_ties();
    int best;
    for (int t = 0; t < 200; t++) begin
      best = 0;
      for (int p = 0; p < 4; p++) begin
        tie_energy[p] = (t < 100) ? $urandom_range(3) : {$urandom_range(3), 30'h3fffffff};
        if (tie_energy[p] > tie_energy[best]) begin
          best = p;
        end
      end
      #1 tie_start = 1'b1;
      @(posedge clk);
      #1 tie_start = 1'b0;
      @(posedge clk);
      #1;
      if (!tie_valid || tie_select != best[1:0]) begin
        if (failures < 10) begin
          $display("FAIL energies %0d %0d %0d %0d gave phase %0d, expected %0d", tie_energy[0],
                   tie_energy[1], tie_energy[2], tie_energy[3], tie_select, best);
        end
        failures++;
      end
    end
    $display("checked 200 energy sets for ties");
  endtask

  // Reset in mid-burst, then check that every output is idle
  task automatic reset_burst(input int delay);
    repeat (delay) @(posedge clk);
    #1 rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #1;
    if (est_read !== 1'b0 || trk_read !== 1'b0 || done !== 1'b0 || symbol_valid !== 1'b0
        || bank_release !== 1'b0 || phase_valid !== 1'b0 || m_axis_tvalid !== 1'b0) begin
      $display("FAIL outputs not idle in reset");
      failures++;
    end
    rst_n = 1'b1;
    symbol_count = 0;
    beat_count = 0;
    symbol_total = 0;
    beat_total = 0;
    symbol_bank = 1'b1;
    beat_bank = 1'b1;
    expected_symbols = 0;
    expected_beats = 0;
    release_count = 0;
    $display("reset %0d cycles into burst 0, which is abandoned", delay);
    repeat (3) @(posedge clk);
  endtask

  int reset_delay;

  initial begin
    if (!$value$plusargs("case=%s", case_file[0])) begin
      $fatal(1, "no +case= given");
    end
    bursts = 1;
    if ($value$plusargs("next=%s", case_file[1])) begin
      bursts = 2;
    end
    if (!$value$plusargs("stall=%d", stall_percent)) begin
      stall_percent = 0;
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    if (!$value$plusargs("reset_at=%d", reset_delay)) begin
      reset_delay = 0;
    end
    if (reset_delay > 0 && bursts < 2) begin
      $fatal(1, "+reset_at needs +next");
    end
    expected_symbols = 0;
    expected_beats = 0;

    // Pulse reset, with a falling edge also from a two-state start
    #1 rst_n = 1'b0;
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    repeat (3) @(posedge clk);

    check_ties();

    // Run the bursts, the second one starting as soon as the bank is released
    for (int b = 0; b < bursts; b++) begin
      begin_burst(b);
      if (b == 0 && reset_delay > 0) begin
        reset_burst(reset_delay);
      end else begin
        finish_burst();
      end
    end

    // Drain the stream
    limit = 20 * 4 * 512;
    while (beat_total < expected_beats && limit > 0) begin
      @(posedge clk);
      limit--;
    end
    repeat (20) @(posedge clk);

    // Report
    if (beat_total != expected_beats || symbol_total != expected_symbols) begin
      $display("FAIL %0d symbols and %0d beats, expected %0d and %0d",
               symbol_total, beat_total, expected_symbols, expected_beats);
      failures++;
    end
    if (release_count != 0) begin
      $display("FAIL extra bank release");
      failures++;
    end
    if (m_axis_tvalid) begin
      $display("FAIL stream not empty at the end");
      failures++;
    end
    if (failures != 0) begin
      $fatal(1, "FAIL %s with %0d failures", case_file[0], failures);
    end
    $display("PASS %s", case_file[0]);
    $finish;
  end

endmodule
