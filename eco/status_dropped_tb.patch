--- a/tb/milnthorpe_demod_tb.sv
+++ b/tb/milnthorpe_demod_tb.sv
@@ -23,9 +23,11 @@
   localparam logic [7:0] OP_RESET_SWEEP  = 8'h41;
   localparam logic [7:0] OP_CLOCK        = 8'h42;
   localparam logic [7:0] OP_TEST_MODE    = 8'h43;
+  localparam logic [7:0] OP_RESET_READ   = 8'h44;
   localparam logic [7:0] OP_WAIT         = 8'h50;
   localparam logic [7:0] OP_NOTE         = 8'h51;
   localparam logic [7:0] OP_FIGURE       = 8'h53;
+  localparam logic [7:0] OP_DROP_MEET    = 8'h60;
   localparam logic [7:0] OP_END          = 8'hFF;
 
   localparam int SCRIPT_DEPTH = 8192;
@@ -225,7 +227,8 @@
 
   // Sample driver
   // Modes: 0 valid low, 1 from the file, 2 random values that the design must ignore,
-  // 3 from the file with smp_valid low in sample_gap_percent of the cycles
+  // 3 from the file with smp_valid low in sample_gap_percent of the cycles,
+  // 4 values made up from the index, counted and stopped like the file's
   // The script changes these just after a rising edge, so the driver sees them at the next falling edge.
   int sample_mode;
   int unsigned sample_stop;
@@ -265,6 +268,16 @@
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
@@ -461,6 +474,10 @@
   ring_expect_t ring_expected [$];
   bit           ring_ignore;
 
+  // Status and data of the last executed frame that came back
+  logic [7:0]   ring_last_status;
+  logic [31:0]  ring_last_data;
+
   task automatic ring_send(input logic [63:0] frame, input int length, input int gap);
     for (int n = 0; n < length; n++) begin
       @(negedge frame_clk);
@@ -500,6 +517,8 @@
         fail($sformatf("ring %s: hop %h came back, expected %h", ring_name(expected.frame), received[7:0],
                        expected.expect_hop));
       if (expected.executed) begin
