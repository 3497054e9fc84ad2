// Sample clock registers

module smp_regs #(
  parameter int TAPS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        request,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic        acknowledge,
  output logic [31:0] read_data,
  output logic [1:0]  status,

  output logic        out_of_reset,
  output logic        run,
  output logic [31:0] nco_freq,
  output logic [31:0] step,
  output logic        coef_write,
  output logic [3:0]  coef_phase,
  output logic [2:0]  coef_tap,
  output logic [11:0] coef_wdata,
  input  logic [11:0] coef_rdata,

  input  logic        sample_valid,
  input  logic [15:0] count,
  input  logic        passed_pulse,
  input  logic        marked_pulse
);

  localparam logic [7:0] ADDRESS_CTRL            = 8'h00;
  localparam logic [7:0] ADDRESS_STATUS          = 8'h01;
  localparam logic [7:0] ADDRESS_NCO_FREQUENCY   = 8'h02;
  localparam logic [7:0] ADDRESS_RESAMPLER_STEP  = 8'h03;
  localparam logic [7:0] ADDRESS_SCHEDULE_PASSED = 8'h08;
  localparam logic [7:0] ADDRESS_BURSTS_MARKED   = 8'h09;
  localparam logic [7:0] ADDRESS_SAMPLE_COUNT    = 8'h0A;

  localparam logic [1:0] RESPONSE_OK       = 2'd0;
  localparam logic [1:0] RESPONSE_REJECTED = 2'd3;

  logic        request_sync;
  logic        access;
  logic        coefficient_address;
  logic        tap_present;
  logic        refused;
  logic        write_accepted;
  logic [31:0] read_value;
  logic        config_clk;
  logic        counting;
  logic [15:0] schedule_passed;
  logic [15:0] bursts_marked;

  // Synchronize the ring request
  sync_2ff u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  assign access = request_sync && !acknowledge;

  // Address the coefficient table straight from the held ring address
  assign coefficient_address = address[7];
  assign coef_phase = address[6:3];
  assign coef_tap = address[2:0];
  assign coef_wdata = write_data[11:0];
  assign tap_present = ({29'd0, address[2:0]} < TAPS);

  // Decode the access
  always_comb begin
    read_value = 32'h0;
    refused = 1'b0;
    if (coefficient_address) begin
      read_value = tap_present ? {20'd0, coef_rdata} : 32'h0;
      refused = write && (run || !tap_present);
    end else begin
      case (address)
        ADDRESS_CTRL: begin
          read_value = {31'd0, run};
        end
        ADDRESS_STATUS: begin
          read_value = {31'd0, counting};
          refused = write;
        end
        ADDRESS_NCO_FREQUENCY: begin
          read_value = nco_freq;
          refused = write && run;
        end
        ADDRESS_RESAMPLER_STEP: begin
          read_value = step;
          refused = write && run;
        end
        ADDRESS_SCHEDULE_PASSED: begin
          read_value = {16'd0, schedule_passed};
          refused = write;
        end
        ADDRESS_BURSTS_MARKED: begin
          read_value = {16'd0, bursts_marked};
          refused = write;
        end
        ADDRESS_SAMPLE_COUNT: begin
          read_value = {16'd0, count};
          refused = write;
        end
        default: begin
          refused = 1'b1;
        end
      endcase
    end
  end

  assign write_accepted = access && write && !refused;
  assign coef_write = write_accepted && coefficient_address;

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
      nco_freq <= 32'h0;
      step <= 32'h0;
    end else if (write_accepted) begin
      if (address == ADDRESS_CTRL) begin
        run <= write_data[0];
      end
      if (address == ADDRESS_NCO_FREQUENCY) begin
        nco_freq <= write_data;
      end
      if (address == ADDRESS_RESAMPLER_STEP) begin
        step <= write_data;
      end
    end
  end

  // Keep status and counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_of_reset <= 1'b0;
      counting <= 1'b0;
      schedule_passed <= 16'd0;
      bursts_marked <= 16'd0;
    end else begin
      out_of_reset <= 1'b1;
      if (!run) begin
        counting <= 1'b0;
      end else if (sample_valid) begin
        counting <= 1'b1;
      end
      if (passed_pulse) begin
        schedule_passed <= schedule_passed + 16'd1;
      end
      if (marked_pulse) begin
        bursts_marked <= bursts_marked + 16'd1;
      end
    end
  end

endmodule
