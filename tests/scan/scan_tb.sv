// Scan chain flush testbench

`timescale 1ns / 1ps
`default_nettype none

`ifndef SCAN_TOP
`define SCAN_TOP milnthorpe_demod
`endif

module scan_tb;

  localparam int  CHAINS = 8;
  localparam int  EXTRA_CYCLES = 64;
  localparam real SMP_PERIOD = 13.8889;
  localparam real RING_PERIOD = 100.0;
  localparam real SCAN_PERIOD = 40.0;
  localparam int  REPORT_LIMIT = 5;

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

  `SCAN_TOP u_dut (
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

  real dsp_period;
  int chains;
  int length[CHAINS];
  bit invert[CHAINS];
  int mismatches[CHAINS];
  int checked[CHAINS];
  bit pattern[CHAINS][];
  int longest;
  int passed;
  int failed;

  // Keep the functional clocks running for the OCC synchronizers. The clk_dsp
  // period of the grade comes from the runner, and the bench stops without it.
  initial begin
    clk_dsp = 1'b0;
    if (!$value$plusargs("dsp_period_ns=%f", dsp_period) || dsp_period <= 0.0) begin
      $fatal(1, "give the clk_dsp period as +dsp_period_ns=");
    end
    $display("scan clk_dsp period %0.4f ns", dsp_period);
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

  // Read the chain list
  task automatic read_chains();
    int value;
    if (!$value$plusargs("chains=%d", chains) || chains < 1 || chains > CHAINS) begin
      $fatal(1, "give the number of chains (1 to %0d) as +chains=", CHAINS);
    end
    longest = 0;
    for (int i = 0; i < chains; i++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", i), length[i]) || length[i] < 0) begin
        $fatal(1, "give the length of chain %0d as +length%0d=, 0 when it is unknown", i, i);
      end
      value = 0;
      void'($value$plusargs($sformatf("invert%0d=%%d", i), value));
      invert[i] = (value != 0);
      if (length[i] > longest) begin
        longest = length[i];
      end
      if (length[i] == 0) begin
        $display("scan chain %0d: length unknown, not shifted", i);
      end else begin
        $display("scan chain %0d: %0d flops%s", i, length[i], invert[i] ? ", inverting" : "");
      end
    end
  endtask

  // Build each flush pattern, a 0011 run followed by random bits
  task automatic build_patterns();
    for (int i = 0; i < chains; i++) begin
      pattern[i] = new[longest + EXTRA_CYCLES];
      foreach (pattern[i][k]) begin
        if (k < 16) begin
          pattern[i][k] = k[1];
        end else begin
          pattern[i][k] = $urandom_range(1);
        end
      end
    end
  endtask

  initial begin
    read_chains();
    build_patterns();

    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_clk = 1'b0;
    scan_in = 8'h00;
    smp_i = 12'd0;
    smp_q = 12'd0;
    smp_valid = 1'b0;
    m_axis_tready = 1'b1;
    sched_data = 16'h0000;
    sched_valid = 1'b0;
    ring_in_data = 8'h00;
    ring_in_valid = 1'b0;
    dsp_rst_n = 1'b0;
    smp_rst_n = 1'b0;
    ring_rst_n = 1'b0;

    // Reset in test mode, then let each OCC select scan_clk
    #(4 * RING_PERIOD);
    dsp_rst_n = 1'b1;
    smp_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #(2 * RING_PERIOD);
    $display("scan shifting %0d cycles at %0.1f ns", longest + EXTRA_CYCLES, SCAN_PERIOD);

    // Shift and compare each chain one chain length behind its input
    for (int cycle = 0; cycle < longest + EXTRA_CYCLES; cycle++) begin
      for (int i = 0; i < chains; i++) begin
        scan_in[i] = pattern[i][cycle];
      end
      #(SCAN_PERIOD / 2.0 - 1.0);
      for (int i = 0; i < chains; i++) begin
        if (length[i] > 0 && cycle >= length[i]) begin
          checked[i]++;
          if (scan_out[i] !== (pattern[i][cycle - length[i]] ^ invert[i])) begin
            mismatches[i]++;
            if (mismatches[i] <= REPORT_LIMIT) begin
              $display("scan ERROR chain %0d cycle %0d: scan_out %b, expected %b", i, cycle,
                       scan_out[i], pattern[i][cycle - length[i]] ^ invert[i]);
            end
          end
        end
      end
      #1.0;
      scan_clk = 1'b1;
      #(SCAN_PERIOD / 2.0);
      scan_clk = 1'b0;
      if (cycle % 1000 == 999) begin
        $display("scan %0d cycles shifted", cycle + 1);
      end
    end

    for (int i = 0; i < chains; i++) begin
      if (mismatches[i] == 0 && checked[i] >= EXTRA_CYCLES) begin
        passed++;
      end else begin
        failed++;
      end
      $display("scan %s: chain %0d, %0d flops, %0d bits compared, %0d wrong",
               (mismatches[i] == 0 && checked[i] >= EXTRA_CYCLES) ? "pass" : "FAIL",
               i, length[i], checked[i], mismatches[i]);
    end
    $display("scan %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("scan: flush failed");
    end
    $finish;
  end

endmodule

`default_nettype wire
