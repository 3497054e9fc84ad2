--- a/tb/milnthorpe_demod_tb.sv
+++ b/tb/milnthorpe_demod_tb.sv
@@ -23,10 +23,12 @@
   localparam logic [7:0] OP_RESET_SWEEP  = 8'h41;
   localparam logic [7:0] OP_CLOCK        = 8'h42;
   localparam logic [7:0] OP_TEST_MODE    = 8'h43;
+  localparam logic [7:0] OP_RESET_READ   = 8'h44;
   localparam logic [7:0] OP_WAIT         = 8'h50;
   localparam logic [7:0] OP_NOTE         = 8'h51;
   localparam logic [7:0] OP_CYCLES       = 8'h52;
   localparam logic [7:0] OP_FIGURE       = 8'h53;
+  localparam logic [7:0] OP_DROP_MEET    = 8'h60;
   localparam logic [7:0] OP_END          = 8'hFF;
 
   localparam int SCRIPT_DEPTH = 8192;
@@ -243,7 +245,8 @@
 
   // Sample driver
   // Modes: 0 valid low, 1 from the file, 2 random values that the design must ignore,
-  // 3 from the file with smp_valid low in sample_gap_percent of the cycles
+  // 3 from the file with smp_valid low in sample_gap_percent of the cycles,
+  // 4 values made up from the index, counted and stopped like the file's
   // The script changes these just after a rising edge, so the driver sees them at the next falling edge.
   int sample_mode;
   int unsigned sample_stop;
@@ -304,6 +307,16 @@
         smp_i <= 12'($urandom);
         smp_q <= 12'($urandom);
       end
+      4: begin
+        if (sample_index < sample_stop) begin
+          smp_valid <= 1'b1;
+          smp_i <= 12'(sample_index * 37);
+          smp_q <= 12'(sample_index * 91);
+          sample_index = sample_index + 1;
+        end else begin
+          smp_valid <= 1'b0;
+        end
+      end
       default: smp_valid <= 1'b0;
     endcase
   end
@@ -508,6 +521,10 @@
   ring_expect_t ring_expected [$];
   bit           ring_ignore;
 
+  // Status and data of the last executed frame that came back
+  logic [7:0]   ring_last_status;
+  logic [31:0]  ring_last_data;
+
   task automatic ring_send(input logic [63:0] frame, input int length, input int gap);
     for (int n = 0; n < length; n++) begin
       @(negedge frame_clk);
@@ -547,6 +564,8 @@
         fail($sformatf("ring %s: hop %h came back, expected %h", ring_name(expected.frame), received[7:0],
                        expected.expect_hop));
       if (expected.executed) begin
