// Burst schedule and landing

module burst_writer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        run,
  input  logic [8:0]  preamble_length,
  input  logic        smp_active_at_dsp,

  input  logic [15:0] sched_data,
  input  logic        sched_valid,
  output logic        sched_ready,

  output logic        sched_request,
  output logic [15:0] sched_word,
  input  logic        sched_acknowledge,

  output logic        fifo_read,
  input  logic [32:0] fifo_rdata,
  input  logic        fifo_empty,

  output logic        write,
  output logic        write_bank,
  output logic [1:0]  write_phase,
  output logic [8:0]  write_address,
  output logic [31:0] write_data,

  output logic        demod_start,
  output logic        demod_bank,
  output logic [31:0] energy0,
  output logic [31:0] energy1,
  output logic [31:0] energy2,
  output logic [31:0] energy3,
  input  logic        bank_release,

  output logic        idle,
  output logic        dropped_pulse,
  output logic        ignored_pulse
);

  localparam logic [10:0] LAST_SAMPLE = 11'd2047;

  typedef enum logic [1:0] {
    FREE    = 2'd0,
    LANDING = 2'd1,
    FULL    = 2'd2,
    DEMOD   = 2'd3
  } bank_state_t;

  logic        acknowledge_sync;
  logic        waiting_full;
  logic [15:0] waiting_word;

  bank_state_t bank_state [2];
  logic        landing;
  logic        landing_bank;
  logic        free_bank;
  logic        any_free;
  logic        demod_busy;
  logic        handover;
  logic        handover_bank;
  logic [10:0] sample_index;
  logic        pop;
  logic        start_bit;
  logic        start_accept;
  logic        land_sample;
  logic [10:0] write_index;
  logic        in_preamble;

  logic        accumulate_a;
  logic        accumulate_b;
  logic [1:0]  phase_b;
  logic [22:0] product_i;
  logic [22:0] product_q;
  logic [22:0] square_i;
  logic [22:0] square_q;
  logic        energy_clk;
  logic [31:0] energy_sum [4];
  logic        held_clk;

  // Synchronize the burst timer acknowledge
  sync_2ff u_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (sched_acknowledge),
    .q     (acknowledge_sync)
  );

  // Take a word into the waiting slot
  assign sched_ready = run && smp_active_at_dsp && !waiting_full;
  assign sched_word = waiting_word;

  // Pass the waiting word on and drop it when the sample side stops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting_full <= 1'b0;
      waiting_word <= 16'd0;
      sched_request <= 1'b0;
    end else if (!smp_active_at_dsp) begin
      waiting_full <= 1'b0;
      sched_request <= 1'b0;
    end else if (sched_valid && sched_ready) begin
      waiting_full <= 1'b1;
      waiting_word <= sched_data;
    end else if (sched_request && acknowledge_sync) begin
      waiting_full <= 1'b0;
      sched_request <= 1'b0;
    end else if (waiting_full && !sched_request && !acknowledge_sync) begin
      sched_request <= 1'b1;
    end
  end

  // Drain the sample FIFO
  assign pop = !fifo_empty;
  assign fifo_read = pop;
  assign start_bit = fifo_rdata[32];

  // Find the banks
  assign landing = (bank_state[0] == LANDING) || (bank_state[1] == LANDING);
  assign landing_bank = (bank_state[1] == LANDING);
  assign any_free = (bank_state[0] == FREE) || (bank_state[1] == FREE);
  assign free_bank = (bank_state[0] != FREE);
  assign demod_busy = (bank_state[0] == DEMOD) || (bank_state[1] == DEMOD);
  assign handover = !demod_busy && ((bank_state[0] == FULL) || (bank_state[1] == FULL));
  assign handover_bank = (bank_state[1] == FULL);
  assign idle = (bank_state[0] == FREE) && (bank_state[1] == FREE);

  // Start a burst on a marked sample
  assign start_accept = pop && start_bit && !landing && any_free && smp_active_at_dsp;
  assign land_sample = pop && landing && smp_active_at_dsp;
  assign write_index = start_accept ? 11'd0 : sample_index;
  assign in_preamble = (write_index < {preamble_length, 2'b00});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_pulse <= 1'b0;
      ignored_pulse <= 1'b0;
    end else begin
      dropped_pulse <= pop && start_bit && !landing && !any_free && smp_active_at_dsp;
      ignored_pulse <= pop && start_bit && landing;
    end
  end

  // Track the two banks.
  // A burst that is landing when the sample side stops is dropped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_state[0] <= FREE;
      bank_state[1] <= FREE;
      sample_index <= 11'd0;
    end else begin
      if (start_accept) begin
        sample_index <= 11'd1;
      end else if (land_sample) begin
        sample_index <= sample_index + 11'd1;
      end

      for (int b = 0; b < 2; b++) begin
        case (bank_state[b])
          FREE: begin
            if (start_accept && (free_bank == b[0])) begin
              bank_state[b] <= LANDING;
            end
          end
          LANDING: begin
            if (!smp_active_at_dsp) begin
              bank_state[b] <= FREE;
            end else if (land_sample && (sample_index == LAST_SAMPLE)) begin
              bank_state[b] <= FULL;
            end
          end
          FULL: begin
            if (handover && (handover_bank == b[0])) begin
              bank_state[b] <= DEMOD;
            end
          end
          DEMOD: begin
            if (bank_release) begin
              bank_state[b] <= FREE;
            end
          end
        endcase
      end
    end
  end

  // Write the sample into the buffer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write <= 1'b0;
      write_bank <= 1'b0;
      write_phase <= 2'd0;
      write_address <= 9'd0;
      write_data <= 32'h0;
      accumulate_a <= 1'b0;
    end else begin
      write <= start_accept || land_sample;
      write_bank <= start_accept ? free_bank : landing_bank;
      write_phase <= write_index[1:0];
      write_address <= write_index[10:2];
      write_data <= fifo_rdata[31:0];
      accumulate_a <= (start_accept || land_sample) && in_preamble;
    end
  end

  // Square and sum the preamble energy of each phase
  clock_gate u_energy_gate (
    .clk       (clk),
    .enable    (start_accept || accumulate_a || accumulate_b),
    .scan_en   (scan_en),
    .gated_clk (energy_clk)
  );

  assign product_i = $signed(write_data[31:20]) * $signed(write_data[31:20]);
  assign product_q = $signed(write_data[15:4]) * $signed(write_data[15:4]);

  always_ff @(posedge energy_clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulate_b <= 1'b0;
      phase_b <= 2'd0;
      square_i <= 23'd0;
      square_q <= 23'd0;
    end else begin
      accumulate_b <= accumulate_a && !start_accept;
      phase_b <= write_phase;
      square_i <= product_i;
      square_q <= product_q;
    end
  end

  always_ff @(posedge energy_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 4; p++) begin
        energy_sum[p] <= 32'd0;
      end
    end else if (start_accept) begin
      for (int p = 0; p < 4; p++) begin
        energy_sum[p] <= 32'd0;
      end
    end else if (accumulate_b) begin
      energy_sum[phase_b] <= energy_sum[phase_b] + {9'd0, square_i} + {9'd0, square_q};
    end
  end

  // Hand a full bank to the demodulator
  clock_gate u_held_gate (
    .clk       (clk),
    .enable    (handover),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk or negedge rst_n) begin
    if (!rst_n) begin
      demod_bank <= 1'b0;
      energy0 <= 32'd0;
      energy1 <= 32'd0;
      energy2 <= 32'd0;
      energy3 <= 32'd0;
    end else if (handover) begin
      demod_bank <= handover_bank;
      energy0 <= energy_sum[0];
      energy1 <= energy_sum[1];
      energy2 <= energy_sum[2];
      energy3 <= energy_sum[3];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      demod_start <= 1'b0;
    end else begin
      demod_start <= handover;
    end
  end

endmodule
