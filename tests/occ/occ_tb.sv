// OCC capture pulse testbench

`timescale 1ns / 1fs
`default_nettype none

module occ_tb;

  localparam int PHASES = 16;
  localparam int SHIFT_PULSES = 8;
  localparam int FUNCTIONAL_CYCLES = 32;
  localparam real SCAN_PERIOD = 40.0;
  localparam real SCAN_EN_LOW = 300.0;
  localparam real IDLE_AFTER_FALL = 100.0;
  localparam real IDLE_AFTER_RISE = 200.0;
  localparam real WIDTH_FRACTION = 0.45;
  localparam real TOLERANCE = 0.001;

  typedef struct {
    realtime at;
    logic    level;
    byte     source;
  } edge_record_t;

  real          period;
  string        clock_name;
  int           passed;
  int           failed;
  int           errors;
  bit           monitor_on;
  realtime      last_change;
  realtime      narrowest_level;
  realtime      last_functional_rise;
  realtime      last_scan_rise;
  int           functional_rises;
  edge_record_t edges[$];

  logic clk_functional;
  logic scan_clk;
  logic test_mode;
  logic scan_en;
  logic rst_n;
  wire  clk_out;

  occ u_occ (
    .clk_functional (clk_functional),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .rst_n          (rst_n),
    .clk_out        (clk_out)
  );

  // Record each rise time before the edge itself, so the monitor can name
  // the source of a clk_out edge without racing the generator.
  task automatic run_functional_clock();
    forever begin
      #(period / 2.0);
      if (clk_functional == 1'b0) begin
        last_functional_rise = $realtime;
        functional_rises++;
      end
      clk_functional = ~clk_functional;
    end
  endtask

  task automatic scan_pulse();
    last_scan_rise = $realtime;
    scan_clk = 1'b1;
    #(SCAN_PERIOD / 2.0);
    scan_clk = 1'b0;
    #(SCAN_PERIOD / 2.0);
  endtask

  function automatic void report_error(string message);
    errors++;
    $display("%s ERROR %0.3f ns: %s", clock_name, $realtime, message);
  endfunction

  function automatic bit near(realtime a, realtime b);
    return (a - b < TOLERANCE) && (b - a < TOLERANCE);
  endfunction

  // Watch every clk_out change
  always @(clk_out) begin : monitor
    realtime now;
    realtime width;
    byte     source;
    now = $realtime;
    width = now - last_change;
    source = "-";
    if (clk_out === 1'b1) begin
      if (near(now, last_functional_rise)) begin
        source = "F";
      end else if (near(now, last_scan_rise)) begin
        source = "S";
      end else begin
        source = "?";
      end
    end
    if (monitor_on) begin
      if (clk_out !== 1'b0 && clk_out !== 1'b1) begin
        report_error($sformatf("clk_out is %b", clk_out));
      end else if (width < WIDTH_FRACTION * period) begin
        report_error($sformatf("glitch, clk_out was %s for %0.3f ns", clk_out ? "low" : "high", width));
      end
      if (width < narrowest_level) begin
        narrowest_level = width;
      end
    end
    edges.push_back('{at: now, level: clk_out, source: source});
    last_change = now;
  end

  // Collect the rises of one window
  function automatic void find_rises(realtime start, realtime stop, ref int index[$]);
    index.delete();
    foreach (edges[i]) begin
      if (edges[i].level === 1'b1 && edges[i].at > start - TOLERANCE && edges[i].at < stop - TOLERANCE) begin
        index.push_back(i);
      end
    end
  endfunction

  function automatic realtime high_time(int index);
    if (index + 1 < edges.size()) begin
      return edges[index + 1].at - edges[index].at;
    end
    return 0.0;
  endfunction

  function automatic void record_result(string name, bit ok, string details);
    if (ok) begin
      passed++;
    end else begin
      failed++;
    end
    $display("%s %s: %s, %s", clock_name, ok ? "pass" : "FAIL", name, details);
  endfunction

  // Check that clk_out follows the functional clock alone
  task automatic check_functional(string name);
    realtime start;
    int      errors_before;
    int      rises_before;
    int      expected;
    int      index[$];
    bit      ok;
    realtime narrowest;

    errors_before = errors;
    @(negedge clk_functional);
    start = $realtime;
    rises_before = functional_rises;

    // Toggle scan_clk and scan_en, neither may reach clk_out
    fork
      begin
        repeat (int'(FUNCTIONAL_CYCLES * period / SCAN_PERIOD)) begin
          scan_pulse();
        end
      end
      begin
        repeat (FUNCTIONAL_CYCLES * 2) begin
          #(period * 0.37);
          scan_en = $urandom_range(1);
        end
      end
    join
    scan_en = 1'b1;
    @(negedge clk_functional);
    expected = functional_rises - rises_before;
    #(period / 4.0);

    find_rises(start, $realtime, index);
    ok = (index.size() == expected) && (errors == errors_before);
    narrowest = period;
    foreach (index[i]) begin
      if (edges[index[i]].source != "F") begin
        ok = 0;
        report_error($sformatf("clk_out rise at %0.3f ns is not a functional edge", edges[index[i]].at));
      end
      if (high_time(index[i]) < narrowest) begin
        narrowest = high_time(index[i]);
      end
    end
    record_result(name, ok, $sformatf("%0d clk_out rises for %0d clk_functional rises, narrowest high %0.3f ns",
                                      index.size(), expected, narrowest));
  endtask

  // Check a burst of shift pulses at clk_out
  task automatic shift_and_check(string name, realtime idle_start);
    realtime start;
    int      errors_before;
    int      index[$];
    bit      ok;
    string   first;

    errors_before = errors;
    start = $realtime;
    repeat (SHIFT_PULSES) begin
      scan_pulse();
    end

    find_rises(idle_start, $realtime, index);
    ok = (index.size() == SHIFT_PULSES) && (errors == errors_before);
    foreach (index[i]) begin
      if (edges[index[i]].source != "S") begin
        ok = 0;
        report_error($sformatf("clk_out rise at %0.3f ns is not a scan_clk edge", edges[index[i]].at));
      end
    end
    first = "lost";
    if (index.size() > 0 && near(edges[index[0]].at, start)) begin
      first = "kept";
    end else begin
      ok = 0;
    end
    record_result(name, ok, $sformatf("%0d clk_out rises for %0d scan_clk pulses, first edge %s",
                                      index.size(), SHIFT_PULSES, first));
  endtask

  // Run one capture with scan_en falling at the given phase
  task automatic capture_and_check(int phase);
    realtime offset;
    realtime fall_time;
    realtime rise_time;
    realtime unload_start;
    int      errors_before;
    int      index[$];
    bit      ok;
    realtime first_high;
    realtime second_high;
    realtime low_between;
    realtime delay;
    string   details;

    // Place the offsets half a step off the clock edges, because scan_en
    // changing exactly on an edge is a race in a zero-delay simulation.
    errors_before = errors;
    offset = (phase + 0.5) * period / PHASES;
    @(posedge clk_functional);
    #(offset);
    fall_time = $realtime;
    scan_en = 1'b0;

    // Keep scan_clk idle for the minimum time, then let the tester run it.
    // No scan_clk edge may reach clk_out while scan_en is low.
    #(IDLE_AFTER_FALL);
    repeat (int'((SCAN_EN_LOW - IDLE_AFTER_FALL) / SCAN_PERIOD)) begin
      scan_pulse();
    end
    #(fall_time + SCAN_EN_LOW - $realtime);
    rise_time = $realtime;
    scan_en = 1'b1;

    #(IDLE_AFTER_RISE);
    unload_start = $realtime;

    // Measure the capture pulses
    find_rises(fall_time, unload_start, index);
    ok = (index.size() == 2) && (errors == errors_before);
    first_high = 0.0;
    second_high = 0.0;
    low_between = 0.0;
    delay = 0.0;
    foreach (index[i]) begin
      if (edges[index[i]].source != "F") begin
        ok = 0;
        report_error($sformatf("capture rise at %0.3f ns is not a functional edge", edges[index[i]].at));
      end
    end
    if (index.size() > 0) begin
      delay = edges[index[0]].at - fall_time;
      first_high = high_time(index[0]);
    end
    if (index.size() > 1) begin
      second_high = high_time(index[1]);
      low_between = edges[index[1]].at - edges[index[0]].at - first_high;
    end
    if (index.size() == 2) begin
      if (first_high < WIDTH_FRACTION * period || second_high < WIDTH_FRACTION * period ||
          low_between < WIDTH_FRACTION * period) begin
        ok = 0;
      end
      if (edges[index[1]].at + second_high > rise_time) begin
        ok = 0;
        report_error("capture pulses run past the rise of scan_en");
      end
    end else begin
      report_error($sformatf("%0d capture pulses, expected 2", index.size()));
    end
    details = $sformatf("offset %6.3f ns, %0d pulses from %7.3f ns after scan_en fall, high %0.3f / %0.3f ns, low %0.3f ns",
                        offset, index.size(), delay, first_high, second_high, low_between);
    record_result($sformatf("capture phase %0d", phase), ok, details);

    shift_and_check($sformatf("unload after phase %0d", phase), rise_time);
  endtask

  initial begin
    if (!$value$plusargs("period_ns=%f", period)) begin
      $fatal(1, "give the functional clock period as +period_ns=");
    end
    if (!$value$plusargs("clock=%s", clock_name)) begin
      clock_name = "occ";
    end
    $display("%s functional period %0.4f ns, %0d phases, minimum width %0.3f ns",
             clock_name, period, PHASES, WIDTH_FRACTION * period);

    clk_functional = 1'b0;
    scan_clk = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    rst_n = 1'b0;
    last_change = 0.0;
    narrowest_level = 1.0e6;
    last_functional_rise = -1.0e6;
    last_scan_rise = -1.0e6;
    fork
      run_functional_clock();
    join_none

    // Reset in functional mode
    #(10 * period);
    @(negedge clk_functional);
    rst_n = 1'b1;
    repeat (4) @(posedge clk_functional);
    monitor_on = 1'b1;
    check_functional("functional mode");

    // Enter test mode in a low phase of both clocks
    repeat (4) @(posedge clk_functional);
    @(negedge clk_functional);
    #(period / 4.0);
    test_mode = 1'b1;
    repeat (4) @(posedge clk_functional);
    #(period / 4.0);
    shift_and_check("first load", $realtime);

    for (int phase = 0; phase < PHASES; phase++) begin
      capture_and_check(phase);
    end

    // Leave test mode in a low phase of both clocks
    @(negedge clk_functional);
    #(period / 4.0);
    test_mode = 1'b0;
    repeat (4) @(posedge clk_functional);
    check_functional("functional mode after test");

    $display("%s narrowest clk_out level %0.3f ns, limit %0.3f ns", clock_name, narrowest_level,
             WIDTH_FRACTION * period);
    $display("%s %0d passed, %0d failed", clock_name, passed, failed);
    if (failed != 0) begin
      $error("%s OCC check failed", clock_name);
    end
    $finish;
  end

endmodule

`default_nettype wire
