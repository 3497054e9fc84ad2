// On-chip clock controller

module occ (
  input  logic clk_functional,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic rst_n,
  output logic clk_out
);

  typedef enum logic [1:0] {
    HOLD   = 2'd0,
    SHIFT  = 2'd1,
    SWITCH = 2'd2,
    PULSE  = 2'd3
  } state_t;

  state_t state;
  logic   scan_en_sync;
  logic   functional_select;
  logic   pulse_enable;
  logic   pulse_second;
  logic   gated_clk;

  // Bring scan_en into the functional clock
  sync_2ff u_scan_en_sync (
    .clk   (clk_functional),
    .rst_n (rst_n),
    .d     (scan_en),
    .q     (scan_en_sync)
  );

  // Sequence the mux and the capture pulses.
  // The mux changes only on entering SHIFT or SWITCH, while the gate is
  // closed and the tester holds scan_clk low.
  always_ff @(posedge clk_functional or negedge rst_n) begin
    if (!rst_n) begin
      state <= HOLD;
      functional_select <= 1'b1;
      pulse_enable <= 1'b0;
      pulse_second <= 1'b0;
    end else if (!test_mode) begin
      state <= HOLD;
      functional_select <= 1'b1;
      pulse_enable <= 1'b0;
      pulse_second <= 1'b0;
    end else begin
      case (state)
        HOLD: begin
          if (scan_en_sync) begin
            functional_select <= 1'b0;
            state <= SHIFT;
          end
        end
        SHIFT: begin
          if (!scan_en_sync) begin
            functional_select <= 1'b1;
            state <= SWITCH;
          end
        end
        SWITCH: begin
          pulse_enable <= 1'b1;
          pulse_second <= 1'b0;
          state <= PULSE;
        end
        PULSE: begin
          pulse_second <= 1'b1;
          if (pulse_second) begin
            pulse_enable <= 1'b0;
            state <= HOLD;
          end
        end
      endcase
    end
  end

  // Gate the functional clock
  clock_gate u_clock_gate (
    .clk       (clk_functional),
    .enable    (~test_mode | pulse_enable),
    .scan_en   (1'b0),
    .gated_clk (gated_clk)
  );

  // Select scan_clk in shift
  clock_mux u_clock_mux (
    .clk0    (gated_clk),
    .clk1    (scan_clk),
    .select  (test_mode & ~functional_select),
    .clk_out (clk_out)
  );

endmodule
