// Ring node unit test

`timescale 1ns/1ps

module ring_node_tb;

  localparam int TAPS = 6;

  logic clk_ring = 1'b0;
  logic clk_dsp_free = 1'b0;
  logic clk_smp = 1'b0;
  logic dsp_clock_on = 1'b1;
  logic clk_dsp;
  logic ring_rst_n = 1'b1;
  logic dsp_rst_n = 1'b1;
  logic smp_rst_n = 1'b1;

  logic [7:0]  ring_in_data = 8'h00;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;

  logic        dsp_request;
  logic        dsp_write;
  logic [7:0]  dsp_address;
  logic [31:0] dsp_write_data;
  logic        dsp_acknowledge;
  logic [31:0] dsp_read_data;
  logic [1:0]  dsp_status;
  logic        dsp_out_of_reset;
  logic        smp_request;
  logic        smp_write;
  logic [7:0]  smp_address;
  logic [31:0] smp_write_data;
  logic        smp_acknowledge;
  logic [31:0] smp_read_data;
  logic [1:0]  smp_status;
  logic        smp_out_of_reset;

  logic         dsp_run;
  logic [8:0]   preamble_length;
  logic [11:0]  loop_gain;
  logic [511:0] pattern;
  logic         smp_run;
  logic [31:0]  nco_freq;
  logic [31:0]  step;
  logic         coef_write;
  logic [3:0]   coef_phase;
  logic [2:0]   coef_tap;
  logic [11:0]  coef_wdata;
  logic [11:0]  coef_table [16][8];

  logic [7:0] sent [$];
  logic [7:0] expected [$];
  logic [7:0] received [$];
  int errors = 0;

  // Clocks
  always #50 clk_ring = ~clk_ring;
  always #6.25 clk_dsp_free = ~clk_dsp_free;
  always #6.944 clk_smp = ~clk_smp;
  assign clk_dsp = clk_dsp_free & dsp_clock_on;

  ring_node u_ring_node (
    .clk             (clk_ring),
    .rst_n           (ring_rst_n),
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
    .dsp_in_reset    (~dsp_out_of_reset),
    .smp_request     (smp_request),
    .smp_write       (smp_write),
    .smp_address     (smp_address),
    .smp_write_data  (smp_write_data),
    .smp_acknowledge (smp_acknowledge),
    .smp_read_data   (smp_read_data),
    .smp_status      (smp_status),
    .smp_in_reset    (~smp_out_of_reset)
  );

  dsp_regs u_dsp_regs (
    .clk             (clk_dsp),
    .rst_n           (dsp_rst_n),
    .scan_en         (1'b0),
    .request         (dsp_request),
    .write           (dsp_write),
    .address         (dsp_address),
    .write_data      (dsp_write_data),
    .acknowledge     (dsp_acknowledge),
    .read_data       (dsp_read_data),
    .status          (dsp_status),
    .out_of_reset    (dsp_out_of_reset),
    .run             (dsp_run),
    .preamble_length (preamble_length),
    .loop_gain       (loop_gain),
    .pattern         (pattern),
    .idle            (1'b1),
    .dropped_pulse   (1'b0),
    .ignored_pulse   (1'b0),
    .done_pulse      (1'b0)
  );

  smp_regs #(.TAPS(TAPS)) u_smp_regs (
    .clk          (clk_smp),
    .rst_n        (smp_rst_n),
    .scan_en      (1'b0),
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
    .step         (step),
    .coef_write   (coef_write),
    .coef_phase   (coef_phase),
    .coef_tap     (coef_tap),
    .coef_wdata   (coef_wdata),
    .coef_rdata   (coef_table[coef_phase][coef_tap]),
    .sample_valid (1'b0),
    .count        (16'h1234),
    .passed_pulse (1'b0),
    .marked_pulse (1'b0)
  );

  // Model the resampler coefficient table
  always_ff @(posedge clk_smp) begin
    if (coef_write) begin
      coef_table[coef_phase][coef_tap] <= coef_wdata;
    end
  end

  // Collect the ring output
  always @(posedge clk_ring) begin
    if (ring_out_valid) begin
      received.push_back(ring_out_data);
    end
  end

  // Drive one frame and queue the bytes expected back
  task automatic send_frame(input logic [7:0] hop, input logic [7:0] command, input logic [7:0] address,
                            input logic [31:0] data, input logic [7:0] status_out,
                            input logic [31:0] data_out, input logic gap);
    logic [7:0] frame [8];
    frame = '{hop, command, address, data[7:0], data[15:8], data[23:16], data[31:24], 8'h00};
    for (int k = 0; k < 8; k++) begin
      @(negedge clk_ring);
      ring_in_data = frame[k];
      ring_in_valid = 1'b1;
    end
    expected.push_back(hop - 8'd1);
    expected.push_back(command);
    expected.push_back(address);
    for (int k = 0; k < 4; k++) begin
      expected.push_back(data_out[8*k +: 8]);
    end
    expected.push_back(status_out);
    if (gap) begin
      @(negedge clk_ring);
      ring_in_valid = 1'b0;
    end
  endtask

  task automatic idle_ring(input int cycles);
    @(negedge clk_ring);
    ring_in_valid = 1'b0;
    repeat (cycles) @(negedge clk_ring);
  endtask

  task automatic check(input string name);
    idle_ring(20);
    if (received.size() != expected.size()) begin
      $display("FAIL %s: %0d bytes out, %0d expected", name, received.size(), expected.size());
      errors++;
    end else begin
      for (int k = 0; k < expected.size(); k++) begin
        if (received[k] !== expected[k]) begin
          $display("FAIL %s: byte %0d is %h, expected %h", name, k, received[k], expected[k]);
          errors++;
        end
      end
      $display("%s: %0d bytes checked", name, expected.size());
    end
    received.delete();
    expected.delete();
  endtask

  localparam logic [7:0] READ_DSP  = 8'h00;
  localparam logic [7:0] WRITE_DSP = 8'h01;
  localparam logic [7:0] READ_SMP  = 8'h02;
  localparam logic [7:0] WRITE_SMP = 8'h03;

  initial begin
    // Assert the resets with an edge so that gated registers see them too
    $display("ring_node: reset");
    #5;
    ring_rst_n = 1'b0;
    dsp_rst_n = 1'b0;
    smp_rst_n = 1'b0;
    #400;
    ring_rst_n = 1'b1;
    dsp_rst_n = 1'b1;
    smp_rst_n = 1'b1;
    idle_ring(10);

    $display("ring_node: reads and writes in both domains");
    send_frame(8'h00, WRITE_DSP, 8'h10, 32'h12345678, 8'h80, 32'h12345678, 1'b1);
    send_frame(8'h00, READ_DSP, 8'h10, 32'h0, 8'h80, 32'h12345678, 1'b1);
    send_frame(8'h00, WRITE_SMP, 8'h02, 32'hCAFEBABE, 8'h80, 32'hCAFEBABE, 1'b1);
    send_frame(8'h00, READ_SMP, 8'h02, 32'hFFFFFFFF, 8'h80, 32'hCAFEBABE, 1'b1);
    send_frame(8'h00, READ_SMP, 8'h0A, 32'h0, 8'h80, 32'h00001234, 1'b1);
    check("single frames");

    $display("ring_node: back-to-back frames");
    send_frame(8'h00, WRITE_SMP, 8'h85, 32'h00000ABC, 8'h80, 32'h00000ABC, 1'b0);
    send_frame(8'h00, READ_SMP, 8'h85, 32'h0, 8'h80, 32'h00000ABC, 1'b0);
    send_frame(8'h03, READ_DSP, 8'h10, 32'h55AA55AA, 8'h00, 32'h55AA55AA, 1'b0);
    send_frame(8'h00, WRITE_SMP, 8'h86, 32'h1, 8'h83, 32'h1, 1'b0);
    send_frame(8'h00, WRITE_DSP, 8'h02, 32'd33, 8'h83, 32'd33, 1'b0);
    send_frame(8'h00, READ_DSP, 8'h01, 32'h0, 8'h80, 32'h3, 1'b0);
    send_frame(8'h00, WRITE_DSP, 8'h02, 32'd64, 8'h80, 32'd64, 1'b0);
    send_frame(8'h00, READ_DSP, 8'h02, 32'h0, 8'h80, 32'd64, 1'b0);
    send_frame(8'h00, READ_SMP, 8'h02, 32'h0, 8'h80, 32'hCAFEBABE, 1'b0);
    send_frame(8'h00, 8'h04, 8'h00, 32'h0, 8'h83, 32'h0, 1'b0);
    send_frame(8'h00, READ_DSP, 8'h55, 32'h0, 8'h83, 32'h0, 1'b1);
    check("back-to-back frames");

    $display("ring_node: frame to a domain in reset");
    smp_rst_n = 1'b0;
    idle_ring(4);
    send_frame(8'h00, WRITE_SMP, 8'h02, 32'h11111111, 8'h82, 32'h11111111, 1'b1);
    send_frame(8'h00, READ_DSP, 8'h02, 32'h0, 8'h80, 32'd64, 1'b1);
    smp_rst_n = 1'b1;
    idle_ring(4);
    send_frame(8'h00, READ_SMP, 8'h02, 32'h0, 8'h80, 32'h0, 1'b1);
    check("domain in reset");

    $display("ring_node: frame while the handshake is busy");
    dsp_clock_on = 1'b0;
    send_frame(8'h00, WRITE_DSP, 8'h03, 32'h00000777, 8'h84, 32'h00000777, 1'b0);
    send_frame(8'h00, READ_DSP, 8'h03, 32'h0, 8'h81, 32'h0, 1'b0);
    send_frame(8'h00, READ_SMP, 8'h00, 32'h0, 8'h80, 32'h0, 1'b1);
    idle_ring(4);
    dsp_clock_on = 1'b1;
    idle_ring(10);
    send_frame(8'h00, READ_DSP, 8'h03, 32'h0, 8'h80, 32'h00000777, 1'b1);
    check("busy handshake");

    $display("ring_node: domain reset during a handshake");
    dsp_clock_on = 1'b0;
    send_frame(8'h00, READ_DSP, 8'h03, 32'h0, 8'h84, 32'h0, 1'b0);
    dsp_rst_n = 1'b0;
    send_frame(8'h00, READ_DSP, 8'h03, 32'h0, 8'h82, 32'h0, 1'b1);
    dsp_clock_on = 1'b1;
    idle_ring(2);
    dsp_rst_n = 1'b1;
    idle_ring(4);
    send_frame(8'h00, READ_DSP, 8'h03, 32'h0, 8'h80, 32'h0, 1'b1);
    check("reset during handshake");

    $display("ring_node: configuration lock and sticky error");
    send_frame(8'h00, WRITE_DSP, 8'h00, 32'h1, 8'h80, 32'h1, 1'b0);
    send_frame(8'h00, WRITE_DSP, 8'h03, 32'h123, 8'h83, 32'h123, 1'b0);
    send_frame(8'h00, WRITE_DSP, 8'h1F, 32'h1, 8'h83, 32'h1, 1'b0);
    send_frame(8'h00, WRITE_DSP, 8'h01, 32'h2, 8'h80, 32'h2, 1'b0);
    send_frame(8'h00, READ_DSP, 8'h01, 32'h0, 8'h80, 32'h1, 1'b0);
    send_frame(8'h00, WRITE_DSP, 8'h08, 32'h0, 8'h83, 32'h0, 1'b0);
    send_frame(8'h00, WRITE_SMP, 8'h00, 32'h1, 8'h80, 32'h1, 1'b0);
    send_frame(8'h00, WRITE_SMP, 8'h03, 32'h40000000, 8'h83, 32'h40000000, 1'b0);
    send_frame(8'h00, WRITE_SMP, 8'h80, 32'h7FF, 8'h83, 32'h7FF, 1'b0);
    send_frame(8'h00, WRITE_SMP, 8'h00, 32'h0, 8'h80, 32'h0, 1'b0);
    send_frame(8'h00, WRITE_SMP, 8'h03, 32'h40000000, 8'h80, 32'h40000000, 1'b0);
    send_frame(8'h00, READ_SMP, 8'h03, 32'h0, 8'h80, 32'h40000000, 1'b0);
    send_frame(8'h00, READ_SMP, 8'h87, 32'h0, 8'h80, 32'h0, 1'b1);
    check("configuration lock");

    $display("ring_node: cut frame and forwarded frames");
    for (int k = 0; k < 5; k++) begin
      @(negedge clk_ring);
      ring_in_data = (k == 0) ? 8'h00 : 8'h01;
      ring_in_valid = 1'b1;
      expected.push_back((k == 0) ? 8'hFF : 8'h01);
    end
    idle_ring(1);
    send_frame(8'h00, READ_DSP, 8'h03, 32'h0, 8'h80, 32'h0, 1'b1);
    send_frame(8'hFF, WRITE_DSP, 8'h03, 32'h0, 8'h00, 32'h0, 1'b1);
    check("cut and forwarded frames");

    if (errors == 0) begin
      $display("PASS ring_node_tb");
    end else begin
      $error("ring_node_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
