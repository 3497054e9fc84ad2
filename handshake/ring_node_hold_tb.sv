// Ring node access fields across a ring reset

`timescale 1ns/1ps

module ring_node_hold_tb;

  logic clk_ring = 1'b0;
  logic clk_dsp = 1'b0;
  logic clk_smp = 1'b0;
  logic ring_rst_n = 1'b1;

  logic [7:0]  ring_in_data = 8'h00;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;

  logic        dsp_request;
  logic        dsp_write;
  logic [7:0]  dsp_address;
  logic [31:0] dsp_write_data;
  logic        smp_request;
  logic        smp_write;
  logic [7:0]  smp_address;
  logic [31:0] smp_write_data;

  int errors = 0;

  // Clocks at the nominal periods, with no edge of one on an edge of another
  initial begin
    #13.3;
    forever #50 clk_ring = ~clk_ring;
  end

  initial begin
    #0.7;
    forever #6.25 clk_dsp = ~clk_dsp;
  end

  initial begin
    #2.9;
    forever #6.944 clk_smp = ~clk_smp;
  end

  // No acknowledge comes back, so each request stays up until the ring reset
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
    .dsp_acknowledge (1'b0),
    .dsp_read_data   (32'h0),
    .dsp_status      (2'd0),
    .dsp_in_reset    (1'b0),
    .smp_request     (smp_request),
    .smp_write       (smp_write),
    .smp_address     (smp_address),
    .smp_write_data  (smp_write_data),
    .smp_acknowledge (1'b0),
    .smp_read_data   (32'h0),
    .smp_status      (2'd0),
    .smp_in_reset    (1'b0)
  );

  // Register block side of each channel
  // A register block takes the request through two flops of its own clock
  // and decodes the fields at the edge where the second flop is high. The
  // fields must hold from the launch until neither flop nor the request is
  // high, also when a ring reset withdraws the request.
  logic [1:0] dsp_sync = 2'b00;
  logic [1:0] smp_sync = 2'b00;

  always @(posedge clk_dsp)
    dsp_sync <= {dsp_sync[0], dsp_request};

  always @(posedge clk_smp)
    smp_sync <= {smp_sync[0], smp_request};

  logic [40:0] launched [2];
  bit          watching [2];
  int          taken_after_reset [2];
  int          resets_met [2];

  function automatic logic [40:0] fields(input int domain);
    return domain == 0 ? {dsp_write, dsp_address, dsp_write_data} : {smp_write, smp_address, smp_write_data};
  endfunction

  function automatic bit pending(input int domain);
    return domain == 0 ? (dsp_request || dsp_sync != 2'b00) : (smp_request || smp_sync != 2'b00);
  endfunction

  function automatic string shown(input logic [40:0] value);
    return $sformatf("write %b address %h data %h", value[40], value[39:32], value[31:0]);
  endfunction

  task automatic compare(input int domain, input string when);
    logic [40:0] now;
    now = fields(domain);
    if (watching[domain] && now !== launched[domain]) begin
      errors++;
      if (errors <= 20)
        $display("%t FAIL %s fields changed %s while the synchronized request is pending: %s, launched %s",
                 $realtime, domain == 0 ? "dsp" : "smp", when, shown(now), shown(launched[domain]));
    end
  endtask

  // Watch every change of the fields, and the edges that would take them
  always @(dsp_write or dsp_address or dsp_write_data)
    compare(0, "between edges");
  always @(smp_write or smp_address or smp_write_data)
    compare(1, "between edges");

  always @(posedge clk_dsp) begin
    compare(0, "at a clk_dsp edge");
    if (watching[0] && dsp_sync[1] && !dsp_request)
      taken_after_reset[0]++;
  end

  always @(posedge clk_smp) begin
    compare(1, "at a clk_smp edge");
    if (watching[1] && smp_sync[1] && !smp_request)
      taken_after_reset[1]++;
  end

  // Watch from the launch until the request and both flops are low
  always @(posedge dsp_request)
    watching[0] = 1'b1;

  always @(posedge smp_request)
    watching[1] = 1'b1;

  always @(negedge clk_dsp)
    if (watching[0] && !pending(0))
      watching[0] = 1'b0;

  always @(negedge clk_smp)
    if (watching[1] && !pending(1))
      watching[1] = 1'b0;

  // Launch one write frame, then reset the ring node offset_ns after the edge that takes B7
  task automatic write_then_reset(input int domain, input logic [7:0] address, input logic [31:0] data,
                                  input real offset_ns);
    logic [7:0] frame [8];
    frame = '{8'h00, domain == 0 ? 8'h01 : 8'h03, address, data[7:0], data[15:8], data[23:16], data[31:24], 8'h00};
    launched[domain] = {1'b1, address, data};
    for (int k = 0; k < 8; k++) begin
      @(negedge clk_ring);
      ring_in_data = frame[k];
      ring_in_valid = 1'b1;
    end
    @(posedge clk_ring);

    // Close the frame and reset the node while the request is up
    fork
      begin
        @(negedge clk_ring);
        ring_in_valid = 1'b0;
        ring_in_data = 8'h00;
      end
      begin
        #(offset_ns * 1ns);
        if (!(domain == 0 ? dsp_request : smp_request)) begin
          errors++;
          $display("%t FAIL %s write to 0x%02h not launched", $realtime, domain == 0 ? "dsp" : "smp", address);
        end
        if (domain == 0 ? dsp_sync[0] : smp_sync[0])
          resets_met[domain]++;
        ring_rst_n = 1'b0;
        #(150ns);
        ring_rst_n = 1'b1;
      end
    join

    // Let the far side settle before the next frame
    repeat (3) @(posedge clk_ring);
    if (watching[domain]) begin
      errors++;
      $display("%t FAIL %s request still pending 300 ns after the ring reset", $realtime,
               domain == 0 ? "dsp" : "smp");
      watching[domain] = 1'b0;
    end
  endtask

  initial begin
    watching = '{1'b0, 1'b0};
    taken_after_reset = '{0, 0};
    resets_met = '{0, 0};

    $timeformat(-9, 1, " ns", 12);
    $display("ring_node_hold: reset");
    #5;
    ring_rst_n = 1'b0;
    #200;
    ring_rst_n = 1'b1;
    repeat (2) @(negedge clk_ring);

    // Sweep the reset over the first 96 ns of each request, in both channels
    for (int step = 0; step < 39; step++) begin
      real offset_ns;
      offset_ns = 1.0 + 2.5 * step + 0.37 * (step % 3);
      $display("ring_node_hold: ring reset %0.2f ns after B7", offset_ns);
      write_then_reset(0, 8'h1F, 32'hA5C3_0F96 ^ step, offset_ns);
      write_then_reset(1, 8'h83 + 8'(step % 4), 32'h5A3C_F069 ^ (step << 8), offset_ns);
    end

    // The sweep must have met synchronizers that still held the request
    for (int domain = 0; domain < 2; domain++) begin
      $display("ring_node_hold: %s resets met the synchronizer %0d times, %0d edges took the request after it fell",
               domain == 0 ? "dsp" : "smp", resets_met[domain], taken_after_reset[domain]);
      if (resets_met[domain] == 0 || taken_after_reset[domain] == 0) begin
        errors++;
        $display("FAIL %s: no ring reset met a request in the synchronizer", domain == 0 ? "dsp" : "smp");
      end
    end

    if (errors == 0) begin
      $display("PASS ring_node_hold_tb");
    end else begin
      $display("FAIL ring_node_hold_tb: %0d errors", errors);
      $error("ring_node_hold_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
