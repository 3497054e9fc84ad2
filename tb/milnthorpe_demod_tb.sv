// milnthorpe_demod testbench

`timescale 1ns / 1ps

module milnthorpe_demod_tb;

  // Script operations
  localparam logic [7:0] OP_LIMIT        = 8'h00;
  localparam logic [7:0] OP_RING_WRITE   = 8'h01;
  localparam logic [7:0] OP_RING_READ    = 8'h02;
  localparam logic [7:0] OP_RING_RAW     = 8'h03;
  localparam logic [7:0] OP_RING_SYNC    = 8'h04;
  localparam logic [7:0] OP_SAMPLES      = 8'h10;
  localparam logic [7:0] OP_VALID        = 8'h11;
  localparam logic [7:0] OP_SCHEDULE     = 8'h20;
  localparam logic [7:0] OP_SCHEDULE_HOLD = 8'h21;
  localparam logic [7:0] OP_SCHED_READY  = 8'h22;
  localparam logic [7:0] OP_TREADY       = 8'h30;
  localparam logic [7:0] OP_BEATS        = 8'h31;
  localparam logic [7:0] OP_RESUME       = 8'h32;
  localparam logic [7:0] OP_LATENCY      = 8'h33;
  localparam logic [7:0] OP_RESET        = 8'h40;
  localparam logic [7:0] OP_RESET_SWEEP  = 8'h41;
  localparam logic [7:0] OP_CLOCK        = 8'h42;
  localparam logic [7:0] OP_TEST_MODE    = 8'h43;
  localparam logic [7:0] OP_WAIT         = 8'h50;
  localparam logic [7:0] OP_NOTE         = 8'h51;
  localparam logic [7:0] OP_CYCLES       = 8'h52;
  localparam logic [7:0] OP_FIGURE       = 8'h53;
  localparam logic [7:0] OP_END          = 8'hFF;

  localparam int SCRIPT_DEPTH = 8192;
  localparam int SAMPLE_DEPTH = 262144;
  localparam int BEAT_DEPTH = 16384;

  localparam logic [7:0] STATUS_OK = 8'h80;

  // Minimum reset lengths (ns)
  localparam real DSP_RESET_NS = 400.0;
  localparam real SMP_RESET_NS = 400.0;
  localparam real RING_RESET_NS = 100.0;

  // Half periods (ns)
  localparam real SMP_HALF_NS = 6.944;
  localparam real SCAN_HALF_NS = 20.0;

  // Ports
  logic        clk_smp;
  logic        smp_rst_n;
  logic [11:0] smp_i;
  logic [11:0] smp_q;
  logic        smp_valid;
  logic        clk_dsp;
  logic        dsp_rst_n;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tready;
  logic [15:0] sched_data;
  logic        sched_valid;
  logic        sched_ready;
  logic        clk_ring;
  logic        ring_rst_n;
  logic [7:0]  ring_in_data;
  logic        ring_in_valid;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  logic        scan_clk;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  milnthorpe_demod dut (
    .clk_smp        (clk_smp),
    .smp_rst_n      (smp_rst_n),
    .smp_i          (smp_i),
    .smp_q          (smp_q),
    .smp_valid      (smp_valid),
    .clk_dsp        (clk_dsp),
    .dsp_rst_n      (dsp_rst_n),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tready  (m_axis_tready),
    .sched_data     (sched_data),
    .sched_valid    (sched_valid),
    .sched_ready    (sched_ready),
    .clk_ring       (clk_ring),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_clk       (scan_clk),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Test data
  // A script row is {operation, a, b, c}, 8 + 3 x 32 bits, as tests/cases/gen_cases.py writes it.
  logic [103:0] script [SCRIPT_DEPTH];
  logic [24:0]  samples [SAMPLE_DEPTH];
  logic [35:0]  beats [BEAT_DEPTH];

  string test_name;
  int unsigned seed;
  int errors;
  int unsigned sample_index;
  int unsigned beat_index;

  // Errors and the end of a run
  bit finished;
  bit checking;

  task automatic fail(input string message);
    if (finished)
      return;
    errors++;
    if (errors <= 20)
      $display("%t ERROR %s", $realtime, message);
  endtask

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    if (errors == 0) begin
      $display("%t %s: %0d beats checked", $realtime, test_name, beat_index);
      $display("BENCH PASS");
    end else begin
      $display("%t %s: %0d errors", $realtime, test_name, errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Clocks
  // clk_dsp's half period is rounded to the picosecond, so its period is exactly dsp_period_ps.
  real dsp_half_ns = 6.25;
  longint dsp_period_ps = 12500;
  real smp_half_ns = SMP_HALF_NS;
  real ring_half_ns = 50.0;
  real dsp_edge_ns = 0.0;
  real dsp_rise_ns = 0.0;
  real smp_edge_ns = 0.0;
  real ring_edge_ns = 0.0;

  // A run can move the next rising edge of clk_smp or clk_ring to a later
  // time by stretching the low phase before it. The clock keeps its period
  // from that edge on, which places it exactly against clk_dsp.
  real smp_rise_at_ns = 0.0;
  real ring_rise_at_ns = 0.0;
  bit  dsp_running = 1'b1;
  bit  smp_running = 1'b1;
  longint unsigned dsp_cycle;

  initial begin
    real period_ns;
    clk_dsp = 1'b0;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      dsp_period_ps = 2 * longint'(period_ns * 500.0);
      dsp_half_ns = real'(dsp_period_ps / 2) / 1000.0;
    end
    #0.7;
    forever begin
      #(dsp_half_ns);
      if (dsp_running || clk_dsp) begin
        clk_dsp = ~clk_dsp;
        dsp_edge_ns = $realtime;
        if (clk_dsp)
          dsp_rise_ns = $realtime;
      end
    end
  end

  initial begin
    clk_smp = 1'b0;
    #2.9;
    forever begin
      #(smp_half_ns);
      if (!clk_smp && smp_rise_at_ns > $realtime)
        #(smp_rise_at_ns - $realtime);
      if (smp_running || clk_smp) begin
        clk_smp = ~clk_smp;
        smp_edge_ns = $realtime;
      end
    end
  end

  initial begin
    clk_ring = 1'b0;
    #13.3;
    forever begin
      #(ring_half_ns);
      if (!clk_ring && ring_rise_at_ns > $realtime)
        #(ring_rise_at_ns - $realtime);
      clk_ring = ~clk_ring;
      ring_edge_ns = $realtime;
    end
  end

  // scan_clk runs only while scan_running is set, and always stops low
  bit scan_running = 1'b0;

  initial begin
    scan_clk = 1'b0;
    forever begin
      #(SCAN_HALF_NS);
      if (scan_running)
        scan_clk = 1'b1;
      #(SCAN_HALF_NS);
      scan_clk = 1'b0;
    end
  end

  // Ring frames follow the capture strobe while capture_frames is set, and
  // scan_clk while shift_frames is set, in test mode
  bit   capture_frames = 1'b0;
  bit   shift_frames = 1'b0;
  logic capture_clk = 1'b0;
  logic frame_clk;

  assign frame_clk = capture_frames ? capture_clk : shift_frames ? scan_clk : clk_ring;

  always @(posedge clk_dsp)
    dsp_cycle <= dsp_cycle + 1;

  // Wait until no clock edge is within a nanosecond
  function automatic bit near_edge(input real last_ns, input real half_ns);
    real now_ns;
    now_ns = $realtime;
    return (now_ns - last_ns < 1.0) || (last_ns + half_ns - now_ns < 1.0);
  endfunction

  task automatic wait_quiet();
    while (near_edge(dsp_edge_ns, dsp_half_ns) || near_edge(smp_edge_ns, smp_half_ns)
           || near_edge(ring_edge_ns, ring_half_ns))
      #0.25;
  endtask

  // Sample driver
  // Modes: 0 valid low, 1 from the file, 2 random values that the design must ignore,
  // 3 from the file with smp_valid low in sample_gap_percent of the cycles
  // The script changes these just after a rising edge, so the driver sees them at the next falling edge.
  int sample_mode;
  int unsigned sample_stop;
  int sample_gap_percent;
  bit sample_jump;
  int unsigned sample_jump_index;

  // Marks the clk_smp edge that takes sample latency_index
  bit latency_armed;
  bit latency_edge;
  int unsigned latency_index;

  // A compared measurement has that edge moved to the reference's clk_dsp phase
  bit     latency_compare;
  bit     latency_reference_valid;
  longint latency_reference_phase_ps;

  // Time of the first clk_dsp phase phase_ps at or after the next rising edge of clk_smp
  // Inside a product Verilator takes $realtime in whole nanoseconds, so it is copied to a real first.
  function automatic real smp_rise_at_phase(input longint phase_ps);
    real now_ns;
    longint earliest_ps;
    longint rise_ps;
    now_ns = $realtime;
    earliest_ps = longint'(now_ns * 1000.0) + longint'(smp_half_ns * 1000.0);
    rise_ps = longint'(dsp_rise_ns * 1000.0) + phase_ps;
    if (rise_ps < earliest_ps)
      rise_ps += (earliest_ps - rise_ps + dsp_period_ps - 1) / dsp_period_ps * dsp_period_ps;
    return real'(rise_ps) / 1000.0;
  endfunction

  always @(negedge clk_smp) begin
    if (sample_jump) begin
      sample_index = sample_jump_index;
      sample_jump = 1'b0;
    end
    case (sample_mode)
      1, 3: begin
        if (sample_mode == 3 && $urandom_range(99) < sample_gap_percent) begin
          smp_valid <= 1'b0;
        end else if (samples[sample_index][24] === 1'b1 && sample_index < sample_stop) begin
          if (latency_armed && sample_index == latency_index) begin
            latency_armed = 1'b0;
            latency_edge = 1'b1;
            if (latency_compare && latency_reference_valid)
              smp_rise_at_ns = smp_rise_at_phase(latency_reference_phase_ps);
          end
          smp_valid <= 1'b1;
          smp_i <= samples[sample_index][23:12];
          smp_q <= samples[sample_index][11:0];
          sample_index = sample_index + 1;
        end else begin
          smp_valid <= 1'b0;
        end
      end
      2: begin
        smp_valid <= 1'b1;
        smp_i <= 12'($urandom);
        smp_q <= 12'($urandom);
      end
      default: smp_valid <= 1'b0;
    endcase
  end

  // Stream sink
  // Modes: 0 tready high, 1 low, 2 random with tready_percent high
  // 3 alternates low and high runs of random length up to tready_low_run and tready_high_run
  int tready_mode;
  int tready_percent;
  int tready_low_run;
  int tready_high_run;
  int tready_left;

  always @(negedge clk_dsp) begin
    case (tready_mode)
      0: m_axis_tready <= 1'b1;
      1: m_axis_tready <= 1'b0;
      3: begin
        if (tready_left == 0) begin
          m_axis_tready <= !m_axis_tready;
          tready_left <= m_axis_tready ? $urandom_range(tready_low_run, 1) : $urandom_range(tready_high_run, 1);
        end else begin
          tready_left <= tready_left - 1;
        end
      end
      default: m_axis_tready <= ($urandom_range(99) < tready_percent);
    endcase
  end

  // Stream checker
  logic        hold_pending;
  logic [31:0] hold_data;
  logic        hold_last;
  bit          resume_pending;
  int unsigned resume_index;
  bit          burst_stalled;
  longint unsigned burst_first_cycle;
  int unsigned burst_beats;
  real         worst_cycles_per_symbol;
  int          bursts_measured;

  always @(posedge clk_dsp) begin
    if (!checking) begin
      hold_pending <= 1'b0;
    end else if (resume_pending) begin
      beat_index <= resume_index;
      burst_beats <= 0;
      resume_pending <= 1'b0;
    end else if (dsp_rst_n !== 1'b1) begin
      hold_pending <= 1'b0;
      burst_beats <= 0;
      if (m_axis_tvalid !== 1'b0)
        fail("m_axis_tvalid high while dsp_rst_n is low");
      if (sched_ready !== 1'b0)
        fail("sched_ready high while dsp_rst_n is low");
    end else begin
      if (m_axis_tvalid !== 1'b0 && m_axis_tvalid !== 1'b1)
        fail("m_axis_tvalid unknown");

      // Check that a waiting beat holds
      if (hold_pending) begin
        if (m_axis_tvalid !== 1'b1 || m_axis_tdata !== hold_data || m_axis_tlast !== hold_last)
          fail($sformatf("beat %0d changed while tready was low", beat_index));
      end
      hold_pending <= m_axis_tvalid && !m_axis_tready;
      hold_data <= m_axis_tdata;
      hold_last <= m_axis_tlast;

      if (m_axis_tvalid && !m_axis_tready && burst_beats != 0)
        burst_stalled <= 1'b1;

      // Compare an accepted beat
      if (m_axis_tvalid && m_axis_tready) begin
        if (beats[beat_index][35] !== 1'b1) begin
          fail($sformatf("unexpected beat %0d: %h last %b", beat_index, m_axis_tdata, m_axis_tlast));
        end else if (m_axis_tdata !== beats[beat_index][31:0] || m_axis_tlast !== beats[beat_index][32]) begin
          fail($sformatf("beat %0d: got %h last %b, expected %h last %b", beat_index, m_axis_tdata,
                         m_axis_tlast, beats[beat_index][31:0], beats[beat_index][32]));
        end
        beat_index <= beat_index + 1;

        // Measure the tracker rate over bursts that never stalled
        if (burst_beats == 0) begin
          burst_first_cycle <= dsp_cycle;
          burst_stalled <= 1'b0;
        end
        burst_beats <= m_axis_tlast ? 0 : burst_beats + 1;
        if (m_axis_tlast && burst_beats > 0 && !burst_stalled) begin
          real rate;
          rate = real'(dsp_cycle - burst_first_cycle) / real'(2 * burst_beats);
          if (rate > worst_cycles_per_symbol)
            worst_cycles_per_symbol = rate;
          bursts_measured++;
        end
      end
    end
  end

  // First-beat latency
  // A measurement runs from the clk_smp edge of a burst's last input sample to
  // the first clk_dsp edge with m_axis_tvalid high. The demodulator's intervals
  // are exact, so bursts that reach an idle demodulator at the same clock phase
  // must match within half a clk_dsp period. The sample driver stretches the low
  // phase of clk_smp before the last sample of a compared burst, so that the
  // sample is taken at the reference's phase whatever the clk_dsp period.
  bit     latency_running;
  real    latency_start_ns;
  real    latency_reference_ns;
  longint latency_phase_ps;

  always @(posedge clk_smp) begin
    if (latency_edge) begin
      latency_edge = 1'b0;
      latency_start_ns = $realtime;
      latency_phase_ps = (longint'(latency_start_ns * 1000.0) - longint'(dsp_rise_ns * 1000.0)) % dsp_period_ps;
      latency_running = 1'b1;
      $display("%t last input sample taken %0.3f ns after a rising edge of clk_dsp", $realtime,
               latency_phase_ps / 1000.0);
      if (m_axis_tvalid !== 1'b0)
        fail("stream busy when a latency measurement starts");
      if (latency_compare && latency_reference_valid && latency_phase_ps != latency_reference_phase_ps)
        fail($sformatf("last input sample taken %0.3f ns after a rising edge of clk_dsp, reference %0.3f ns",
                       latency_phase_ps / 1000.0, latency_reference_phase_ps / 1000.0));
    end
  end

  always @(posedge clk_dsp) begin
    if (latency_running && m_axis_tvalid === 1'b1) begin
      real latency_ns;
      latency_running = 1'b0;
      latency_ns = $realtime - latency_start_ns;
      if (!latency_compare) begin
        latency_reference_ns = latency_ns;
        latency_reference_phase_ps = latency_phase_ps;
        latency_reference_valid = 1'b1;
        $display("%t first beat %0.3f ns after the last input sample", $realtime, latency_ns);
      end else begin
        $display("%t first beat %0.3f ns after the last input sample, reference %0.3f ns", $realtime, latency_ns,
                 latency_reference_ns);
        if (!latency_reference_valid || latency_ns - latency_reference_ns >= dsp_half_ns
            || latency_reference_ns - latency_ns >= dsp_half_ns)
          fail($sformatf("first beat %0.3f ns after the last input sample, expected %0.3f ns", latency_ns,
                         latency_reference_ns));
      end
    end
  end

  // Stream outputs change only after a rising edge, never with tready
  logic [33:0] stream_settled;
  logic        stream_settled_valid;

  always @(posedge clk_dsp) begin
    #(1ns);
    stream_settled = {m_axis_tvalid, m_axis_tlast, m_axis_tdata};
    stream_settled_valid = checking && dsp_rst_n === 1'b1;
  end

  always @(negedge clk_dsp) begin
    #(1ns);
    if (stream_settled_valid && checking && dsp_rst_n === 1'b1
        && {m_axis_tvalid, m_axis_tlast, m_axis_tdata} !== stream_settled)
      fail("stream outputs changed between rising edges of clk_dsp");
  end

  // Ring output collector
  // A frame is kept as its length and up to 16 bytes, byte n in bits 8n+7:8n.
  logic [135:0] ring_collect;
  logic [135:0] ring_frame_queue [$];

  always @(posedge frame_clk) begin
    if (!checking && !capture_frames && !shift_frames) begin
      ring_collect = '0;
    end else if (ring_out_valid === 1'b1) begin
      if (ring_collect[135:128] < 16)
        ring_collect[ring_collect[135:128] * 8 +: 8] = ring_out_data;
      ring_collect[135:128] = ring_collect[135:128] + 1;
      if (ring_collect[135:128] == 8) begin
        ring_frame_queue.push_back(ring_collect);
        ring_collect = '0;
      end
    end else begin
      if (ring_out_valid !== 1'b0 && ring_rst_n === 1'b1)
        fail("ring_out_valid unknown");
      if (ring_collect[135:128] != 0)
        ring_frame_queue.push_back(ring_collect);
      ring_collect = '0;
    end
  end

  // Ring frames
  // Every frame sent leaves an expectation, checked in order as frames come back.
  typedef struct packed {
    logic [63:0] frame;
    logic [7:0]  expect_length;
    logic [7:0]  expect_hop;
    logic [7:0]  expect_status;
    logic [31:0] expect_data;
    logic [31:0] mask;
    logic        executed;
  } ring_expect_t;

  ring_expect_t ring_expected [$];
  bit           ring_ignore;

  task automatic ring_send(input logic [63:0] frame, input int length, input int gap);
    for (int n = 0; n < length; n++) begin
      @(negedge frame_clk);
      ring_in_valid = 1'b1;
      ring_in_data = frame[n * 8 +: 8];
    end
    if (gap >= 0) begin
      @(negedge frame_clk);
      ring_in_valid = 1'b0;
      ring_in_data = 8'h00;
      repeat (gap) @(negedge frame_clk);
    end
  endtask

  function automatic string ring_name(input logic [63:0] frame);
    return $sformatf("%s %s 0x%02h", frame[8] ? "write" : "read", frame[9] ? "smp" : "dsp", frame[23:16]);
  endfunction

  always @(posedge frame_clk) begin
    while (ring_frame_queue.size() != 0) begin
      logic [135:0] received;
      ring_expect_t expected;
      received = ring_frame_queue.pop_front();
      if (ring_ignore)
        continue;
      if (ring_expected.size() == 0) begin
        fail($sformatf("ring frame %h came out unasked", received));
        continue;
      end
      expected = ring_expected.pop_front();
      if (received[135:128] != expected.expect_length) begin
        fail($sformatf("ring %s: %0d bytes came back, expected %0d", ring_name(expected.frame),
                       received[135:128], expected.expect_length));
        continue;
      end
      if (received[7:0] !== expected.expect_hop)
        fail($sformatf("ring %s: hop %h came back, expected %h", ring_name(expected.frame), received[7:0],
                       expected.expect_hop));
      if (expected.executed) begin
        if (received[23:8] !== expected.frame[23:8])
          fail($sformatf("ring %s: header came back as %h", ring_name(expected.frame), received[23:8]));
        if (expected.expect_status != 8'h00 && received[63:56] !== expected.expect_status)
          fail($sformatf("ring %s: status %h, expected %h", ring_name(expected.frame), received[63:56],
                         expected.expect_status));
        if (expected.frame[8] && received[55:24] !== expected.frame[55:24])
          fail($sformatf("ring %s: data bytes changed to %h", ring_name(expected.frame), received[55:24]));
        if (!expected.frame[8] && received[63:56] === STATUS_OK
            && (received[55:24] & expected.mask) !== (expected.expect_data & expected.mask))
          fail($sformatf("ring %s: %h, expected %h (mask %h)", ring_name(expected.frame), received[55:24],
                         expected.expect_data, expected.mask));
        if (!expected.frame[8] && received[63:56] !== STATUS_OK && received[55:24] !== 32'h0)
          fail($sformatf("ring %s: status %h with data %h", ring_name(expected.frame), received[63:56],
                         received[55:24]));
      end else begin
        for (int n = 1; n < expected.expect_length; n++)
          if (received[n * 8 +: 8] !== expected.frame[n * 8 +: 8])
            fail($sformatf("forwarded frame %h: byte %0d came back as %h", expected.frame, n,
                           received[n * 8 +: 8]));
      end
    end
  end

  // Access one register through the ring
  task automatic ring_access(input bit write, input logic [7:0] domain, input logic [7:0] address,
                             input logic [31:0] data, input logic [7:0] status, input logic [31:0] mask,
                             input int gap);
    ring_expect_t expected;
    expected.frame = {8'h00, write ? data : 32'h0, address, domain[6:0], write, 8'h00};
    expected.expect_length = 8;
    expected.expect_hop = 8'hFF;
    expected.expect_status = status;
    expected.expect_data = data;
    expected.mask = mask;
    expected.executed = 1'b1;
    ring_expected.push_back(expected);
    ring_send(expected.frame, 8, gap == 255 ? -1 : gap);
  endtask

  // Send a frame that the node forwards without executing
  task automatic ring_raw(input logic [31:0] header, input logic [31:0] data, input logic [31:0] outcome);
    ring_expect_t expected;
    expected.frame = {outcome[15:8], data, header[15:8], header[23:16], header[31:24]};
    expected.expect_length = outcome[31:24];
    expected.expect_hop = outcome[23:16];
    expected.expect_status = 8'h00;
    expected.expect_data = 32'h0;
    expected.mask = 32'h0;
    expected.executed = 1'b0;
    ring_expected.push_back(expected);
    ring_send(expected.frame, header[7:0], outcome[7:0] == 8'hFF ? -1 : int'(outcome[7:0]));
  endtask

  // Wait until every frame sent has come back
  task automatic ring_sync();
    int waited;
    waited = 0;
    while ((ring_expected.size() != 0 || ring_frame_queue.size() != 0) && waited < 64) begin
      @(posedge frame_clk);
      waited++;
    end
    if (ring_expected.size() != 0) begin
      fail($sformatf("ring: %0d frames did not come back, first %s", ring_expected.size(),
                     ring_name(ring_expected[0].frame)));
      ring_expected = {};
    end
  endtask

  task automatic ring_clear();
    ring_expected = {};
    ring_frame_queue = {};
    ring_collect = '0;
    ring_ignore = 1'b0;
  endtask

  // Schedule words
  task automatic schedule(input logic [15:0] word, input int timeout_cycles);
    int waited;
    @(negedge clk_dsp);
    sched_valid = 1'b1;
    sched_data = word;
    waited = 0;
    do begin
      @(posedge clk_dsp);
      waited++;
    end while (sched_ready !== 1'b1 && waited < timeout_cycles);
    if (sched_ready !== 1'b1)
      fail($sformatf("schedule word %h not taken in %0d cycles", word, timeout_cycles));
    @(negedge clk_dsp);
    sched_valid = 1'b0;
    sched_data = 16'h0000;

    // The waiting slot is full for at least the cycle after a transfer
    @(posedge clk_dsp);
    if (sched_ready !== 1'b0)
      fail($sformatf("sched_ready high in the cycle after word %h was taken", word));
  endtask

  task automatic schedule_refused(input logic [15:0] word, input int cycles);
    @(negedge clk_dsp);
    sched_valid = 1'b1;
    sched_data = word;
    repeat (cycles) begin
      @(posedge clk_dsp);
      if (sched_ready !== 1'b0)
        fail($sformatf("schedule word %h offered while sched_ready should be low", word));
    end
    @(negedge clk_dsp);
    sched_valid = 1'b0;
    sched_data = 16'h0000;
  endtask

  // Release flags of the reset processes
  bit refused_done;
  bit dsp_released;
  bit smp_released;
  bit ring_released;

  // Resets
  // A port is released at a quiet instant, so the next rising edge is E1 and
  // the domain takes its first input at E3. The first access after a reset
  // is driven just before E3.
  task automatic dsp_first_access();
    repeat (2) @(posedge clk_dsp);
    refused_done = 1'b0;

    // Run both checks side by side and wait for the refusal
    fork
      begin
        schedule_refused(16'h1234, 16);
        refused_done = 1'b1;
      end
    join_none
    repeat (16) begin
      @(posedge clk_dsp);
      if (m_axis_tvalid !== 1'b0)
        fail("m_axis_tvalid high after a dsp reset");
    end
    wait (refused_done);
  endtask

  task automatic ring_first_access(input bit other_reset);
    ring_clear();
    repeat (2) @(posedge clk_ring);
    ring_access(1'b0, 8'd0, 8'h00, 32'h0, other_reset ? 8'h00 : STATUS_OK, 32'h0, 0);
  endtask

  // reset_spread_ns lengthens each reset by its own random time, so they are released in a random order
  int unsigned reset_spread_ns;

  task automatic apply_resets(input logic [2:0] domains, input real length_ns, input bit first_access);
    real dsp_ns;
    real smp_ns;
    real ring_ns;
    wait_quiet();
    dsp_ns = (length_ns > DSP_RESET_NS) ? length_ns : DSP_RESET_NS;
    smp_ns = (length_ns > SMP_RESET_NS) ? length_ns : SMP_RESET_NS;
    ring_ns = (length_ns > RING_RESET_NS) ? length_ns : RING_RESET_NS;
    if (reset_spread_ns != 0) begin
      dsp_ns += real'($urandom_range(reset_spread_ns));
      smp_ns += real'($urandom_range(reset_spread_ns));
      ring_ns += real'($urandom_range(reset_spread_ns));
    end
    if (domains[0])
      dsp_rst_n = 1'b0;
    if (domains[1])
      smp_rst_n = 1'b0;
    if (domains[2])
      ring_rst_n = 1'b0;
    $display("%t reset %s%s%s", $realtime, domains[0] ? "dsp " : "", domains[1] ? "smp " : "",
             domains[2] ? "ring " : "");
    dsp_released = !domains[0];
    smp_released = !domains[1];
    ring_released = !domains[2];

    // Release each domain in its own process and wait for all three
    if (domains[0]) begin
      fork
        begin
          #(dsp_ns);
          wait_quiet();
          dsp_rst_n = 1'b1;
          if (first_access)
            dsp_first_access();
          dsp_released = 1'b1;
        end
      join_none
    end
    if (domains[1]) begin
      fork
        begin
          #(smp_ns);
          wait_quiet();
          smp_rst_n = 1'b1;
          smp_released = 1'b1;
        end
      join_none
    end
    if (domains[2]) begin
      fork
        begin
          #(ring_ns);
          wait_quiet();
          ring_rst_n = 1'b1;
          if (first_access)
            ring_first_access(domains[1:0] != 2'b00);
          else
            ring_clear();
          ring_released = 1'b1;
        end
      join_none
    end
    wait (dsp_released && smp_released && ring_released);
  endtask

  // Read both CTRL registers once every reset has settled
  task automatic after_reset(input logic [2:0] domains);
    repeat (5) @(posedge clk_ring);
    ring_access(1'b0, 8'd0, 8'h00, 32'h0, STATUS_OK, domains[0] ? 32'hFFFF_FFFF : 32'h0, 0);
    ring_access(1'b0, 8'd1, 8'h00, 32'h0, STATUS_OK, domains[1] ? 32'hFFFF_FFFF : 32'h0, 0);
    ring_sync();
  endtask

  // Assert every reset at its minimum length in each cycle of a transfer between clocks
  task automatic reset_sweep(input int kind, input int offsets);
    for (int offset = 0; offset < offsets; offset++) begin
      int extra_ps;
      extra_ps = $urandom_range(999);
      if (kind == 0) begin
        // A register read from dsp and smp in turn, reset during its handshake
        ring_ignore = 1'b1;
        ring_send({48'h0, 6'd0, offset[0], 1'b0, 8'h00}, 8, 0);
        repeat (offset) @(posedge clk_ring);
      end else if (kind == 1) begin
        // A schedule word crossing to burst_timer, reset during its handshake
        ring_access(1'b1, 8'd1, 8'h00, 32'h1, STATUS_OK, 32'h0, 0);
        ring_access(1'b1, 8'd0, 8'h00, 32'h1, STATUS_OK, 32'h0, 0);
        ring_sync();
        schedule(16'h8000 + offset[15:0], 200);
        repeat (offset) @(posedge clk_dsp);
      end else begin
        // The marked first sample of a burst crossing the sample FIFO, reset as it crosses
        ring_access(1'b1, 8'd0, 8'h02, 32'd32, STATUS_OK, 32'h0, 0);
        ring_access(1'b1, 8'd1, 8'h00, 32'h1, STATUS_OK, 32'h0, 0);
        ring_access(1'b1, 8'd0, 8'h00, 32'h1, STATUS_OK, 32'h0, 0);
        ring_sync();
        schedule(16'd4, 200);
        #(1us);
        @(posedge clk_smp);
        sample_mode = 2;
        repeat (offset + 8) @(posedge clk_smp);
        sample_mode = 0;
      end
      #(extra_ps * 1ps);
      apply_resets(3'b111, 0.0, 1'b1);
      ring_ignore = 1'b0;
      after_reset(3'b111);
    end
  endtask

  // Test mode
  // Every capture must give the core and ring domains exactly two clk_dsp
  // pulses. ring_in is held through each capture, so a frame goes in as pairs
  // of equal bytes and the ring delay line shows one byte of every pair. No
  // scan_clk edge is given, because in the netlist the chains would shift.
  task automatic scan_capture();
    scan_en = 1'b0;
    #(400ns);
    scan_en = 1'b1;
    #(200ns);
  endtask

  // Capture with a strobe after each clk_dsp pulse
  // scan_en falls clear of every clock edge, so each OCC gives its pulses on
  // the fifth and sixth rising edges of its clock. The strobe rises after a
  // pulse to sample ring_out and falls before the next one to move ring_in on.
  event capture_done;
  bit   capture_running = 1'b0;
  bit   capture_busy = 1'b0;

  task automatic strobed_capture();
    real fall_ns;
    wait_quiet();
    scan_en = 1'b0;
    fall_ns = $realtime;
    repeat (4) @(posedge clk_dsp);
    repeat (2) begin
      @(posedge clk_dsp);
      #(1ns);
      capture_clk = 1'b1;
      #(3ns);
      capture_clk = 1'b0;
    end
    #(fall_ns + 320.0 - $realtime);
    scan_en = 1'b1;
    ->capture_done;
    #(200ns);
  endtask

  initial begin
    forever begin
      wait (capture_running);
      capture_busy = 1'b1;
      while (capture_running)
        strobed_capture();
      capture_busy = 1'b0;
    end
  end

  task automatic captures_start();
    ring_clear();
    capture_frames = 1'b1;
    capture_running = 1'b1;
  endtask

  task automatic captures_stop();
    ring_sync();
    capture_running = 1'b0;
    wait (!capture_busy);
    capture_frames = 1'b0;
    ring_clear();
  endtask

  // Register access on capture pulses
  // The core, ring and sample domains advance at one rate here, so each
  // handshake needs idle cycles after its frame to close.
  task automatic capture_access_check();
    captures_start();

    // Read both domains at their reset values
    ring_access(1'b0, 8'd0, 8'h00, 32'h0, STATUS_OK, 32'hFFFF_FFFF, 8);
    ring_access(1'b0, 8'd0, 8'h01, 32'h1, STATUS_OK, 32'hFFFF_FFFF, 8);
    ring_access(1'b0, 8'd0, 8'h10, 32'h0, STATUS_OK, 32'hFFFF_FFFF, 8);
    ring_access(1'b0, 8'd1, 8'h00, 32'h0, STATUS_OK, 32'hFFFF_FFFF, 8);
    ring_access(1'b0, 8'd1, 8'h83, 32'h0, STATUS_OK, 32'hFFFF_FFFF, 8);
    ring_sync();

    // Write one register of each domain and read it back
    ring_access(1'b1, 8'd0, 8'h03, 32'h0000_0ABC, STATUS_OK, 32'h0, 8);
    ring_access(1'b1, 8'd1, 8'h02, 32'h1357_9BDF, STATUS_OK, 32'h0, 8);
    ring_access(1'b0, 8'd0, 8'h03, 32'h0000_0ABC, STATUS_OK, 32'hFFFF_FFFF, 8);
    ring_access(1'b0, 8'd1, 8'h02, 32'h1357_9BDF, STATUS_OK, 32'hFFFF_FFFF, 8);
    ring_sync();

    // Set smp run with smp_valid low, so no sample is counted
    ring_access(1'b1, 8'd1, 8'h00, 32'h1, STATUS_OK, 32'h0, 8);
    ring_access(1'b0, 8'd1, 8'h01, 32'h0, STATUS_OK, 32'hFFFF_FFFF, 8);
    ring_sync();
    if (sched_ready !== 1'b0)
      fail("test mode: sched_ready high with dsp run clear");

    // Raise smp_valid across one capture alone, which sets STATUS.counting
    @(capture_done);
    sample_mode = 2;
    @(capture_done);
    sample_mode = 0;
    ring_access(1'b0, 8'd1, 8'h01, 32'h1, STATUS_OK, 32'hFFFF_FFFF, 8);
    ring_sync();

    // Set dsp run, so sched_ready rises once the core domain sees the sample domain active
    ring_access(1'b1, 8'd0, 8'h00, 32'h1, STATUS_OK, 32'h0, 8);
    ring_sync();
    repeat (2) @(capture_done);
    if (sched_ready !== 1'b1)
      fail("test mode: sched_ready low with both run bits set");

    captures_stop();
    $display("%t test mode: register access on capture pulses checked", $realtime);
  endtask

  // Outputs in shift with scan_clk stopped
  // With scan_en high every register is on scan_clk, so no output may move
  // while scan_clk is stopped, whatever the functional clocks and the inputs do.
  function automatic logic [51:0] output_state();
    return {scan_out, ring_out_valid, ring_out_data, sched_ready, m_axis_tvalid, m_axis_tlast, m_axis_tdata};
  endfunction

  task automatic shift_pause_check();
    logic [51:0] held;
    int saved_tready_mode;
    held = output_state();
    saved_tready_mode = tready_mode;

    // Move every functional input for 2 us, longer than the ring delay line at clk_ring
    tready_mode = 2;
    tready_percent = 50;
    sample_mode = 2;
    sched_data = 16'h4321;
    sched_valid = 1'b1;
    for (int step = 0; step < 400; step++) begin
      #(5ns);
      ring_in_valid = 1'($urandom);
      ring_in_data = 8'($urandom);
      scan_in = 8'($urandom);
      if (output_state() !== held) begin
        fail($sformatf("shift: outputs moved from %h to %h with scan_clk stopped", held, output_state()));
        break;
      end
    end

    // Restore the inputs before scan_clk runs again
    tready_mode = saved_tready_mode;
    sample_mode = 0;
    sched_valid = 1'b0;
    sched_data = 16'h0000;
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
    scan_in = 8'h00;
    repeat (2) @(negedge clk_smp);
    $display("%t test mode: outputs with scan_clk stopped in shift checked", $realtime);
  endtask

  // Chain probe
  // A stitched netlist shows each chain at scan_out as scan_in delayed by the
  // chain length. Without chains, as in the RTL, scan_out stays 0.
  localparam int CHAIN_LIMIT = 2048;
  localparam int PROBE_SHIFTS = CHAIN_LIMIT + 64;

  bit chains_stitched;

  task automatic chain_probe();
    logic [7:0] sent [PROBE_SHIFTS];
    logic [7:0] seen [PROBE_SHIFTS];
    for (int shift = 0; shift < PROBE_SHIFTS; shift++)
      sent[shift] = 8'($urandom);

    // Take scan_out after each shift edge
    scan_in = sent[0];
    scan_running = 1'b1;
    for (int shift = 0; shift < PROBE_SHIFTS; shift++) begin
      @(negedge scan_clk);
      seen[shift] = scan_out;
      scan_in = (shift + 1 < PROBE_SHIFTS) ? sent[shift + 1] : 8'h00;
    end
    scan_running = 1'b0;

    chains_stitched = 1'b0;
    for (int shift = 0; shift < PROBE_SHIFTS; shift++)
      if (seen[shift] !== 8'h00)
        chains_stitched = 1'b1;
    if (!chains_stitched) begin
      $display("%t test mode: scan_out held at 0 over %0d shifts, no chains", $realtime, PROBE_SHIFTS);
      return;
    end

    // Find each chain's delay, taking an inverting chain as well
    for (int chain = 0; chain < 8; chain++) begin
      int length;
      length = 0;
      for (int delay = 0; delay <= CHAIN_LIMIT && length == 0; delay++) begin
        bit same;
        bit inverse;
        same = 1'b1;
        inverse = 1'b1;
        for (int shift = delay; shift < PROBE_SHIFTS && (same || inverse); shift++) begin
          if (seen[shift][chain] !== sent[shift - delay][chain])
            same = 1'b0;
          if (seen[shift][chain] !== !sent[shift - delay][chain])
            inverse = 1'b0;
        end
        if (same || inverse)
          length = delay + 1;
      end
      if (length == 0)
        fail($sformatf("scan chain %0d: scan_out[%0d] never followed scan_in[%0d] within %0d shifts", chain, chain,
                       chain, CHAIN_LIMIT));
      else
        $display("%t test mode: scan chain %0d shifts %0d registers", $realtime, chain, length);
    end
  endtask

  // Read smp STATUS with scan_clk stopped in the middle of the frame
  // smp_valid is high only while scan_clk is stopped, so counting must stay 0.
  // scan_clk restarts 10 ns before one of its rising edges.
  task automatic split_status_read();
    ring_expect_t expected;
    expected.frame = {8'h00, 32'h0, 8'h01, 7'd1, 1'b0, 8'h00};
    expected.expect_length = 8;
    expected.expect_hop = 8'hFF;
    expected.expect_status = STATUS_OK;
    expected.expect_data = 32'h0;
    expected.mask = 32'hFFFF_FFFF;
    expected.executed = 1'b1;
    ring_expected.push_back(expected);
    ring_send(expected.frame, 4, -1);

    @(negedge scan_clk);
    scan_running = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = 8'hA5;
    sample_mode = 2;
    #(300ns);
    sample_mode = 0;
    #(110ns);

    ring_in_valid = 1'b1;
    ring_in_data = expected.frame[39:32];
    scan_running = 1'b1;
    for (int n = 5; n < 8; n++) begin
      @(negedge scan_clk);
      ring_in_data = expected.frame[n * 8 +: 8];
    end
    @(negedge scan_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
    repeat (8) @(negedge scan_clk);
  endtask

  // Register access on scan_clk
  // Without chains every register takes its functional input on scan_clk in
  // shift, and the ring, core and sample domains advance at one rate.
  task automatic shift_access_check();
    ring_clear();
    shift_frames = 1'b1;
    scan_running = 1'b1;

    // Clear smp run, which clears counting, and write a sample configuration register
    ring_access(1'b1, 8'd1, 8'h00, 32'h0, STATUS_OK, 32'h0, 8);
    ring_access(1'b0, 8'd1, 8'h01, 32'h0, STATUS_OK, 32'hFFFF_FFFF, 8);
    ring_access(1'b1, 8'd1, 8'h02, 32'h2468_ACE1, STATUS_OK, 32'h0, 8);
    ring_access(1'b0, 8'd1, 8'h02, 32'h2468_ACE1, STATUS_OK, 32'hFFFF_FFFF, 8);
    ring_access(1'b1, 8'd1, 8'h00, 32'h1, STATUS_OK, 32'h0, 8);
    ring_sync();

    split_status_read();
    ring_sync();

    // Raise smp_valid with scan_clk running, which sets counting
    sample_mode = 2;
    repeat (4) @(negedge scan_clk);
    ring_access(1'b0, 8'd1, 8'h01, 32'h1, STATUS_OK, 32'hFFFF_FFFF, 8);
    ring_sync();
    sample_mode = 0;

    // Clear and set dsp run, which sched_ready follows
    ring_access(1'b1, 8'd0, 8'h00, 32'h0, STATUS_OK, 32'h0, 8);
    ring_access(1'b0, 8'd0, 8'h00, 32'h0, STATUS_OK, 32'hFFFF_FFFF, 8);
    ring_sync();
    if (sched_ready !== 1'b0)
      fail("shift: sched_ready high with dsp run clear");
    ring_access(1'b1, 8'd0, 8'h00, 32'h1, STATUS_OK, 32'h0, 8);
    ring_sync();
    repeat (8) @(negedge scan_clk);
    if (sched_ready !== 1'b1)
      fail("shift: sched_ready low with both run bits set");

    scan_running = 1'b0;
    shift_frames = 1'b0;
    ring_clear();
    $display("%t test mode: register access on scan_clk checked", $realtime);
  endtask

  // Shift with scan_clk stopped and running
  task automatic shift_clock_check();
    shift_pause_check();
    chain_probe();
    if (!chains_stitched)
      shift_access_check();
  endtask

  // Shift, then reset every domain
  // Shift leaves every register undefined at the ports, so nothing is checked
  // until the resets have cleared them.
  task automatic shift_reset_check();
    scan_in = 8'($urandom);
    scan_running = 1'b1;
    repeat (24) @(posedge scan_clk);
    @(negedge scan_clk);
    scan_running = 1'b0;
    scan_in = 8'h00;
    #(100ns);

    wait_quiet();
    dsp_rst_n = 1'b0;
    smp_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(500ns);
    wait_quiet();
    dsp_rst_n = 1'b1;
    smp_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #(100ns);

    // Read the reset values on capture pulses
    captures_start();
    ring_access(1'b0, 8'd0, 8'h00, 32'h0, STATUS_OK, 32'hFFFF_FFFF, 8);
    ring_access(1'b0, 8'd0, 8'h03, 32'h0, STATUS_OK, 32'hFFFF_FFFF, 8);
    ring_access(1'b0, 8'd0, 8'h01, 32'h1, STATUS_OK, 32'hFFFF_FFFF, 8);
    ring_access(1'b0, 8'd1, 8'h00, 32'h0, STATUS_OK, 32'hFFFF_FFFF, 8);
    ring_access(1'b0, 8'd1, 8'h01, 32'h0, STATUS_OK, 32'hFFFF_FFFF, 8);
    ring_access(1'b0, 8'd1, 8'h02, 32'h0, STATUS_OK, 32'hFFFF_FFFF, 8);
    ring_sync();
    if (sched_ready !== 1'b0)
      fail("test mode: sched_ready high after the resets");
    captures_stop();
    $display("%t test mode: reset values after shift checked", $realtime);
  endtask

  task automatic test_mode_check();
    logic [7:0] pairs [4];
    logic [8:0] seen;
    logic [8:0] expected;
    pairs = '{8'h05, 8'h5A, 8'hC3, 8'h3C};
    checking = 1'b0;

    // Enter test mode with every reset low, then release them
    wait_quiet();
    dsp_rst_n = 1'b0;
    smp_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(500ns);
    test_mode = 1'b1;
    #(100ns);
    dsp_rst_n = 1'b1;
    smp_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #(100ns);
    scan_en = 1'b1;
    #(200ns);

    // Capture twelve times, then compare what the delay line shows
    for (int capture = 1; capture <= 12; capture++) begin
      ring_in_valid = (capture <= 4);
      ring_in_data = (capture <= 4) ? pairs[capture - 1] : 8'h00;
      #(100ns);
      scan_capture();
      seen = {ring_out_valid, ring_out_data};
      if (capture >= 6 && capture <= 9)
        expected = {1'b1, (capture == 6) ? pairs[0] - 8'd1 : pairs[capture - 6]};
      else
        expected = {1'b0, 8'h00};
      if (seen[8] !== expected[8] || (expected[8] && seen[7:0] !== expected[7:0]))
        fail($sformatf("test mode capture %0d: ring_out %b %h, expected %b %h", capture, seen[8], seen[7:0],
                       expected[8], expected[7:0]));
    end
    ring_in_valid = 1'b0;
    $display("%t test mode: 12 captures checked", $realtime);
    capture_access_check();
    shift_clock_check();
    shift_reset_check();

    // Back to functional mode
    scan_en = 1'b0;
    #(400ns);
    dsp_rst_n = 1'b0;
    smp_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(100ns);
    test_mode = 1'b0;
    #(400ns);
    wait_quiet();
    dsp_rst_n = 1'b1;
    smp_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (4) @(posedge clk_ring);
    ring_clear();
    checking = 1'b1;
  endtask

  // Script
  function automatic string text(input logic [95:0] characters);
    string result;
    result = "";
    for (int n = 11; n >= 0; n--)
      if (characters[n * 8 +: 8] != 8'h00)
        result = {result, string'(characters[n * 8 +: 8])};
    return result;
  endfunction

  task automatic run_script();
    int position;
    position = 0;
    forever begin
      logic [7:0] op;
      logic [31:0] a;
      logic [31:0] b;
      logic [31:0] c;
      {op, a, b, c} = script[position];
      position++;
      case (op)
        OP_LIMIT: begin
          fork
            begin
              #(a * 1us);
              fail($sformatf("watchdog: %0d us passed", a));
              finish_run();
            end
          join_none
        end
        OP_RING_WRITE: ring_access(1'b1, a[31:24], a[23:16], b, a[15:8], 32'h0, a[7:0]);
        OP_RING_READ: ring_access(1'b0, a[31:24], a[23:16], b, a[15:8], c, a[7:0]);
        OP_RING_RAW: ring_raw(a, b, c);
        OP_RING_SYNC: ring_sync();
        OP_SAMPLES: begin
          int waited;
          waited = 0;
          while (sample_index < a) begin
            @(negedge clk_smp);
            waited++;
            if (waited > 2 * (a + 1000)) begin
              fail($sformatf("sample %0d never driven", a));
              break;
            end
          end
        end
        OP_VALID: begin
          @(posedge clk_smp);
          if (a[8]) begin
            sample_jump_index = c;
            sample_jump = 1'b1;
          end
          sample_stop = (b == 0) ? 32'hFFFF_FFFF : b;
          sample_mode = a[7:0];
          sample_gap_percent = a[23:16];
          if (b != 0) begin
            while (sample_index < b)
              @(negedge clk_smp);
          end
        end
        OP_SCHEDULE: schedule(a[15:0], b);
        OP_SCHEDULE_HOLD: schedule_refused(a[15:0], b);
        OP_SCHED_READY: begin
          repeat (b) @(posedge clk_dsp);
          if (sched_ready !== a[0])
            fail($sformatf("sched_ready %b, expected %b", sched_ready, a[0]));
        end
        OP_TREADY: begin
          tready_mode = a;
          tready_percent = b;
          tready_low_run = b;
          tready_high_run = c;
          tready_left = 0;
        end
        OP_BEATS: begin
          longint unsigned waited;
          waited = 0;
          while (beat_index < a && waited < longint'(b)) begin
            @(posedge clk_dsp);
            waited++;
          end
          if (beat_index < a)
            fail($sformatf("only %0d of %0d beats came in %0d cycles", beat_index, a, b));
        end
        OP_RESUME: begin
          // Drop the rest of a burst that a dsp reset cut off
          $display("%t stream resumes at beat %0d after %0d beats", $realtime, a, beat_index);
          @(negedge clk_dsp);
          resume_index = a;
          resume_pending = 1'b1;
          @(negedge clk_dsp);
        end
        OP_LATENCY: begin
          if (latency_armed || latency_edge || latency_running)
            fail($sformatf("latency measurement at sample %0d armed before the last one finished", a));
          if (sample_index > a)
            fail($sformatf("latency measurement armed after sample %0d was driven", a));
          latency_index = a;
          latency_compare = b[0];
          latency_armed = 1'b1;
        end
        OP_RESET: begin
          if (c[1]) begin
            fork
              apply_resets(a[2:0], real'(b), 1'b0);
            join_none
            #(1ns);
          end else begin
            reset_spread_ns = c[31:16];
            apply_resets(a[2:0], real'(b), c[0]);
            reset_spread_ns = 0;
            if (c[0])
              after_reset(a[2:0]);
          end
        end
        OP_RESET_SWEEP: reset_sweep(a, b);
        OP_TEST_MODE: test_mode_check();
        OP_CLOCK: begin
          if (a == 0) begin
            dsp_running = b[0];
          end else begin
            smp_running = b[0];
            smp_half_ns = (c == 0) ? SMP_HALF_NS : real'(c) / 1000.0;
          end
          #(100ns);
        end
        OP_WAIT: begin
          #(a * 1ns);
          if (b != 0)
            #($urandom_range(b) * 1ns);
        end
        OP_NOTE: $display("%t %s", $realtime, text({a, b, c}));
        OP_CYCLES: repeat (a) @(posedge clk_dsp);
        OP_FIGURE: begin
          if (bursts_measured == 0)
            fail("no burst measured for the tracker rate");
          else
            $display("FIGURE tracker_cycles_per_symbol %0.3f", worst_cycles_per_symbol);
          $display("%t %0d bursts measured, %0.3f cycles per symbol", $realtime, bursts_measured,
                   worst_cycles_per_symbol);
        end
        OP_END: begin
          repeat (64) @(posedge clk_dsp);
          if (latency_armed || latency_edge || latency_running)
            fail("a latency measurement did not finish");
          if (beat_index != a)
            fail($sformatf("%0d beats received, expected %0d", beat_index, a));
          finish_run();
          return;
        end
        default: begin
          fail($sformatf("bad script entry %0d: %h", position - 1, script[position - 1]));
          finish_run();
          return;
        end
      endcase
    end
  endtask

  // Start
  initial begin
    string path;
    $timeformat(-9, 1, " ns", 12);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    $display("%t %s: seed %0d, clk_dsp period %0.3f ns", $realtime, test_name, seed, dsp_period_ps / 1000.0);

    // Idle inputs, with a falling reset edge so that every flop clears at once
    smp_rst_n = 1'b1;
    dsp_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    smp_i = 12'h000;
    smp_q = 12'h000;
    smp_valid = 1'b0;
    m_axis_tready = 1'b0;
    sched_data = 16'h0000;
    sched_valid = 1'b0;
    ring_in_data = 8'h00;
    ring_in_valid = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'h00;
    sample_mode = 0;
    sample_stop = 32'hFFFF_FFFF;
    sample_jump = 1'b0;
    sample_jump_index = 0;
    sample_gap_percent = 0;
    latency_armed = 1'b0;
    latency_edge = 1'b0;
    latency_running = 1'b0;
    latency_compare = 1'b0;
    latency_reference_valid = 1'b0;
    latency_reference_phase_ps = 0;
    latency_phase_ps = 0;
    reset_spread_ns = 0;
    tready_low_run = 1;
    tready_high_run = 1;
    tready_left = 0;
    sample_index = 0;
    beat_index = 0;
    tready_mode = 1;
    tready_percent = 100;
    burst_beats = 0;
    hold_pending = 1'b0;
    resume_pending = 1'b0;
    resume_index = 0;
    ring_collect = '0;
    ring_ignore = 1'b0;
    worst_cycles_per_symbol = 0.0;
    bursts_measured = 0;
    dsp_cycle = 0;
    errors = 0;
    finished = 1'b0;
    checking = 1'b0;

    // Load the case
    for (int n = 0; n < SCRIPT_DEPTH; n++)
      script[n] = {8'hEE, 96'h0};
    for (int n = 0; n < SAMPLE_DEPTH; n++)
      samples[n] = '0;
    for (int n = 0; n < BEAT_DEPTH; n++)
      beats[n] = '0;
    path = {"tests/cases/", test_name, ".script.hex"};
    $readmemh(path, script);
    path = {"tests/cases/", test_name, ".samples.hex"};
    $readmemh(path, samples);
    path = {"tests/cases/", test_name, ".beats.hex"};
    $readmemh(path, beats);
    if (script[0][103:96] !== OP_LIMIT) begin
      fail($sformatf("no script for test %s", test_name));
      finish_run();
    end

    // Reset every domain twice before checking anything. From a random start
    // a reset synchronizer may already hold 0, and then only the second reset
    // reaches the registers behind it with a falling edge.
    #(0.5ns);
    smp_rst_n = 1'b0;
    dsp_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(DSP_RESET_NS * 1ns);
    wait_quiet();
    smp_rst_n = 1'b1;
    dsp_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (4) @(posedge clk_ring);
    apply_resets(3'b111, 0.0, 1'b0);
    ring_clear();
    checking = 1'b1;
    repeat (4) @(posedge clk_ring);
    run_script();
  end

endmodule
