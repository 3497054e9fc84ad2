// Timing recovery

module timing_recovery (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        demod_start,
  input  logic [31:0] energy0,
  input  logic [31:0] energy1,
  input  logic [31:0] energy2,
  input  logic [31:0] energy3,
  output logic [1:0]  phase_select,
  output logic        phase_valid
);

  logic        upper_first;
  logic        lower_first;
  logic [31:0] best_low;
  logic [31:0] best_high;
  logic [1:0]  peak;

  // Pick the peak, ties to the lower phase
  assign lower_first = ~(energy1 > energy0);
  assign upper_first = ~(energy3 > energy2);
  assign best_low = lower_first ? energy0 : energy1;
  assign best_high = upper_first ? energy2 : energy3;
  assign peak = (best_high > best_low) ? {1'b1, ~upper_first} : {1'b0, ~lower_first};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_select <= 2'd0;
      phase_valid <= 1'b0;
    end else begin
      phase_valid <= demod_start;
      if (demod_start) begin
        phase_select <= peak;
      end
    end
  end

endmodule
