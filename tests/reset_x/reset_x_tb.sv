// Four-state reset testbench

`timescale 1ns / 1fs
`default_nettype none

module reset_x_tb;

  localparam real SMP_PERIOD = 13.8889;
  localparam real RING_PERIOD = 100.0;
  localparam real DSP_RESET_LENGTH = 400.0;
  localparam real SMP_RESET_LENGTH = 400.0;
  localparam real RING_RESET_LENGTH = 100.0;
  localparam int  REPORT_LIMIT = 10;

  logic        clk_smp;
  logic        smp_rst_n;
  logic [11:0] smp_i;
  logic [11:0] smp_q;
  logic        smp_valid;
  logic        clk_dsp;
  logic        dsp_rst_n;
  wire  [31:0] m_axis_tdata;
  wire         m_axis_tvalid;
  wire         m_axis_tlast;
  logic        m_axis_tready;
  logic [15:0] sched_data;
  logic        sched_valid;
  wire         sched_ready;
  logic        clk_ring;
  logic        ring_rst_n;
  logic [7:0]  ring_in_data;
  logic        ring_in_valid;
  wire  [7:0]  ring_out_data;
  wire         ring_out_valid;
  logic        scan_clk;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  wire  [7:0]  scan_out;

  milnthorpe_demod u_dut (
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

  real   dsp_period;
  string phase_name;
  int    passed;
  int    failed;
  int    violations;
  int    samples;
  bit    dsp_armed;
  bit    ring_armed;
  int    valid_beats;
  int    ring_bytes_out;
  int    sched_ready_high;
  byte   frame_out[8];
  int    frame_position;

  // Generate the functional clocks. The clk_dsp period of the grade comes
  // from the runner, and the bench stops without it.
  initial begin
    clk_dsp = 1'b0;
    if (!$value$plusargs("dsp_period_ns=%f", dsp_period) || dsp_period <= 0.0) begin
      $fatal(1, "give the clk_dsp period as +dsp_period_ns=");
    end
    $display("reset_x clk_dsp period %0.4f ns", dsp_period);
    forever #(dsp_period / 2.0) clk_dsp = ~clk_dsp;
  end

  initial begin
    clk_smp = 1'b0;
    forever #(SMP_PERIOD / 2.0) clk_smp = ~clk_smp;
  end

  initial begin
    clk_ring = 1'b0;
    forever #(RING_PERIOD / 2.0) clk_ring = ~clk_ring;
  end

  // Stream samples with known values
  initial begin
    smp_valid = 1'b0;
    smp_i = 12'd0;
    smp_q = 12'd0;
    forever begin
      @(negedge clk_smp);
      smp_valid = 1'b1;
      smp_i = 12'($urandom);
      smp_q = 12'($urandom);
    end
  end

  function automatic void violation(string message);
    violations++;
    if (violations <= REPORT_LIMIT) begin
      $display("reset_x ERROR %0.3f ns: %s", $realtime, message);
    end
  endfunction

  // Check the outputs of every domain that has been reset
  function automatic void check_outputs();
    if (ring_armed) begin
      samples++;
      if ($isunknown(ring_out_valid)) begin
        violation($sformatf("ring_out_valid is %b", ring_out_valid));
      end
    end
    if (dsp_armed) begin
      samples++;
      if ($isunknown(sched_ready)) begin
        violation($sformatf("sched_ready is %b", sched_ready));
      end
      if ($isunknown(m_axis_tvalid)) begin
        violation($sformatf("m_axis_tvalid is %b", m_axis_tvalid));
      end
      if ($isunknown(m_axis_tlast)) begin
        violation($sformatf("m_axis_tlast is %b", m_axis_tlast));
      end
    end
  endfunction

  always @(posedge clk_dsp or negedge clk_dsp or posedge clk_smp or negedge clk_smp or
           posedge clk_ring or negedge clk_ring) begin
    check_outputs();
  end

  // Check data wherever it is valid
  always @(posedge clk_dsp) begin
    if (m_axis_tvalid === 1'b1) begin
      valid_beats++;
      if ($isunknown(m_axis_tdata)) begin
        violation($sformatf("m_axis_tdata is %h while m_axis_tvalid is high", m_axis_tdata));
      end
    end
    if (sched_ready === 1'b1) begin
      sched_ready_high++;
    end
  end

  always @(posedge clk_ring) begin
    if (ring_out_valid === 1'b1) begin
      ring_bytes_out++;
      if ($isunknown(ring_out_data)) begin
        violation($sformatf("ring_out_data is %h while ring_out_valid is high", ring_out_data));
      end
      frame_out[frame_position] = ring_out_data;
      frame_position++;
      if (frame_position == 8) begin
        $display("reset_x ring frame out: hop %h command %h address %h data %h%h%h%h status %h",
                 frame_out[0], frame_out[1], frame_out[2],
                 frame_out[6], frame_out[5], frame_out[4], frame_out[3], frame_out[7]);
        frame_position = 0;
      end
    end else begin
      frame_position = 0;
    end
  end

  task automatic start_phase(string name);
    phase_name = name;
    violations = 0;
    samples = 0;
    $display("reset_x %0.3f ns: %s", $realtime, name);
  endtask

  task automatic end_phase();
    if (violations == 0) begin
      passed++;
    end else begin
      failed++;
    end
    $display("reset_x %s: %s, %0d samples, %0d unknown", violations == 0 ? "pass" : "FAIL",
             phase_name, samples, violations);
  endtask

  // Send one ring frame addressed to this node
  task automatic send_frame(logic [7:0] command, logic [7:0] address, logic [31:0] data);
    logic [7:0] frame[8];
    frame = '{8'h00, command, address, data[7:0], data[15:8], data[23:16], data[31:24], 8'h00};
    foreach (frame[i]) begin
      @(negedge clk_ring);
      ring_in_valid = 1'b1;
      ring_in_data = frame[i];
    end
    @(negedge clk_ring);
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
    repeat (16) @(negedge clk_ring);
  endtask

  // Offer one schedule word
  task automatic offer_schedule_word(logic [15:0] word);
    int waited;
    @(negedge clk_dsp);
    sched_data = word;
    sched_valid = 1'b1;
    waited = 0;
    do begin
      @(posedge clk_dsp);
      waited++;
    end while (sched_ready !== 1'b1 && waited < 400);
    @(negedge clk_dsp);
    sched_valid = 1'b0;
    sched_data = 16'h0000;
    $display("reset_x schedule word %h %s", word, waited < 400 ? "taken" : "not taken");
  endtask

  task automatic ring_traffic();
    send_frame(8'h00, 8'h00, 32'h0);
    send_frame(8'h03, 8'h00, 32'h1);
    send_frame(8'h02, 8'h01, 32'h0);
    send_frame(8'h01, 8'h00, 32'h1);
    offer_schedule_word(16'h8000);
    send_frame(8'h00, 8'h01, 32'h0);
  endtask

  // Assert resets at their minimum length, shortest released first
  task automatic pulse_resets(bit dsp, bit smp, bit ring);
    if (dsp) dsp_rst_n = 1'b0;
    if (smp) smp_rst_n = 1'b0;
    if (ring) ring_rst_n = 1'b0;
    if (ring) begin
      #(RING_RESET_LENGTH);
      ring_armed = 1'b1;
      check_outputs();
      ring_rst_n = 1'b1;
    end
    if (dsp || smp) begin
      #(DSP_RESET_LENGTH - (ring ? RING_RESET_LENGTH : 0.0));
      if (dsp) begin
        dsp_armed = 1'b1;
      end
      check_outputs();
      dsp_rst_n = 1'b1;
      smp_rst_n = 1'b1;
    end
  endtask

  initial begin
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_clk = 1'b0;
    scan_in = 8'h00;
    m_axis_tready = 1'b1;
    sched_data = 16'h0000;
    sched_valid = 1'b0;
    ring_in_data = 8'h00;
    ring_in_valid = 1'b0;
    dsp_rst_n = 1'b1;
    smp_rst_n = 1'b1;
    ring_rst_n = 1'b1;

    // Let the clocks run on unknown registers
    #(3 * RING_PERIOD + 7.0);
    $display("reset_x before any reset: sched_ready %b, m_axis_tvalid %b, m_axis_tlast %b, ring_out_valid %b",
             sched_ready, m_axis_tvalid, m_axis_tlast, ring_out_valid);

    start_phase("ring reset from unknown");
    pulse_resets(0, 0, 1);
    #(10 * RING_PERIOD);
    end_phase();

    start_phase("dsp reset from unknown");
    pulse_resets(1, 0, 0);
    #(10 * RING_PERIOD);
    end_phase();

    start_phase("smp reset from unknown");
    pulse_resets(0, 1, 0);
    #(10 * RING_PERIOD);
    end_phase();

    start_phase("ring traffic");
    ring_traffic();
    end_phase();

    start_phase("dsp reset alone");
    pulse_resets(1, 0, 0);
    #(10 * RING_PERIOD);
    ring_traffic();
    end_phase();

    start_phase("smp reset alone");
    pulse_resets(0, 1, 0);
    #(10 * RING_PERIOD);
    ring_traffic();
    end_phase();

    start_phase("ring reset alone");
    pulse_resets(0, 0, 1);
    #(10 * RING_PERIOD);
    ring_traffic();
    end_phase();

    start_phase("all resets together");
    pulse_resets(1, 1, 1);
    #(10 * RING_PERIOD);
    ring_traffic();
    end_phase();

    $display("reset_x sched_ready high in %0d clk_dsp cycles, %0d ring bytes out, %0d stream beats",
             sched_ready_high, ring_bytes_out, valid_beats);
    if (valid_beats == 0) begin
      $display("reset_x note: m_axis_tvalid never went high, so m_axis_tdata was not checked");
    end
    $display("reset_x %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("reset_x: unknown control outputs after reset");
    end
    $finish;
  end

endmodule

`default_nettype wire