+        ring_last_status = received[63:56];
+        ring_last_data = received[55:24];
         if (received[23:8] !== expected.frame[23:8])
           fail($sformatf("ring %s: header came back as %h", ring_name(expected.frame), received[23:8]));
         if (expected.expect_status != 8'h00 && received[63:56] !== expected.expect_status)
@@ -807,6 +826,213 @@
     end
   endtask
 
+  // Core reset with a STATUS read on the way out
+  // The read's B7 is taken at clk_ring edge edge_number after dsp_rst_n rises,
+  // which is E1 for the first edge. The node learns of the release through a
+  // synchronizer, so a read up to E4 may still get 0x82. Whichever read it
+  // launches first is the first access that the core domain sees, and it must
+  // find STATUS at its reset value.
+  task automatic dsp_reset_status_read(input int edge_number);
+    wait_quiet();
+    dsp_rst_n = 1'b0;
+    $display("%t reset dsp, STATUS read at clk_ring edge E%0d after the release", $realtime, edge_number);
+
+    // Hold the reset at least 400 ns, then start the frame 8 - edge_number edges before the release
+    repeat (5) @(posedge clk_ring);
+    fork
+      ring_access(1'b0, 8'd0, 8'h01, 32'h1, 8'h00, 32'hFFFF_FFFF, 0);
+    join_none
+    repeat (8 - edge_number) @(posedge clk_ring);
+    wait_quiet();
+    dsp_rst_n = 1'b1;
+    ring_sync();
+
+    if (ring_last_status !== STATUS_OK && ring_last_status !== 8'h82)
+      fail($sformatf("STATUS read at E%0d after a dsp reset: status %h, expected 80 or 82", edge_number,
+                     ring_last_status));
+    else if (edge_number >= 5 && ring_last_status !== STATUS_OK)
+      fail($sformatf("STATUS read at E%0d after a dsp reset: status %h, expected 80", edge_number,
+                     ring_last_status));
+    $display("%t STATUS read at E%0d after the release: status %h, data %h", $realtime, edge_number,
+             ring_last_status, ring_last_data);
+  endtask
+
+  // Drops that meet a core access
+  // The drop follows the clk_smp edge that takes the sample carrying the
+  // dropped start, and the access follows the clk_ring edge that takes its B7,
+  // each by a fixed count of edges. Both edges are placed at exact times
+  // against clk_dsp by stretching the low phase before them, so a read and a
+  // clearing write at one setting land alike at any clk_dsp period. B7 is
+  // taken a quarter period after a clk_dsp rising edge. At setting 0 the
+  // sample edge comes MEET_BEFORE_PS ahead of it, rounded up to whole periods,
+  // and each setting moves it half a period later.
+  localparam longint MEET_BEFORE_PS = 215000;
+  localparam longint MEET_LEAD_PS = 1000000;
+
+  longint meet_step_ps;
+  bit     meet_included [int];
+  bit     meet_left [int];
+
+  // Copy $realtime to a variable before scaling it, because within one
+  // expression Verilator takes it in whole ns.
+  function automatic longint now_ps();
+    real now_ns;
+    now_ns = $realtime;
+    return longint'(now_ns * 1000.0);
+  endfunction
+
+  task automatic drop_meet(input int kind, input int setting, input int unsigned next_stop,
+                           input int unsigned dropped_before);
+    longint period_ps;
+    longint ring_ps;
+    longint smp_ps;
+    longint dsp_ps;
+    longint b7_ps;
+    longint sample_ps;
+    longint b7_seen_ps;
+    longint b7_phase_ps;
+    longint sample_seen_ps;
+    longint sample_phase_ps;
+    real ahead_ns;
+    int waited;
+
+    // Place both edges from the last clk_dsp rising edge
+    period_ps = 2 * longint'(dsp_half_ns * 1000.0);
+    ring_ps = 2 * longint'(ring_half_ns * 1000.0);
+    smp_ps = 2 * longint'(smp_half_ns * 1000.0);
+    meet_step_ps = period_ps / 2;
+    dsp_ps = longint'(dsp_rise_ns * 1000.0);
+    b7_ps = dsp_ps + (MEET_LEAD_PS / period_ps + 1) * period_ps + period_ps / 4;
+    sample_ps = b7_ps - (MEET_BEFORE_PS + period_ps - 1) / period_ps * period_ps + setting * meet_step_ps;
+    ahead_ns = real'(b7_ps - sample_ps) / 1000.0;
+    b7_seen_ps = 0;
+    b7_phase_ps = 0;
+    sample_seen_ps = 0;
+    sample_phase_ps = 0;
+
+    fork
+      // Stretch clk_ring before the edge that takes B0
+      begin
+        longint first_ps;
+        first_ps = b7_ps - 7 * ring_ps;
+        @(posedge clk_ring);
+        while (now_ps() + 2 * ring_ps <= first_ps)
+          @(posedge clk_ring);
+        ring_rise_at_ns = real'(first_ps) / 1000.0;
+        fork
+          begin
+            if (kind == 0)
+              ring_access(1'b0, 8'd0, 8'h09, dropped_before, STATUS_OK, 32'h0, 0);
+            else
+              ring_access(1'b1, 8'd0, 8'h01, 32'h4, STATUS_OK, 32'h0, 0);
+          end
+          begin
+            repeat (8) @(posedge clk_ring);
+            b7_seen_ps = now_ps();
+            b7_phase_ps = b7_seen_ps - longint'(dsp_rise_ns * 1000.0);
+          end
+        join
+      end
+
+      // Release the sample and stretch clk_smp before the edge that takes it
+      begin
+        @(posedge clk_smp);
+        while (now_ps() + 2 * smp_ps <= sample_ps)
+          @(posedge clk_smp);
+        smp_rise_at_ns = real'(sample_ps) / 1000.0;
+        sample_stop = next_stop;
+        @(posedge clk_smp);
+        sample_seen_ps = now_ps();
+        sample_phase_ps = sample_seen_ps - longint'(dsp_rise_ns * 1000.0);
+      end
+    join
+    ring_sync();
+
+    // Wait for the count to stand still again
+    waited = 0;
+    while (sample_index < next_stop && waited < 100000) begin
+      @(negedge clk_smp);
+      waited++;
+    end
+    if (sample_index != next_stop) begin
+      fail($sformatf("drop meeting setting %0d: samples stopped at %0d, expected %0d", setting, sample_index,
+                     next_stop));
+      return;
+    end
+
+    // Check both edges against their places
+    if (b7_seen_ps != b7_ps || sample_seen_ps != sample_ps) begin
+      fail($sformatf("drop meeting setting %0d: B7 and sample edges at %0d and %0d ps, placed at %0d and %0d ps",
+                     setting, b7_seen_ps, sample_seen_ps, b7_ps, sample_ps));
+      return;
+    end
+    if (b7_phase_ps != period_ps / 4 || sample_phase_ps != (sample_ps - dsp_ps) % period_ps) begin
+      fail($sformatf("drop meeting setting %0d: B7 and sample edges %0d and %0d ps after clk_dsp, not %0d and %0d",
+                     setting, b7_phase_ps, sample_phase_ps, period_ps / 4, (sample_ps - dsp_ps) % period_ps));
+      return;
+    end
+
+    // Record the read, or check the clearing write against the read at this setting
+    if (kind == 0) begin
+      if (ring_last_data !== dropped_before && ring_last_data !== dropped_before + 1) begin
+        fail($sformatf("drop meeting setting %0d: BURSTS_DROPPED %0d, expected %0d or %0d", setting,
+                       ring_last_data, dropped_before, dropped_before + 1));
+      end else begin
+        string outcome;
+        meet_included[setting] = (ring_last_data == dropped_before + 1);
+        outcome = meet_included[setting] ? "includes" : "misses";
+        $display("%t drop meets a read, setting %0d, sample %0.3f ns ahead of B7: the read %s the drop",
+                 $realtime, setting, ahead_ns, outcome);
+      end
+    end else if (!meet_included.exists(setting)) begin
+      fail($sformatf("drop meeting setting %0d: no read at this setting", setting));
+    end else begin
+      $display("%t drop meets a clearing write, setting %0d, sample %0.3f ns ahead of B7: dropped must read %0d",
+               $realtime, setting, ahead_ns, !meet_included[setting]);
+      ring_access(1'b0, 8'd0, 8'h01, meet_included[setting] ? 32'h0 : 32'h4, STATUS_OK, 32'hFFFF_FFFF, 0);
+      ring_sync();
+      meet_left[setting] = ring_last_data[2];
+    end
+    ring_access(1'b0, 8'd0, 8'h09, dropped_before + 1, STATUS_OK, 32'hFFFF_FFFF, 0);
+    ring_sync();
+  endtask
+
+  // Find the meeting in the sweep
+  // A read returns the value held before its own cycle, and each step is
+  // below a clk_dsp period, so the first setting whose read misses the drop
+  // puts the access in the drop's own cycle. The clearing write must leave
+  // STATUS.dropped at 1 there and at 0 one setting before.
+  task automatic drop_meet_summary(input int settings);
+    longint period_ps;
+    int changes;
+    int boundary;
+    period_ps = 2 * longint'(dsp_half_ns * 1000.0);
+    changes = 0;
+    boundary = 0;
+    for (int setting = 0; setting < settings; setting++) begin
+      if (!meet_included.exists(setting) || !meet_left.exists(setting)) begin
+        fail($sformatf("drop meetings: no read and clearing write at setting %0d", setting));
+        return;
+      end
+      if (setting > 0 && meet_included[setting] != meet_included[setting - 1]) begin
+        changes++;
+        boundary = setting;
+      end
+    end
+    if (meet_step_ps <= 0 || meet_step_ps >= period_ps) begin
+      fail($sformatf("drop meetings with clk_dsp at %0d ps: a step of %0d ps", period_ps, meet_step_ps));
+    end else if (changes != 1 || !meet_included[0]) begin
+      fail($sformatf("drop meetings with clk_dsp at %0d ps: reads at settings 0 to %0d do not pass the drop once",
+                     period_ps, settings - 1));
+    end else if (meet_left[boundary] !== 1'b1 || meet_left[boundary - 1] !== 1'b0) begin
+      fail($sformatf("drop meetings: clearing writes at settings %0d and %0d left STATUS.dropped at %0d and %0d",
+                     boundary - 1, boundary, meet_left[boundary - 1], meet_left[boundary]));
+    end else begin
+      $display("%t drop meetings with clk_dsp at %0d ps: reads miss the drop from setting %0d of %0d on",
+               $realtime, period_ps, boundary, settings);
+    end
+  endtask
+
   // Test mode
   // Every capture must give the core and ring domains exactly two clk_dsp
   // pulses. ring_in is held through each capture, so a frame goes in as pairs
@@ -1323,6 +1549,13 @@
         end
         OP_RESET_SWEEP: reset_sweep(a, b);
         OP_TEST_MODE: test_mode_check();
+        OP_RESET_READ: dsp_reset_status_read(a);
+        OP_DROP_MEET: begin
+          if (a[31:24] == 8'd2)
+            drop_meet_summary(a[15:0]);
+          else
+            drop_meet(a[31:24], a[15:0], b, c);
+        end
         OP_CLOCK: begin
           if (a == 0) begin
             dsp_running = b[0];
@@ -1368,9 +1601,12 @@
   // Start
   initial begin
     string path;
+    string cases;
     $timeformat(-9, 1, " ns", 12);
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
+    if (!$value$plusargs("cases=%s", cases))
+      cases = "tests/cases/";
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
     void'($urandom(seed));
@@ -1431,11 +1667,11 @@
       samples[n] = '0;
     for (int n = 0; n < BEAT_DEPTH; n++)
       beats[n] = '0;
-    path = {"tests/cases/", test_name, ".script.hex"};
+    path = {cases, test_name, ".script.hex"};
     $readmemh(path, script);
-    path = {"tests/cases/", test_name, ".samples.hex"};
+    path = {cases, test_name, ".samples.hex"};
     $readmemh(path, samples);
-    path = {"tests/cases/", test_name, ".beats.hex"};
+    path = {cases, test_name, ".beats.hex"};
     $readmemh(path, beats);
     if (script[0][103:96] !== OP_LIMIT) begin
       fail($sformatf("no script for test %s", test_name));
--- a/tests/cases/gen_cases.py
+++ b/tests/cases/gen_cases.py
@@ -34,10 +34,12 @@
 OP_RESET_SWEEP = 0x41
 OP_CLOCK = 0x42
 OP_TEST_MODE = 0x43
+OP_RESET_READ = 0x44
 OP_WAIT = 0x50
 OP_NOTE = 0x51
 OP_CYCLES = 0x52
 OP_FIGURE = 0x53
+OP_DROP_MEET = 0x60
 OP_END = 0xFF
 
 # Sample driver modes
@@ -45,6 +47,16 @@
 VALID_FILE = 1
 VALID_JUNK = 2
 VALID_GAPS = 3
+VALID_COUNTED = 4
+
+# Drop meetings: a read of BURSTS_DROPPED, a clearing write to STATUS, the summary
+MEET_READ = 0
+MEET_CLEAR = 1
+MEET_SUMMARY = 2
+# Settings of the sample edge against the B7 edge of the meeting access, half a
+# clk_dsp period apart. At clk_dsp periods of 10 to 12.5 ns the reads pass the
+# drop at settings 4 to 7, which leaves four settings or more on either side.
+MEET_SETTINGS = 12
 
 # Stream sink modes
 TREADY_HIGH = 0
@@ -141,6 +153,26 @@
         raise ValueError(f"stream too short for count {count}")
 
 
+class Counted:
+    """Made-up samples that the bench numbers itself (VALID_COUNTED), from the first sample after smp run is set."""
+
+    def __init__(self, config, length):
+        self.produced_after = demod.resample(config, [(0, 0)] * length)[1]
+
+    def input_for(self, count):
+        """Index of the first input sample after which count resampled samples exist."""
+        for j, produced in enumerate(self.produced_after):
+            if produced >= count:
+                return j + 1
+        raise ValueError(f"too few samples for count {count}")
+
+    def stop_before(self, count):
+        """Number of input samples after which the next one gives resampled sample count."""
+        stop = self.input_for(count + 1) - 1
+        assert self.produced_after[stop - 1] == count and self.produced_after[stop] == count + 1
+        return stop
+
+
 class Case:
     def __init__(self, name, limit_us):
         self.name = name
@@ -260,6 +292,12 @@
     def sweep(self, kind, offsets):
         self.row(OP_RESET_SWEEP, kind, offsets)
 
+    def reset_read(self, edge):
+        self.row(OP_RESET_READ, edge)
+
+    def meet(self, kind, setting, stop=0, dropped=0):
+        self.row(OP_DROP_MEET, kind << 24 | setting, stop, dropped)
+
     def test_mode(self):
         self.row(OP_TEST_MODE)
 
@@ -693,6 +731,40 @@
     report(case, stream, first["bursts"][:2] + kept + final, config.preamble_length)
     case.wait_beats()
     case.counters(done=2, dropped=0, ignored=0, passed=0, marked=7, idle=1)
+
+    # STATUS.dropped through core resets in traffic. Each time, the stream stalls
+    # with two bursts of made-up samples in the banks, the third is dropped, a
+    # fourth word is armed and a fifth waits when dsp_rst_n falls. The STATUS read
+    # after the release takes its B7 at each of the first five clk_ring edges in turn.
+    case.note("dropped")
+    counted = Counted(config, 42000)
+    case.tready(TREADY_LOW)
+    case.valid(VALID_LOW)
+    case.write(SMP, CTRL, 0)
+    case.write(SMP, CTRL, 1)
+    case.sync()
+    case.valid(VALID_COUNTED, jump=0)
+    first = 1500
+    for edge in range(1, 6):
+        windows = [first + SPACING * k for k in range(5)]
+        for window in windows[:3]:
+            case.samples_until(counted.input_for(window - LEAD))
+            case.schedule(window + 2)
+        case.samples_until(counted.input_for(windows[2] + 200))
+        case.read(DSP, STATUS, 0x4)
+        case.read(DSP, BURSTS_DROPPED, 1)
+        case.read(DSP, STATUS, 0x4)
+        case.sync()
+        case.schedule(windows[3] + 2)
+        case.schedule(windows[4] + 2)
+        case.sched_ready(0)
+        case.reset_read(edge)
+        case.read(DSP, STATUS, 0x1)
+        case.read(DSP, BURSTS_DROPPED, 0)
+        case.sync()
+        case.configure_dsp(config)
+        first = windows[2] + 3000
+    case.valid(VALID_LOW)
     case.end()
     return case
 
@@ -1094,6 +1166,80 @@
     case.valid(VALID_LOW)
     case.model_counters(result)
 
+    # STATUS.dropped. The stream stalls, so two bursts of made-up samples hold both
+    # banks and every later window start is dropped. The count then stops just
+    # before each such start, and the bench releases the sample at a chosen time.
+    case.note("dropped")
+    counted = Counted(config, 8000)
+    case.tready(TREADY_LOW)
+    case.write(SMP, CTRL, 0)
+    case.write(SMP, CTRL, 1)
+    case.read(DSP, STATUS, 0x1)
+    case.read(DSP, BURSTS_DROPPED, 0)
+    case.sync()
+    case.schedule(100 + 2)
+    case.schedule(2200 + 2)
+    case.valid(VALID_COUNTED, stop=counted.stop_before(200), jump=0)
+    case.schedule(4300 + 2)
+    case.valid(VALID_COUNTED, stop=counted.stop_before(4300))
+    case.wait(500)
+    case.read(DSP, STATUS, 0x0)
+    case.read(DSP, BURSTS_DROPPED, 0)
+    case.sync()
+
+    # Set by a drop and held over reads and time
+    meetings = [(kind, setting) for setting in range(MEET_SETTINGS) for kind in (MEET_READ, MEET_CLEAR)]
+    windows = [4400 + 40 * k for k in range(len(meetings) + 1)]
+    case.valid(VALID_COUNTED, stop=counted.stop_before(windows[0]))
+    case.wait(1000)
+    case.read(DSP, BURSTS_DROPPED, 1)
+    case.read(DSP, STATUS, 0x4)
+    case.read(DSP, CTRL, 1)
+    case.read(DSP, STATUS, 0x4)
+    case.sync()
+    case.wait(5000)
+    case.read(DSP, STATUS, 0x4)
+
+    # Writes with bit 2 at 0 leave it, and length_error keeps its own set and clear
+    case.write(DSP, STATUS, 0x0)
+    case.read(DSP, STATUS, 0x4)
+    case.write(DSP, STATUS, 0xFFFF_FFFB)
+    case.read(DSP, STATUS, 0x4)
+    case.write(DSP, PREAMBLE_LENGTH, 64, status=REJECTED)
+    case.read(DSP, STATUS, 0x6)
+    case.write(DSP, STATUS, 0x2)
+    case.read(DSP, STATUS, 0x4)
+    case.write(DSP, PREAMBLE_LENGTH, 64, status=REJECTED)
+    case.read(DSP, STATUS, 0x6)
+
+    # Cleared by writing 1 to bit 2, which leaves length_error
+    case.write(DSP, STATUS, 0x4)
+    case.read(DSP, STATUS, 0x2)
+    case.read(DSP, STATUS, 0x2)
+    case.write(DSP, STATUS, 0x4)
+    case.read(DSP, STATUS, 0x2)
+    case.write(DSP, STATUS, 0x2)
+    case.read(DSP, STATUS, 0x0)
+    case.read(DSP, BURSTS_DROPPED, 1)
+    case.sync()
+
+    # A drop against a read of BURSTS_DROPPED and then a clearing write at the same setting
+    case.note("drop meets")
+    for k, (kind, setting) in enumerate(meetings):
+        case.schedule(windows[k] + 2)
+        case.meet(kind, setting, counted.stop_before(windows[k + 1]), 1 + k)
+    case.meet(MEET_SUMMARY, MEET_SETTINGS)
+    case.read(DSP, BURSTS_DROPPED, 1 + len(meetings))
+    case.write(DSP, STATUS, 0x6)
+    case.read(DSP, STATUS, 0x0)
+    case.sync()
+
+    # A core reset empties the banks
+    case.reset(RESET_DSP)
+    case.read(DSP, STATUS, 0x1)
+    case.read(DSP, BURSTS_DROPPED, 0)
+    case.sync()
+
     # Capture and shift in test mode, then back to functional use. Just before, STATUS
     # is written in each domain, which the core accepts and the sample domain refuses.
     case.note("test mode")
--- a/tests/cases/reset_dsp.script.hex
+++ b/tests/cases/reset_dsp.script.hex
@@ -130,4 +130,157 @@
 020109800000000007ffffffff
 02000180000000000100000001
 04000000000000000000000000
+51000000000064726f70706564
+30000000010000006400000001
+11000000000000000000000000
+01010080000000000000000000
+01010080000000000100000000
+04000000000000000000000000
+11000001040000000000000000
+10000001520000000000000000
+20000005de0000019000000000
+1000000a9a0000000000000000
+2000000e1e0000019000000000
+10000013e20000000000000000
+200000165e0000019000000000
+1000001a090000000000000000
+020001800000000004ffffffff
+020009800000000001ffffffff
+020001800000000004ffffffff
+04000000000000000000000000
+2000001e9e0000019000000000
+20000026de0000019000000000
+22000000000000001000000000
+44000000010000000000000000
+020001800000000001ffffffff
+020009800000000000ffffffff
+04000000000000000000000000
+01000280000000006400000000
+01000380000000008000000000
+01001080007dc8e16b00000000
+0100118000d8d6310500000000
+01001280000347cc4a00000000
+01001380004737042500000000
+01001480002217098100000000
+0100158000ad4cb1de00000000
+0100168000c71bf02800000000
+01000080000000000100000000
+04000000000000000000000000
+10000021110000000000000000
+20000022160000019000000000
+1000002a590000000000000000
+2000002a560000019000000000
+10000033a10000000000000000
+20000032960000019000000000
+10000039c80000000000000000
+020001800000000004ffffffff
+020009800000000001ffffffff
+020001800000000004ffffffff
+04000000000000000000000000
+2000003ad60000019000000000
+20000043160000019000000000
+22000000000000001000000000
+44000000020000000000000000
+020001800000000001ffffffff
+020009800000000000ffffffff
+04000000000000000000000000
+01000280000000006400000000
+01000380000000008000000000
+01001080007dc8e16b00000000
+0100118000d8d6310500000000
+01001280000347cc4a00000000
+01001380004737042500000000
+01001480002217098100000000
+0100158000ad4cb1de00000000
+0100168000c71bf02800000000
+01000080000000000100000000
+04000000000000000000000000
+10000040d00000000000000000
+2000003e4e0000019000000000
+1000004a180000000000000000
+200000468e0000019000000000
+10000053600000000000000000
+2000004ece0000019000000000
+10000059870000000000000000
+020001800000000004ffffffff
+020009800000000001ffffffff
+020001800000000004ffffffff
+04000000000000000000000000
+200000570e0000019000000000
+2000005f4e0000019000000000
+22000000000000001000000000
+44000000030000000000000000
+020001800000000001ffffffff
+020009800000000000ffffffff
+04000000000000000000000000
+01000280000000006400000000
+01000380000000008000000000
+01001080007dc8e16b00000000
+0100118000d8d6310500000000
+01001280000347cc4a00000000
+01001380004737042500000000
+01001480002217098100000000
+0100158000ad4cb1de00000000
+0100168000c71bf02800000000
+01000080000000000100000000
+04000000000000000000000000
+100000608f0000000000000000
+2000005a860000019000000000
+10000069d70000000000000000
+20000062c60000019000000000
+100000731f0000000000000000
+2000006b060000019000000000
+10000079460000000000000000
+020001800000000004ffffffff
+020009800000000001ffffffff
+020001800000000004ffffffff
+04000000000000000000000000
+20000073460000019000000000
+2000007b860000019000000000
+22000000000000001000000000
+44000000040000000000000000
+020001800000000001ffffffff
+020009800000000000ffffffff
+04000000000000000000000000
+01000280000000006400000000
+01000380000000008000000000
+01001080007dc8e16b00000000
+0100118000d8d6310500000000
+01001280000347cc4a00000000
+01001380004737042500000000
+01001480002217098100000000
+0100158000ad4cb1de00000000
+0100168000c71bf02800000000
+01000080000000000100000000
+04000000000000000000000000
+100000804e0000000000000000
+20000076be0000019000000000
+10000089960000000000000000
+2000007efe0000019000000000
+10000092de0000000000000000
+200000873e0000019000000000
+10000099050000000000000000
+020001800000000004ffffffff
+020009800000000001ffffffff
+020001800000000004ffffffff
+04000000000000000000000000
+2000008f7e0000019000000000
+20000097be0000019000000000
+22000000000000001000000000
+44000000050000000000000000
+020001800000000001ffffffff
+020009800000000000ffffffff
+04000000000000000000000000
+01000280000000006400000000
+01000380000000008000000000
+01001080007dc8e16b00000000
+0100118000d8d6310500000000
+01001280000347cc4a00000000
+01001380004737042500000000
+01001480002217098100000000
+0100158000ad4cb1de00000000
+0100168000c71bf02800000000
+01000080000000000100000000
+04000000000000000000000000
+11000000000000000000000000
 ff000004060000000000000000
--- a/tests/cases/ring.script.hex
+++ b/tests/cases/ring.script.hex
@@ -708,6 +708,108 @@
 020109800000000001ffffffff
 02000180000000000100000001
 04000000000000000000000000
+51000000000064726f70706564
+30000000010000006400000001
+01010080000000000000000000
+01010080000000000100000000
+020001800000000001ffffffff
+020009800000000000ffffffff
+04000000000000000000000000
+20000000660000019000000000
+200000089a0000019000000000
+1100000104000000e200000000
+20000010ce0000019000000000
+1100000004000012e600000000
+50000001f40000000000000000
+020001800000000000ffffffff
+020009800000000000ffffffff
+04000000000000000000000000
+11000000040000135700000000
+50000003e80000000000000000
+020009800000000001ffffffff
+020001800000000004ffffffff
+020000800000000001ffffffff
+020001800000000004ffffffff
+04000000000000000000000000
+50000013880000000000000000
+020001800000000004ffffffff
+01000180000000000000000000
+020001800000000004ffffffff
+0100018000fffffffb00000000
+020001800000000004ffffffff
+01000283000000004000000000
+020001800000000006ffffffff
+01000180000000000200000000
+020001800000000004ffffffff
+01000283000000004000000000
+020001800000000006ffffffff
+01000180000000000400000000
+020001800000000002ffffffff
+020001800000000002ffffffff
+01000180000000000400000000
+020001800000000002ffffffff
+01000180000000000200000000
+020001800000000000ffffffff
+020009800000000001ffffffff
+04000000000000000000000000
+51000064726f70206d65657473
+20000011320000019000000000
+60000000000000138400000001
+200000115a0000019000000000
+6001000000000013b100000002
+20000011820000019000000000
+6000000001000013de00000003
+20000011aa0000019000000000
+60010000010000140b00000004
+20000011d20000019000000000
+60000000020000143800000005
+20000011fa0000019000000000
+60010000020000146500000006
+20000012220000019000000000
+60000000030000149200000007
+200000124a0000019000000000
+6001000003000014bf00000008
+20000012720000019000000000
+6000000004000014ec00000009
+200000129a0000019000000000
+6001000004000015190000000a
+20000012c20000019000000000
+6000000005000015460000000b
+20000012ea0000019000000000
+6001000005000015730000000c
+20000013120000019000000000
+6000000006000015a00000000d
+200000133a0000019000000000
+6001000006000015cd0000000e
+20000013620000019000000000
+6000000007000015fa0000000f
+200000138a0000019000000000
+60010000070000162700000010
+20000013b20000019000000000
+60000000080000165400000011
+20000013da0000019000000000
+60010000080000168100000012
+20000014020000019000000000
+6000000009000016ae00000013
+200000142a0000019000000000
+6001000009000016db00000014
+20000014520000019000000000
+600000000a0000170800000015
+200000147a0000019000000000
+600100000a0000173500000016
+20000014a20000019000000000
+600000000b0000176200000017
+20000014ca0000019000000000
+600100000b0000178f00000018
+600200000c0000000000000000
+020009800000000019ffffffff
+01000180000000000600000000
+020001800000000000ffffffff
+04000000000000000000000000
+40000000010000000000000001
+020001800000000001ffffffff
+020009800000000000ffffffff
+04000000000000000000000000
 5100000074657374206d6f6465
 0100018000fffffffe00000000
 010101830000000a5a00000000
