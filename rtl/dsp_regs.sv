// Core clock registers

module dsp_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         request,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [31:0]  write_data,
  output logic         acknowledge,
  output logic [31:0]  read_data,
  output logic [1:0]   status,

  output logic         out_of_reset,
  output logic         run,
  output logic [8:0]   preamble_length,
  output logic [11:0]  loop_gain,
  output logic [511:0] pattern,

  input  logic         idle,
  input  logic         dropped_pulse,
  input  logic         ignored_pulse,
  input  logic         done_pulse
);

  localparam logic [7:0] ADDRESS_CTRL            = 8'h00;
  localparam logic [7:0] ADDRESS_STATUS          = 8'h01;
  localparam logic [7:0] ADDRESS_PREAMBLE_LENGTH = 8'h02;
  localparam logic [7:0] ADDRESS_LOOP_GAIN       = 8'h03;
  localparam logic [7:0] ADDRESS_BURSTS_DONE     = 8'h08;
  localparam logic [7:0] ADDRESS_BURSTS_DROPPED  = 8'h09;
  localparam logic [7:0] ADDRESS_STARTS_IGNORED  = 8'h0A;

  localparam logic [1:0] RESPONSE_OK       = 2'd0;
  localparam logic [1:0] RESPONSE_REJECTED = 2'd3;

  logic        request_sync;
  logic        access;
  logic        pattern_address;
  logic        config_locked;
  logic        length_valid;
  logic        refused;
  logic        write_accepted;
  logic [31:0] read_value;
  logic        config_clk;
  logic        length_error;
  logic [15:0] bursts_done;
  logic [15:0] bursts_dropped;
  logic [15:0] starts_ignored;
  logic [31:0] pattern_word [16];

  // Synchronize the ring request
  sync_2ff u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  assign access = request_sync && !acknowledge;

  // Decode the access
  assign pattern_address = (address[7:4] == 4'h1);
  assign config_locked = run || !idle;
  assign length_valid = (write_data[31:9] == 23'd0)
                     && !write_data[0]
                     && (write_data[8:0] >= 9'd32)
                     && (write_data[8:0] <= 9'd256);

  always_comb begin
    read_value = 32'h0;
    refused = 1'b0;
    if (pattern_address) begin
      read_value = pattern_word[address[3:0]];
      refused = write && config_locked;
    end else begin
      case (address)
        ADDRESS_CTRL: begin
          read_value = {31'd0, run};
        end
        ADDRESS_STATUS: begin
          read_value = {30'd0, length_error, idle};
        end
        ADDRESS_PREAMBLE_LENGTH: begin
          read_value = {23'd0, preamble_length};
          refused = write && (config_locked || !length_valid);
        end
        ADDRESS_LOOP_GAIN: begin
          read_value = {20'd0, loop_gain};
          refused = write && config_locked;
        end
        ADDRESS_BURSTS_DONE: begin
          read_value = {16'd0, bursts_done};
          refused = write;
        end
        ADDRESS_BURSTS_DROPPED: begin
          read_value = {16'd0, bursts_dropped};
          refused = write;
        end
        ADDRESS_STARTS_IGNORED: begin
          read_value = {16'd0, starts_ignored};
          refused = write;
        end
        default: begin
          refused = 1'b1;
        end
      endcase
    end
  end

  assign write_accepted = access && write && !refused;

  // Answer the ring
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
      read_data <= 32'h0;
      status <= RESPONSE_OK;
    end else if (access) begin
      acknowledge <= 1'b1;
      read_data <= (write || refused) ? 32'h0 : read_value;
      status <= refused ? RESPONSE_REJECTED : RESPONSE_OK;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

  // Gate the configuration registers
  clock_gate u_config_gate (
    .clk       (clk),
    .enable    (write_accepted),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
      preamble_length <= 9'd0;
      loop_gain <= 12'd0;
    end else if (write_accepted) begin
      if (address == ADDRESS_CTRL) begin
        run <= write_data[0];
      end
      if (address == ADDRESS_PREAMBLE_LENGTH) begin
        preamble_length <= write_data[8:0];
      end
      if (address == ADDRESS_LOOP_GAIN) begin
        loop_gain <= write_data[11:0];
      end
    end
  end

  // Hold the pattern words, each behind its own gate
  for (genvar j = 0; j < 16; j++) begin : g_pattern
    logic word_enable;
    logic word_clk;

    assign word_enable = write_accepted && pattern_address && (address[3:0] == 4'(j));

    clock_gate u_word_gate (
      .clk       (clk),
      .enable    (word_enable),
      .scan_en   (scan_en),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk or negedge rst_n) begin
      if (!rst_n) begin
        pattern_word[j] <= 32'h0;
      end else begin
        pattern_word[j] <= write_data;
      end
    end

    assign pattern[32*j +: 32] = pattern_word[j];
  end

  // Keep status and counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_of_reset <= 1'b0;
      length_error <= 1'b0;
      bursts_done <= 16'd0;
      bursts_dropped <= 16'd0;
      starts_ignored <= 16'd0;
    end else begin
      out_of_reset <= 1'b1;
      if (access && write && refused && (address == ADDRESS_PREAMBLE_LENGTH)) begin
        length_error <= 1'b1;
      end else if (write_accepted && (address == ADDRESS_STATUS) && write_data[1]) begin
        length_error <= 1'b0;
      end
      if (done_pulse) begin
        bursts_done <= bursts_done + 16'd1;
      end
      if (dropped_pulse) begin
        bursts_dropped <= bursts_dropped + 16'd1;
      end
      if (ignored_pulse) begin
        starts_ignored <= starts_ignored + 16'd1;
      end
    end
  end

endmodule
