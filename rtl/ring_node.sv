// Register ring node

module ring_node (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,

  output logic        dsp_request,
  output logic        dsp_write,
  output logic [7:0]  dsp_address,
  output logic [31:0] dsp_write_data,
  input  logic        dsp_acknowledge,
  input  logic [31:0] dsp_read_data,
  input  logic [1:0]  dsp_status,
  input  logic        dsp_in_reset,

  output logic        smp_request,
  output logic        smp_write,
  output logic [7:0]  smp_address,
  output logic [31:0] smp_write_data,
  input  logic        smp_acknowledge,
  input  logic [31:0] smp_read_data,
  input  logic [1:0]  smp_status,
  input  logic        smp_in_reset
);

  localparam int DELAY = 12;

  localparam logic [7:0] STATUS_BUSY     = 8'h81;
  localparam logic [7:0] STATUS_RESET    = 8'h82;
  localparam logic [7:0] STATUS_REJECTED = 8'h83;
  localparam logic [7:0] STATUS_LATE     = 8'h84;

  typedef enum logic [1:0] {
    IDLE         = 2'd0,
    WAIT_ACK     = 2'd1,
    WAIT_RELEASE = 2'd2
  } channel_state_t;

  // Frame fields
  logic [2:0]  position;
  logic        hop_zero;
  logic [7:0]  command;
  logic [7:0]  address;
  logic [31:0] frame_data;

  // Delay line
  logic [7:0]  stage_data  [DELAY-1];
  logic        stage_valid [DELAY-1];
  logic        stage_tag   [DELAY-1];
  logic [7:0]  out_data;
  logic        out_valid;

  // Executed frame record
  logic        record_launched;
  logic        record_domain;
  logic        record_read;
  logic [7:0]  record_status;

  // Outgoing response
  logic        hold_substitute;
  logic [31:8] hold_data;
  logic [7:0]  hold_status;

  // Handshake channels, index 0 dsp and 1 smp
  channel_state_t channel_state [2];
  logic        request        [2];
  logic        access_write   [2];
  logic [7:0]  access_address [2];
  logic [31:0] access_data    [2];
  logic        response_valid [2];
  logic [31:0] response_data  [2];
  logic [1:0]  response_status [2];
  logic        acknowledge_sync [2];
  logic        in_reset_sync  [2];
  logic        acknowledge_in [2];
  logic        in_reset_in    [2];
  logic [31:0] read_data_in   [2];
  logic [1:0]  status_in      [2];

  logic        frame_end;
  logic        execute;
  logic        target;
  logic        command_valid;
  logic        launch;
  logic [7:0]  launch_status;
  logic        substitute_now;
  logic [7:0]  out_byte;

  // Map channel ports
  assign acknowledge_in[0] = dsp_acknowledge;
  assign acknowledge_in[1] = smp_acknowledge;
  assign in_reset_in[0] = dsp_in_reset;
  assign in_reset_in[1] = smp_in_reset;
  assign read_data_in[0] = dsp_read_data;
  assign read_data_in[1] = smp_read_data;
  assign status_in[0] = dsp_status;
  assign status_in[1] = smp_status;

  assign dsp_request = request[0];
  assign dsp_write = access_write[0];
  assign dsp_address = access_address[0];
  assign dsp_write_data = access_data[0];
  assign smp_request = request[1];
  assign smp_write = access_write[1];
  assign smp_address = access_address[1];
  assign smp_write_data = access_data[1];

  // Synchronize acknowledge and reset levels
  for (genvar d = 0; d < 2; d++) begin : g_sync
    sync_2ff u_acknowledge_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (acknowledge_in[d]),
      .q     (acknowledge_sync[d])
    );

    sync_2ff #(.RESET_VALUE(1'b1)) u_in_reset_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (in_reset_in[d]),
      .q     (in_reset_sync[d])
    );
  end

  // Decide at the last byte of a whole frame
  assign frame_end = ring_in_valid && (position == 3'd7);
  assign execute = frame_end && hop_zero;
  assign target = command[1];
  assign command_valid = (command[7:2] == 6'd0);

  always_comb begin
    launch = 1'b0;
    launch_status = 8'h00;
    if (!command_valid) begin
      launch_status = STATUS_REJECTED;
    end else if (in_reset_sync[target]) begin
      launch_status = STATUS_RESET;
    end else if (channel_state[target] != IDLE) begin
      launch_status = STATUS_BUSY;
    end else begin
      launch = execute;
    end
  end

  // Capture frame fields
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= 3'd0;
      hop_zero <= 1'b0;
      command <= 8'h00;
      address <= 8'h00;
      frame_data <= 32'h0;
    end else if (!ring_in_valid) begin
      position <= 3'd0;
    end else begin
      position <= position + 3'd1;
      case (position)
        3'd0: hop_zero <= (ring_in_data == 8'h00);
        3'd1: command <= ring_in_data;
        3'd2: address <= ring_in_data;
        3'd3: frame_data[7:0] <= ring_in_data;
        3'd4: frame_data[15:8] <= ring_in_data;
        3'd5: frame_data[23:16] <= ring_in_data;
        3'd6: frame_data[31:24] <= ring_in_data;
        default: ;
      endcase
    end
  end

  // Record the outcome of an executed frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_launched <= 1'b0;
      record_domain <= 1'b0;
      record_read <= 1'b0;
      record_status <= 8'h00;
    end else if (execute) begin
      record_launched <= launch;
      record_domain <= target;
      record_read <= !command[0];
      record_status <= launch_status;
    end
  end

  // Run the two request and acknowledge handshakes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int d = 0; d < 2; d++) begin
        channel_state[d] <= IDLE;
        request[d] <= 1'b0;
        access_write[d] <= 1'b0;
        access_address[d] <= 8'h00;
        access_data[d] <= 32'h0;
        response_valid[d] <= 1'b0;
        response_data[d] <= 32'h0;
        response_status[d] <= 2'd0;
      end
    end else begin
      for (int d = 0; d < 2; d++) begin
        case (channel_state[d])
          IDLE: begin
            if (launch && (target == d[0])) begin
              request[d] <= 1'b1;
              access_write[d] <= command[0];
              access_address[d] <= address;
              access_data[d] <= frame_data;
              response_valid[d] <= 1'b0;
              channel_state[d] <= WAIT_ACK;
            end
          end
          WAIT_ACK: begin
            if (acknowledge_sync[d]) begin
              request[d] <= 1'b0;
              response_valid[d] <= 1'b1;
              response_data[d] <= read_data_in[d];
              response_status[d] <= status_in[d];
              channel_state[d] <= WAIT_RELEASE;
            end else if (in_reset_sync[d]) begin
              // Give up when the far side is reset before it answers.
              // The frame then leaves as late.
              request[d] <= 1'b0;
              channel_state[d] <= WAIT_RELEASE;
            end
          end
          default: begin
            if (!acknowledge_sync[d]) begin
              channel_state[d] <= IDLE;
            end
          end
        endcase
      end
    end
  end

  // Shift the delay line and count down the hop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < DELAY - 1; k++) begin
        stage_data[k] <= 8'h00;
        stage_valid[k] <= 1'b0;
        stage_tag[k] <= 1'b0;
      end
    end else begin
      stage_valid[0] <= ring_in_valid;
      stage_tag[0] <= execute;
      if (ring_in_valid && (position == 3'd0)) begin
        stage_data[0] <= ring_in_data - 8'd1;
      end else begin
        stage_data[0] <= ring_in_data;
      end
      for (int k = 1; k < DELAY - 1; k++) begin
        stage_data[k] <= stage_data[k-1];
        stage_valid[k] <= stage_valid[k-1];
        stage_tag[k] <= stage_tag[k-1];
      end
    end
  end

  // Fill in the response as the frame leaves.
  // The tag rides on byte B7, which is four stages behind B3.
  assign substitute_now = record_launched && response_valid[record_domain] && record_read;

  always_comb begin
    out_byte = stage_data[DELAY-2];
    if (stage_tag[DELAY-6]) begin
      if (substitute_now) begin
        out_byte = response_data[record_domain][7:0];
      end
    end else if (stage_tag[DELAY-5]) begin
      if (hold_substitute) begin
        out_byte = hold_data[15:8];
      end
    end else if (stage_tag[DELAY-4]) begin
      if (hold_substitute) begin
        out_byte = hold_data[23:16];
      end
    end else if (stage_tag[DELAY-3]) begin
      if (hold_substitute) begin
        out_byte = hold_data[31:24];
      end
    end else if (stage_tag[DELAY-2]) begin
      out_byte = hold_status;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_substitute <= 1'b0;
      hold_data <= 24'h0;
      hold_status <= 8'h00;
    end else if (stage_tag[DELAY-6]) begin
      hold_substitute <= substitute_now;
      hold_data <= response_data[record_domain][31:8];
      if (!record_launched) begin
        hold_status <= record_status;
      end else if (response_valid[record_domain]) begin
        hold_status <= {6'b100000, response_status[record_domain]};
      end else begin
        hold_status <= STATUS_LATE;
      end
    end
  end

  // Drive the ring output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= 8'h00;
      out_valid <= 1'b0;
    end else begin
      out_data <= out_byte;
      out_valid <= stage_valid[DELAY-2];
    end
  end

  assign ring_out_data = out_data;
  assign ring_out_valid = out_valid;

endmodule