+        ring_last_status = received[63:56];
+        ring_last_data = received[55:24];
         if (received[23:8] !== expected.frame[23:8])
           fail($sformatf("ring %s: header came back as %h", ring_name(expected.frame), received[23:8]));
         if (expected.expect_status != 8'h00 && received[63:56] !== expected.expect_status)
@@ -760,6 +779,175 @@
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
+  // The count stands still with the next sample carrying an armed window
+  // start, so the drop follows the clk_smp edge that takes that sample, and the
+  // access follows the clk_ring edge that takes its B7. With clk_smp at 15 ns
+  // the edges of the three clocks repeat every 300 ns, so for a ring edge of the
+  // same phase in that period and the sample taken the same number of clk_smp
+  // edges from it, the access lands at the same core cycle relative to the drop.
+  // A read of BURSTS_DROPPED at one timing shows whether the access came after
+  // the drop, since a read returns the value held before its own cycle. A
+  // clearing write at the same timing must then leave STATUS.dropped at 0, and
+  // otherwise at 1, which includes the write that lands in the drop's cycle.
+  localparam int MEET_LEAD = 12;
+  localparam longint MEET_SMP_PS = 15000;
+
+  real meet_anchor_ns;
+  bit  meet_anchored;
+  bit  meet_included [int];
+
+  task automatic drop_meet(input int kind, input int phase, input int offset, input int unsigned next_stop,
+                           input int unsigned dropped_before);
+    longint meet_ps;
+    longint rise_ps;
+    longint release_ps;
+    int key;
+    int waited;
+    key = phase * 1000 + offset;
+    if (2.0 * smp_half_ns != 15.0) begin
+      fail("drop meetings need clk_smp at 15 ns");
+      return;
+    end
+
+    // Take a clk_ring edge whose B7 edge, MEET_LEAD edges on, has the phase asked for
+    @(posedge clk_ring);
+    if (!meet_anchored) begin
+      meet_anchor_ns = $realtime;
+      meet_anchored = 1'b1;
+    end
+    while ((int'(($realtime - meet_anchor_ns) / 100.0) + MEET_LEAD) % 3 != phase)
+      @(posedge clk_ring);
+    meet_ps = longint'($realtime * 1000.0) + MEET_LEAD * 100000;
+
+    // Release the sample offset clk_smp edges from the first one at or after the B7 edge
+    #(1ns);
+    rise_ps = longint'((clk_smp ? smp_edge_ns : smp_edge_ns - smp_half_ns) * 1000.0);
+    rise_ps += (meet_ps - rise_ps + MEET_SMP_PS - 1) / MEET_SMP_PS * MEET_SMP_PS;
+    release_ps = rise_ps + offset * MEET_SMP_PS;
+    if (release_ps - 10000 < longint'($realtime * 1000.0)) begin
+      fail($sformatf("drop meeting: clk_smp edge %0d comes too early", offset));
+      return;
+    end
+
+    fork
+      begin
+        repeat (4) @(posedge clk_ring);
+        if (kind == 0)
+          ring_access(1'b0, 8'd0, 8'h09, dropped_before, STATUS_OK, 32'h0, 0);
+        else
+          ring_access(1'b1, 8'd0, 8'h01, 32'h4, STATUS_OK, 32'h0, 0);
+      end
+      begin
+        real delay_ns;
+        delay_ns = real'(release_ps - 10000) / 1000.0 - $realtime;
+        #(delay_ns);
+        sample_stop = next_stop;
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
+
+    if (kind == 0) begin
+      if (ring_last_data !== dropped_before && ring_last_data !== dropped_before + 1) begin
+        fail($sformatf("drop meeting phase %0d edge %0d: BURSTS_DROPPED %0d, expected %0d or %0d", phase, offset,
+                       ring_last_data, dropped_before, dropped_before + 1));
+      end else begin
+        string outcome;
+        meet_included[key] = (ring_last_data == dropped_before + 1);
+        outcome = meet_included[key] ? "includes" : "misses";
+        $display("%t drop meets a read, phase %0d, clk_smp edge %0d: the read %s the drop", $realtime, phase,
+                 offset, outcome);
+      end
+    end else if (!meet_included.exists(key)) begin
+      fail($sformatf("drop meeting phase %0d edge %0d: no read at this timing", phase, offset));
+    end else begin
+      $display("%t drop meets a clearing write, phase %0d, clk_smp edge %0d: STATUS.dropped must read %0d",
+               $realtime, phase, offset, !meet_included[key]);
+      ring_access(1'b0, 8'd0, 8'h01, meet_included[key] ? 32'h0 : 32'h4, STATUS_OK, 32'hFFFF_FFFF, 0);
+    end
+    ring_access(1'b0, 8'd0, 8'h09, dropped_before + 1, STATUS_OK, 32'hFFFF_FFFF, 0);
+    ring_sync();
+  endtask
+
+  // Check that each phase's reads go from including the drop to missing it
+  // exactly once. The three phases place the clk_smp edges 5 ns apart against
+  // the B7 edge, less than a clk_dsp period, so at the first edge that misses
+  // the drop in one of them the access lands in the drop's own cycle.
+  task automatic drop_meet_summary();
+    for (int phase = 0; phase < 3; phase++) begin
+      int first;
+      int last;
+      int boundary;
+      int changes;
+      bit previous;
+      first = 1000;
+      last = -1000;
+      foreach (meet_included[key])
+        if ((key + 500) / 1000 == phase) begin
+          first = (key - phase * 1000 < first) ? key - phase * 1000 : first;
+          last = (key - phase * 1000 > last) ? key - phase * 1000 : last;
+        end
+      if (first > last)
+        continue;
+      changes = 0;
+      boundary = first;
+      previous = meet_included[phase * 1000 + first];
+      for (int offset = first; offset <= last; offset++) begin
+        if (!meet_included.exists(phase * 1000 + offset))
+          continue;
+        if (meet_included[phase * 1000 + offset] != previous) begin
+          changes++;
+          boundary = offset;
+        end
+        previous = meet_included[phase * 1000 + offset];
+      end
+      if (changes != 1 || meet_included[phase * 1000 + first] != 1'b1)
+        fail($sformatf("drop meetings phase %0d: reads at clk_smp edges %0d to %0d do not pass the drop once",
+                       phase, first, last));
+      else
+        $display("%t drop meetings phase %0d: reads miss the drop from clk_smp edge %0d on", $realtime, phase,
+                 boundary);
+    end
+  endtask
+
   // Test mode
   // Every capture must give the core and ring domains exactly two clk_dsp
   // pulses. ring_in is held through each capture, so a frame goes in as pairs
@@ -1272,6 +1460,13 @@
         end
         OP_RESET_SWEEP: reset_sweep(a, b);
         OP_TEST_MODE: test_mode_check();
+        OP_RESET_READ: dsp_reset_status_read(a);
+        OP_DROP_MEET: begin
+          if (a[31:24] == 8'd2)
+            drop_meet_summary();
+          else
+            drop_meet(a[31:24], a[23:16], int'($signed(a[15:0])), b, c);
+        end
         OP_CLOCK: begin
           if (a == 0) begin
             dsp_running = b[0];
@@ -1316,9 +1511,12 @@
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
@@ -1377,11 +1575,11 @@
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
@@ -34,9 +34,11 @@
 OP_RESET_SWEEP = 0x41
 OP_CLOCK = 0x42
 OP_TEST_MODE = 0x43
+OP_RESET_READ = 0x44
 OP_WAIT = 0x50
 OP_NOTE = 0x51
 OP_FIGURE = 0x53
+OP_DROP_MEET = 0x60
 OP_END = 0xFF
 
 # Sample driver modes
@@ -44,6 +46,16 @@
 VALID_FILE = 1
 VALID_JUNK = 2
 VALID_GAPS = 3
+VALID_COUNTED = 4
+
+# Drop meetings: a read of BURSTS_DROPPED, a clearing write to STATUS, the summary
+MEET_READ = 0
+MEET_CLEAR = 1
+MEET_SUMMARY = 2
+# Where the sample that carries a dropped start is taken, in clk_smp edges from the
+# B7 edge of the meeting access. The access passes the drop at edge -15 or -14, so
+# the range leaves four edges or more on either side.
+MEET_OFFSETS = range(-19, -9)
 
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
+    def meet(self, kind, phase=0, offset=0, stop=0, dropped=0):
+        self.row(OP_DROP_MEET, kind << 24 | phase << 16 | (offset & 0xFFFF), stop, dropped)
+
     def test_mode(self):
         self.row(OP_TEST_MODE)
 
@@ -681,6 +719,40 @@
     report(case, stream, first["bursts"][:2] + kept + final, config.preamble_length)
     case.wait_beats()
     case.counters(done=1, dropped=0, ignored=0, passed=0, marked=6, idle=1)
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
 
@@ -1082,6 +1154,83 @@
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
+    case.clock(SMP, True, period_ns=15.0)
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
+    meetings = [(kind, phase, offset) for phase in range(3) for offset in MEET_OFFSETS
+                for kind in (MEET_READ, MEET_CLEAR)]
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
+    # A drop against a read of BURSTS_DROPPED and then a clearing write at the same timing
+    case.note("drop meets")
+    for k, (kind, phase, offset) in enumerate(meetings):
+        case.schedule(windows[k] + 2)
+        case.meet(kind, phase, offset, counted.stop_before(windows[k + 1]), 1 + k)
+    case.meet(MEET_SUMMARY)
+    case.read(DSP, BURSTS_DROPPED, 1 + len(meetings))
+    case.write(DSP, STATUS, 0x6)
+    case.read(DSP, STATUS, 0x0)
+    case.sync()
+
+    # A core reset empties the banks, and clk_smp returns to its rate
+    case.clock(SMP, True)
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
@@ -124,4 +124,157 @@
 020109800000000006ffffffff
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
 ff000003380000000000000000
--- a/tests/cases/ring.script.hex
+++ b/tests/cases/ring.script.hex
@@ -708,6 +708,182 @@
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
+42000000010000000100001d4c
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
+600000ffed0000138400000001
+200000115a0000019000000000
+600100ffed000013b100000002
+20000011820000019000000000
+600000ffee000013de00000003
+20000011aa0000019000000000
+600100ffee0000140b00000004
+20000011d20000019000000000
+600000ffef0000143800000005
+20000011fa0000019000000000
+600100ffef0000146500000006
+20000012220000019000000000
+600000fff00000149200000007
+200000124a0000019000000000
+600100fff0000014bf00000008
+20000012720000019000000000
+600000fff1000014ec00000009
+200000129a0000019000000000
+600100fff1000015190000000a
+20000012c20000019000000000
+600000fff2000015460000000b
+20000012ea0000019000000000
+600100fff2000015730000000c
+20000013120000019000000000
+600000fff3000015a00000000d
+200000133a0000019000000000
+600100fff3000015cd0000000e
+20000013620000019000000000
+600000fff4000015fa0000000f
+200000138a0000019000000000
+600100fff40000162700000010
+20000013b20000019000000000
+600000fff50000165400000011
+20000013da0000019000000000
+600100fff50000168100000012
+20000014020000019000000000
+600000fff6000016ae00000013
+200000142a0000019000000000
+600100fff6000016db00000014
+20000014520000019000000000
+600001ffed0000170800000015
+200000147a0000019000000000
+600101ffed0000173500000016
+20000014a20000019000000000
+600001ffee0000176200000017
+20000014ca0000019000000000
+600101ffee0000178f00000018
+20000014f20000019000000000
+600001ffef000017bc00000019
+200000151a0000019000000000
+600101ffef000017e90000001a
+20000015420000019000000000
+600001fff0000018160000001b
+200000156a0000019000000000
+600101fff0000018430000001c
+20000015920000019000000000
+600001fff1000018700000001d
+20000015ba0000019000000000
+600101fff10000189d0000001e
+20000015e20000019000000000
+600001fff2000018ca0000001f
+200000160a0000019000000000
+600101fff2000018f700000020
+20000016320000019000000000
+600001fff30000192400000021
+200000165a0000019000000000
+600101fff30000195100000022
+20000016820000019000000000
+600001fff40000197e00000023
+20000016aa0000019000000000
+600101fff4000019ab00000024
+20000016d20000019000000000
+600001fff5000019d800000025
+20000016fa0000019000000000
+600101fff500001a0500000026
+20000017220000019000000000
+600001fff600001a3200000027
+200000174a0000019000000000
+600101fff600001a5f00000028
+20000017720000019000000000
+600002ffed00001a8c00000029
+200000179a0000019000000000
+600102ffed00001ab90000002a
+20000017c20000019000000000
+600002ffee00001ae60000002b
+20000017ea0000019000000000
+600102ffee00001b130000002c
+20000018120000019000000000
+600002ffef00001b400000002d
+200000183a0000019000000000
+600102ffef00001b6d0000002e
+20000018620000019000000000
+600002fff000001b9a0000002f
+200000188a0000019000000000
+600102fff000001bc700000030
+20000018b20000019000000000
+600002fff100001bf400000031
+20000018da0000019000000000
+600102fff100001c2100000032
+20000019020000019000000000
+600002fff200001c4e00000033
+200000192a0000019000000000
+600102fff200001c7b00000034
+20000019520000019000000000
+600002fff300001ca800000035
+200000197a0000019000000000
+600102fff300001cd500000036
+20000019a20000019000000000
+600002fff400001d0200000037
+20000019ca0000019000000000
+600102fff400001d2f00000038
+20000019f20000019000000000
+600002fff500001d5c00000039
+2000001a1a0000019000000000
+600102fff500001d890000003a
+2000001a420000019000000000
+600002fff600001db60000003b
+2000001a6a0000019000000000
+600102fff600001de30000003c
+60020000000000000000000000
+02000980000000003dffffffff
+01000180000000000600000000
+020001800000000000ffffffff
+04000000000000000000000000
+42000000010000000100000000
+40000000010000000000000001
+020001800000000001ffffffff
+020009800000000000ffffffff
+04000000000000000000000000
 5100000074657374206d6f6465
 0100018000fffffffe00000000
 010101830000000a5a00000000
