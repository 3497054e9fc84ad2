// Stream output

module stream_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        symbol_valid,
  input  logic [7:0]  soft_i,
  input  logic [7:0]  soft_q,
  input  logic        symbol_last,
  output logic        symbol_ready,
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready
);

  localparam int DEPTH = 8;

  logic [32:0] entry [0:DEPTH-1];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [3:0]  count;
  logic        accept;
  logic        push;
  logic        pop;
  logic        half_full;
  logic [7:0]  first_i;
  logic [7:0]  first_q;
  logic        entry_clk;

  // Take symbols only while a slot is free, so nothing is ever dropped
  assign symbol_ready = ~count[3];
  assign accept = symbol_valid & symbol_ready;
  assign push = accept & half_full;

  // Present the head entry from registers alone
  assign m_axis_tvalid = (count != 4'd0);
  assign m_axis_tdata = entry[read_pointer][31:0];
  assign m_axis_tlast = entry[read_pointer][32];
  assign pop = m_axis_tvalid & m_axis_tready;

  // Pair the symbols
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_full <= 1'b0;
      first_i <= 8'd0;
      first_q <= 8'd0;
    end else if (accept) begin
      half_full <= ~half_full;
      if (!half_full) begin
        first_i <= soft_i;
        first_q <= soft_q;
      end
    end
  end

  // Clock the storage only on a push
  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (push),
    .scan_en   (scan_en),
    .gated_clk (entry_clk)
  );

  // Write the beat
  always_ff @(posedge entry_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < DEPTH; k++) begin
        entry[k] <= 33'd0;
      end
    end else begin
      entry[write_pointer] <= {symbol_last, soft_q, soft_i, first_q, first_i};
    end
  end

  // Move the pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      count <= 4'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      case ({push, pop})
        2'b10: count <= count + 4'd1;
        2'b01: count <= count - 4'd1;
        default: count <= count;
      endcase
    end
  end

endmodule
