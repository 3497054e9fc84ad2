// SRAM clock edge counters

  // The runner splices this into a run-time copy of each SRAM model, before
  // its endmodule, so it counts at the macro's own pins. A cycle runs from one
  // falling edge of the bench's clk_dsp to the next, so a clk0 edge that comes
  // in the same time step as the clk_dsp edge falls in the cycle of that edge.
  integer gating_cycles = 0;
  integer gating_accesses = 0;
  integer gating_clk0_edges = 0;
  integer gating_clk1_edges = 0;
  integer gating_idle_edges = 0;
  integer gating_missed = 0;
  integer gating_unknown = 0;
  integer gating_cycle_edges = 0;
  reg     gating_cycle_rise = 1'b0;
  reg     gating_cycle_csb0 = 1'bx;
  reg     gating_csb0_low_phase = 1'bx;

  // Hold csb0 as it stands while clk_dsp is low
  always @(csb0 or milnthorpe_demod_tb.clk_dsp)
    if (milnthorpe_demod_tb.clk_dsp === 1'b0)
      gating_csb0_low_phase = csb0;

  // Open the cycle at the rising edge
  always @(posedge milnthorpe_demod_tb.clk_dsp) begin
    gating_cycle_rise = 1'b1;
    gating_cycle_csb0 = gating_csb0_low_phase;
  end

  // Count clock edges
  always @(posedge clk0) begin
    gating_clk0_edges = gating_clk0_edges + 1;
    gating_cycle_edges = gating_cycle_edges + 1;
  end

  always @(posedge clk1)
    gating_clk1_edges = gating_clk1_edges + 1;

  // Close the cycle
  function automatic void gating_close_cycle();
    if (gating_cycle_rise) begin
      gating_cycles = gating_cycles + 1;
      if (gating_cycle_csb0 === 1'b0) begin
        gating_accesses = gating_accesses + 1;
        if (gating_cycle_edges == 0)
          gating_missed = gating_missed + 1;
        else
          gating_idle_edges = gating_idle_edges + gating_cycle_edges - 1;
      end else begin
        if (gating_cycle_csb0 !== 1'b1)
          gating_unknown = gating_unknown + 1;
        gating_idle_edges = gating_idle_edges + gating_cycle_edges;
      end
    end else begin
      gating_idle_edges = gating_idle_edges + gating_cycle_edges;
    end
    gating_cycle_rise = 1'b0;
    gating_cycle_edges = 0;
  endfunction

  always @(negedge milnthorpe_demod_tb.clk_dsp)
    gating_close_cycle();

  // Report at the end of the run
  final begin
    gating_close_cycle();
    $display("gating_count cycles %0d accesses %0d clk0 %0d clk1 %0d idle %0d missed %0d unknown %0d macro %m",
             gating_cycles, gating_accesses, gating_clk0_edges, gating_clk1_edges, gating_idle_edges,
             gating_missed, gating_unknown);
  end
