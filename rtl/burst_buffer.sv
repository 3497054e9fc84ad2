// Ping-pong burst buffer

module burst_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        write,
  input  logic        write_bank,
  input  logic [1:0]  write_phase,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,

  input  logic        est_read,
  input  logic        est_bank,
  input  logic [1:0]  est_phase,
  input  logic [8:0]  est_address,
  output logic [31:0] est_rdata,
  output logic        est_rvalid,

  input  logic        trk_read,
  input  logic        trk_bank,
  input  logic [1:0]  trk_phase,
  input  logic [8:0]  trk_address,
  output logic [31:0] trk_rdata,
  output logic        trk_rvalid
);

  logic        read;
  logic        read_bank;
  logic [1:0]  read_phase;
  logic [8:0]  read_address;
  logic [31:0] macro_data [2][4];
  logic [31:0] read_register [2][4];

  logic        pending_est [2];
  logic        pending_trk [2];
  logic        pending_bank [2];
  logic [1:0]  pending_phase [2];
  logic        mouth_clk;
  logic [31:0] mouth_data;
  logic        mouth_est;
  logic        mouth_trk;

  // Merge the two read ports, which are never active together
  assign read = est_read || trk_read;
  assign read_bank = est_read ? est_bank : trk_bank;
  assign read_phase = est_read ? est_phase : trk_phase;
  assign read_address = est_read ? est_address : trk_address;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar p = 0; p < 4; p++) begin : g_phase
      logic        write_here;
      logic        read_here;
      logic [31:0] read_q;

      // Steer the write or read to this macro
      assign write_here = write && (write_bank == b[0]) && (write_phase == p[1:0]);
      assign read_here = read && (read_bank == b[0]) && (read_phase == p[1:0]);

      sram_512x32 u_ram (
        .clk     (clk),
        .scan_en (scan_en),
        .select  (write_here || read_here),
        .write   (write_here),
        .wmask   (4'hF),
        .addr    (write_here ? write_address : read_address),
        .wdata   (write_data),
        .rdata   (macro_data[b][p])
      );

      // Catch the data from the falling edge at the next rising edge.
      // This register is placed beside dout0 and takes the ungated root
      // clock because the path has only half a cycle.
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          read_q <= 32'h0;
        end else begin
          read_q <= macro_data[b][p];
        end
      end

      assign read_register[b][p] = read_q;
    end
  end

  // Track the read through the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 2; k++) begin
        pending_est[k] <= 1'b0;
        pending_trk[k] <= 1'b0;
        pending_bank[k] <= 1'b0;
        pending_phase[k] <= 2'd0;
      end
    end else begin
      pending_est[0] <= est_read;
      pending_trk[0] <= trk_read && !est_read;
      pending_bank[0] <= read_bank;
      pending_phase[0] <= read_phase;
      pending_est[1] <= pending_est[0];
      pending_trk[1] <= pending_trk[0];
      pending_bank[1] <= pending_bank[0];
      pending_phase[1] <= pending_phase[0];
    end
  end

  // Register the bank read mux at the channel mouth
  clock_gate u_mouth_gate (
    .clk       (clk),
    .enable    (pending_est[1] || pending_trk[1]),
    .scan_en   (scan_en),
    .gated_clk (mouth_clk)
  );

  always_ff @(posedge mouth_clk or negedge rst_n) begin
    if (!rst_n) begin
      mouth_data <= 32'h0;
    end else if (pending_est[1] || pending_trk[1]) begin
      mouth_data <= read_register[pending_bank[1]][pending_phase[1]];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mouth_est <= 1'b0;
      mouth_trk <= 1'b0;
    end else begin
      mouth_est <= pending_est[1];
      mouth_trk <= pending_trk[1];
    end
  end

  assign est_rdata = mouth_data;
  assign est_rvalid = mouth_est;
  assign trk_rdata = mouth_data;
  assign trk_rvalid = mouth_trk;

endmodule
