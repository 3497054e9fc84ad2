// Timing recovery

module timing_recovery (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        demod_start,
  input  logic [31:0] energy0,
  input  logic [31:0] energy1,
  input  logic [31:0] energy2,
  input  logic [31:0] energy3,
  output logic [1:0]  phase_select,
  output logic        phase_valid
);

  logic        gated_clk;
  logic        compared;
  logic        upper_first;
  logic        lower_first;
  logic [31:0] best_low;
  logic [31:0] best_high;
  logic [1:0]  peak;

  // Clock the pair winners only when a burst is handed over
  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (demod_start),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // Compare the pairs, ties to the lower phase
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      lower_first <= 1'b0;
      upper_first <= 1'b0;
      best_low <= 32'd0;
      best_high <= 32'd0;
    end else begin
      lower_first <= ~(energy1 > energy0);
      upper_first <= ~(energy3 > energy2);
      best_low <= (energy1 > energy0) ? energy1 : energy0;
      best_high <= (energy3 > energy2) ? energy3 : energy2;
    end
  end

  // Compare the winners, ties to the lower pair
  assign peak = (best_high > best_low) ? {1'b1, ~upper_first} : {1'b0, ~lower_first};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compared <= 1'b0;
      phase_select <= 2'd0;
      phase_valid <= 1'b0;
    end else begin
      compared <= demod_start;
      phase_valid <= compared;
      if (compared) begin
        phase_select <= peak;
      end
    end
  end

endmodule
