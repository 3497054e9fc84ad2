// Burst QPSK demodulator

module milnthorpe_demod #(
  parameter int TAPS = 8
) (
  input  logic        clk_smp,
  input  logic        smp_rst_n,
  input  logic [11:0] smp_i,
  input  logic [11:0] smp_q,
  input  logic        smp_valid,

  input  logic        clk_dsp,
  input  logic        dsp_rst_n,

  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,

  input  logic [15:0] sched_data,
  input  logic        sched_valid,
  output logic        sched_ready,

  input  logic        clk_ring,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,

  input  logic        scan_clk,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Clock roots
  logic clk_dsp_root;
  logic clk_smp_root;
  logic clk_ring_root;

  // Synchronized resets
  logic dsp_rst_sync_n;
  logic smp_rst_sync_n;
  logic ring_rst_sync_n;

  // Domain state levels
  logic dsp_active;
  logic dsp_active_at_smp;
  logic smp_out_of_reset;
  logic smp_active;
  logic smp_active_at_dsp;

  // Sample path
  logic [11:0] in_i;
  logic [11:0] in_q;
  logic        in_valid;
  logic [11:0] mix_i;
  logic [11:0] mix_q;
  logic        mix_valid;
  logic [15:0] rs_i;
  logic [15:0] rs_q;
  logic        rs_valid;
  logic        fifo_write;
  logic [32:0] fifo_wdata;
  logic        fifo_read;
  logic [32:0] fifo_rdata;
  logic        fifo_empty;

  // Sample clock configuration and status
  logic        smp_run;
  logic [31:0] nco_freq;
  logic [31:0] resampler_step;
  logic        coef_write;
  logic [3:0]  coef_phase;
  logic [2:0]  coef_tap;
  logic [11:0] coef_wdata;
  logic [11:0] coef_rdata;
  logic [15:0] sample_count;
  logic        passed_pulse;
  logic        marked_pulse;

  // Schedule handshake
  logic        sched_request;
  logic [15:0] sched_word;
  logic        sched_acknowledge;

  // Buffer ports
  logic        buffer_write;
  logic        buffer_write_bank;
  logic [1:0]  buffer_write_phase;
  logic [8:0]  buffer_write_address;
  logic [31:0] buffer_write_data;
  logic        est_read;
  logic        est_bank;
  logic [1:0]  est_phase;
  logic [8:0]  est_address;
  logic [31:0] est_rdata;
  logic        est_rvalid;
  logic        trk_read;
  logic        trk_bank;
  logic [1:0]  trk_phase;
  logic [8:0]  trk_address;
  logic [31:0] trk_rdata;
  logic        trk_rvalid;

  // Demodulator handover
  logic        demod_start;
  logic        demod_bank;
  logic [31:0] energy0;
  logic [31:0] energy1;
  logic [31:0] energy2;
  logic [31:0] energy3;
  logic        bank_release;
  logic [1:0]  phase_select;
  logic        phase_valid;
  logic        estimate_done;
  logic [23:0] frequency;
  logic [23:0] phase0;
  logic [15:0] soft_scale;
  logic        symbol_valid;
  logic [7:0]  soft_i;
  logic [7:0]  soft_q;
  logic        symbol_last;
  logic        symbol_ready;

  // Core clock configuration and status
  logic         dsp_run;
  logic [8:0]   preamble_length;
  logic [11:0]  loop_gain;
  logic [511:0] pattern;
  logic         idle;
  logic         dropped_pulse;
  logic         ignored_pulse;
  logic         done_pulse;

  // Ring handshakes
  logic        dsp_request;
  logic        dsp_write;
  logic [7:0]  dsp_address;
  logic [31:0] dsp_write_data;
  logic        dsp_acknowledge;
  logic [31:0] dsp_read_data;
  logic [1:0]  dsp_status;
  logic        smp_request;
  logic        smp_write;
  logic [7:0]  smp_address;
  logic [31:0] smp_write_data;
  logic        smp_acknowledge;
  logic [31:0] smp_read_data;
  logic [1:0]  smp_status;

  // Scan chains are stitched in the layout flow
  assign scan_out = 8'h00;

  // Clock controllers
  occ u_occ_dsp (
    .clk_functional (clk_dsp),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .rst_n          (dsp_rst_n),
    .clk_out        (clk_dsp_root)
  );

  occ u_occ_smp (
    .clk_functional (clk_smp),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .rst_n          (smp_rst_n),
    .clk_out        (clk_smp_root)
  );

  // Run the ring domain from the core controller in test modes
  clock_mux u_ring_clock_mux (
    .clk0    (clk_ring),
    .clk1    (clk_dsp_root),
    .select  (test_mode),
    .clk_out (clk_ring_root)
  );

  // Reset synchronizers
  reset_sync u_reset_sync_dsp (
    .clk       (clk_dsp_root),
    .rst_n_in  (dsp_rst_n),
    .test_mode (test_mode),
    .rst_n_out (dsp_rst_sync_n)
  );

  reset_sync u_reset_sync_smp (
    .clk       (clk_smp_root),
    .rst_n_in  (smp_rst_n),
    .test_mode (test_mode),
    .rst_n_out (smp_rst_sync_n)
  );

  reset_sync u_reset_sync_ring (
    .clk       (clk_ring_root),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_rst_sync_n)
  );

  // Cross the domain state levels
  sync_2ff u_smp_active_sync (
    .clk   (clk_dsp_root),
    .rst_n (dsp_rst_sync_n),
    .d     (smp_active),
    .q     (smp_active_at_dsp)
  );

  sync_2ff u_dsp_active_sync (
    .clk   (clk_smp_root),
    .rst_n (smp_rst_sync_n),
    .d     (dsp_active),
    .q     (dsp_active_at_smp)
  );

  // Sample clock units
  smp_input u_smp_input (
    .clk       (clk_smp_root),
    .rst_n     (smp_rst_sync_n),
    .smp_i     (smp_i),
    .smp_q     (smp_q),
    .smp_valid (smp_valid),
    .in_i      (in_i),
    .in_q      (in_q),
    .in_valid  (in_valid)
  );

  nco_mixer u_nco_mixer (
    .clk       (clk_smp_root),
    .rst_n     (smp_rst_sync_n),
    .run       (smp_run),
    .nco_freq  (nco_freq),
    .in_i      (in_i),
    .in_q      (in_q),
    .in_valid  (in_valid),
    .mix_i     (mix_i),
    .mix_q     (mix_q),
    .mix_valid (mix_valid)
  );

  resampler #(
    .TAPS (TAPS)
  ) u_resampler (
    .clk        (clk_smp_root),
    .rst_n      (smp_rst_sync_n),
    .scan_en    (scan_en),
    .run        (smp_run),
    .step       (resampler_step),
    .coef_write (coef_write),
    .coef_phase (coef_phase),
    .coef_tap   (coef_tap),
    .coef_wdata (coef_wdata),
    .coef_rdata (coef_rdata),
    .mix_i      (mix_i),
    .mix_q      (mix_q),
    .mix_valid  (mix_valid),
    .rs_i       (rs_i),
    .rs_q       (rs_q),
    .rs_valid   (rs_valid)
  );

  burst_timer u_burst_timer (
    .clk               (clk_smp_root),
    .rst_n             (smp_rst_sync_n),
    .scan_en           (scan_en),
    .run               (smp_run),
    .dsp_active_at_smp (dsp_active_at_smp),
    .rs_i              (rs_i),
    .rs_q              (rs_q),
    .rs_valid          (rs_valid),
    .sched_request     (sched_request),
    .sched_word        (sched_word),
    .sched_acknowledge (sched_acknowledge),
    .fifo_write        (fifo_write),
    .fifo_wdata        (fifo_wdata),
    .count             (sample_count),
    .passed_pulse      (passed_pulse),
    .marked_pulse      (marked_pulse),
    .smp_active        (smp_active)
  );

  sample_fifo u_sample_fifo (
    .scan_en     (scan_en),
    .write_clk   (clk_smp_root),
    .write_rst_n (smp_rst_sync_n),
    .write       (fifo_write),
    .wdata       (fifo_wdata),
    .read_clk    (clk_dsp_root),
    .read_rst_n  (dsp_rst_sync_n),
    .read        (fifo_read),
    .rdata       (fifo_rdata),
    .empty       (fifo_empty)
  );

  smp_regs #(
    .TAPS (TAPS)
  ) u_smp_regs (
    .clk          (clk_smp_root),
    .rst_n        (smp_rst_sync_n),
    .scan_en      (scan_en),
    .request      (smp_request),
    .write        (smp_write),
    .address      (smp_address),
    .write_data   (smp_write_data),
    .acknowledge  (smp_acknowledge),
    .read_data    (smp_read_data),
    .status       (smp_status),
    .out_of_reset (smp_out_of_reset),
    .run          (smp_run),
    .nco_freq     (nco_freq),
    .step         (resampler_step),
    .coef_write   (coef_write),
    .coef_phase   (coef_phase),
    .coef_tap     (coef_tap),
    .coef_wdata   (coef_wdata),
    .coef_rdata   (coef_rdata),
    .sample_valid (in_valid),
    .count        (sample_count),
    .passed_pulse (passed_pulse),
    .marked_pulse (marked_pulse)
  );

  // Core clock units
  burst_writer u_burst_writer (
    .clk               (clk_dsp_root),
    .rst_n             (dsp_rst_sync_n),
    .scan_en           (scan_en),
    .run               (dsp_run),
    .preamble_length   (preamble_length),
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
    .write             (buffer_write),
    .write_bank        (buffer_write_bank),
    .write_phase       (buffer_write_phase),
    .write_address     (buffer_write_address),
    .write_data        (buffer_write_data),
    .demod_start       (demod_start),
    .demod_bank        (demod_bank),
    .energy0           (energy0),
    .energy1           (energy1),
    .energy2           (energy2),
    .energy3           (energy3),
    .bank_release      (bank_release),
    .idle              (idle),
    .dropped_pulse     (dropped_pulse),
    .ignored_pulse     (ignored_pulse)
  );

  burst_buffer u_burst_buffer (
    .clk           (clk_dsp_root),
    .rst_n         (dsp_rst_sync_n),
    .scan_en       (scan_en),
    .write         (buffer_write),
    .write_bank    (buffer_write_bank),
    .write_phase   (buffer_write_phase),
    .write_address (buffer_write_address),
    .write_data    (buffer_write_data),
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

  timing_recovery u_timing_recovery (
    .clk          (clk_dsp_root),
    .rst_n        (dsp_rst_sync_n),
    .scan_en      (scan_en),
    .demod_start  (demod_start),
    .energy0      (energy0),
    .energy1      (energy1),
    .energy2      (energy2),
    .energy3      (energy3),
    .phase_select (phase_select),
    .phase_valid  (phase_valid)
  );

  freq_estimator u_freq_estimator (
    .clk             (clk_dsp_root),
    .rst_n           (dsp_rst_sync_n),
    .scan_en         (scan_en),
    .start           (phase_valid),
    .bank            (demod_bank),
    .phase_select    (phase_select),
    .preamble_length (preamble_length),
    .pattern         (pattern),
    .est_read        (est_read),
    .est_bank        (est_bank),
    .est_phase       (est_phase),
    .est_address     (est_address),
    .est_rdata       (est_rdata),
    .est_rvalid      (est_rvalid),
    .done            (estimate_done),
    .frequency       (frequency),
    .phase0          (phase0),
    .soft_scale      (soft_scale)
  );

  phase_tracker u_phase_tracker (
    .clk             (clk_dsp_root),
    .rst_n           (dsp_rst_sync_n),
    .scan_en         (scan_en),
    .start           (estimate_done),
    .bank            (demod_bank),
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
    .clk           (clk_dsp_root),
    .rst_n         (dsp_rst_sync_n),
    .scan_en       (scan_en),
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

  // Count a burst when its last beat is taken
  assign done_pulse = m_axis_tvalid && m_axis_tready && m_axis_tlast;

  dsp_regs u_dsp_regs (
    .clk             (clk_dsp_root),
    .rst_n           (dsp_rst_sync_n),
    .scan_en         (scan_en),
    .request         (dsp_request),
    .write           (dsp_write),
    .address         (dsp_address),
    .write_data      (dsp_write_data),
    .acknowledge     (dsp_acknowledge),
    .read_data       (dsp_read_data),
    .status          (dsp_status),
    .out_of_reset    (dsp_active),
    .run             (dsp_run),
    .preamble_length (preamble_length),
    .loop_gain       (loop_gain),
    .pattern         (pattern),
    .idle            (idle),
    .dropped_pulse   (dropped_pulse),
    .ignored_pulse   (ignored_pulse),
    .done_pulse      (done_pulse)
  );

  // Register ring
  ring_node u_ring_node (
    .clk             (clk_ring_root),
    .rst_n           (ring_rst_sync_n),
    .ring_in_data    (ring_in_data),
    .ring_in_valid   (ring_in_valid),
    .ring_out_data   (ring_out_data),
    .ring_out_valid  (ring_out_valid),
    .dsp_request     (dsp_request),
    .dsp_write       (dsp_write),
    .dsp_address     (dsp_address),
    .dsp_write_data  (dsp_write_data),
    .dsp_acknowledge (dsp_acknowledge),
    .dsp_read_data   (dsp_read_data),
    .dsp_status      (dsp_status),
    .dsp_in_reset    (~dsp_active),
    .smp_request     (smp_request),
    .smp_write       (smp_write),
    .smp_address     (smp_address),
    .smp_write_data  (smp_write_data),
    .smp_acknowledge (smp_acknowledge),
    .smp_read_data   (smp_read_data),
    .smp_status      (smp_status),
    .smp_in_reset    (~smp_out_of_reset)
  );

endmodule
