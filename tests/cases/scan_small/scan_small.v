// Small stitched netlist for the scan flush check

module scan_small (
  input  wire        clk_smp,
  input  wire        smp_rst_n,
  input  wire [11:0] smp_i,
  input  wire [11:0] smp_q,
  input  wire        smp_valid,
  input  wire        clk_dsp,
  input  wire        dsp_rst_n,
  output wire [31:0] m_axis_tdata,
  output wire        m_axis_tvalid,
  output wire        m_axis_tlast,
  input  wire        m_axis_tready,
  input  wire [15:0] sched_data,
  input  wire        sched_valid,
  output wire        sched_ready,
  input  wire        clk_ring,
  input  wire        ring_rst_n,
  input  wire [7:0]  ring_in_data,
  input  wire        ring_in_valid,
  output wire [7:0]  ring_out_data,
  output wire        ring_out_valid,
  input  wire        scan_clk,
  input  wire        scan_en,
  input  wire        test_mode,
  input  wire [7:0]  scan_in,
  output wire [7:0]  scan_out
);

  wire clk_dsp_root;
  wire clk_smp_root;
  wire tie_low;
  wire tie_high;
  wire scan_in_0_buffered;
  wire d00, d01, d02, d03;
  wire q00, q01, q02, q03;
  wire d10, d11, d12;
  wire q10, q11, q12;
  wire d20, d21, d22, d23, d24;
  wire q20, q21, q22, q23, q24;
  wire q21_inverted;
  wire q23_buffered;

  sky130_fd_sc_hd__conb_1 tie (.HI(tie_high), .LO(tie_low));

  sky130_fd_sc_hd__mux2_4 dsp_clock_mux (.A0(clk_dsp), .A1(scan_clk), .S(test_mode), .X(clk_dsp_root));
  sky130_fd_sc_hd__mux2_4 smp_clock_mux (.A0(clk_smp), .A1(scan_clk), .S(test_mode), .X(clk_smp_root));

  sky130_fd_sc_hd__buf_2 scan_in_0_buffer (.A(scan_in[0]), .X(scan_in_0_buffered));
  sky130_fd_sc_hd__xor2_1 d00_gate (.A(ring_in_data[0]), .B(q03), .X(d00));
  sky130_fd_sc_hd__xor2_1 d01_gate (.A(ring_in_data[1]), .B(q00), .X(d01));
  sky130_fd_sc_hd__xor2_1 d02_gate (.A(ring_in_data[2]), .B(q01), .X(d02));
  sky130_fd_sc_hd__xor2_1 d03_gate (.A(ring_in_data[3]), .B(q02), .X(d03));
  sky130_fd_sc_hd__sdfrtp_1 chain0_0 (.CLK(clk_dsp_root), .D(d00), .SCD(scan_in_0_buffered), .SCE(scan_en), .RESET_B(dsp_rst_n), .Q(q00));
  sky130_fd_sc_hd__sdfrtp_1 chain0_1 (.CLK(clk_dsp_root), .D(d01), .SCD(q00), .SCE(scan_en), .RESET_B(dsp_rst_n), .Q(q01));
  sky130_fd_sc_hd__sdfrtp_1 chain0_2 (.CLK(clk_dsp_root), .D(d02), .SCD(q01), .SCE(scan_en), .RESET_B(dsp_rst_n), .Q(q02));
  sky130_fd_sc_hd__sdfrtp_1 chain0_3 (.CLK(clk_dsp_root), .D(d03), .SCD(q02), .SCE(scan_en), .RESET_B(dsp_rst_n), .Q(q03));
  sky130_fd_sc_hd__buf_2 scan_out_0_buffer (.A(q03), .X(scan_out[0]));

  sky130_fd_sc_hd__nand2_1 d10_gate (.A(smp_i[0]), .B(q12), .Y(d10));
  sky130_fd_sc_hd__nand2_1 d11_gate (.A(smp_i[1]), .B(q10), .Y(d11));
  sky130_fd_sc_hd__nand2_1 d12_gate (.A(smp_i[2]), .B(q11), .Y(d12));
  sky130_fd_sc_hd__sdfrtp_1 chain1_0 (.CLK(clk_smp_root), .D(d10), .SCD(scan_in[1]), .SCE(scan_en), .RESET_B(smp_rst_n), .Q(q10));
  sky130_fd_sc_hd__sdfrtp_1 chain1_1 (.CLK(clk_smp_root), .D(d11), .SCD(q10), .SCE(scan_en), .RESET_B(smp_rst_n), .Q(q11));
  sky130_fd_sc_hd__sdfrtp_1 chain1_2 (.CLK(clk_smp_root), .D(d12), .SCD(q11), .SCE(scan_en), .RESET_B(smp_rst_n), .Q(q12));
  assign scan_out[1] = q12;

  sky130_fd_sc_hd__xnor2_1 d20_gate (.A(ring_in_valid), .B(q24), .Y(d20));
  sky130_fd_sc_hd__xnor2_1 d21_gate (.A(ring_in_valid), .B(q20), .Y(d21));
  sky130_fd_sc_hd__xnor2_1 d22_gate (.A(ring_in_valid), .B(q21), .Y(d22));
  sky130_fd_sc_hd__xnor2_1 d23_gate (.A(ring_in_valid), .B(q22), .Y(d23));
  sky130_fd_sc_hd__xnor2_1 d24_gate (.A(ring_in_valid), .B(q23_buffered), .Y(d24));
  sky130_fd_sc_hd__sdfrtp_1 chain2_0 (.CLK(clk_dsp_root), .D(d20), .SCD(scan_in[2]), .SCE(scan_en), .RESET_B(ring_rst_n), .Q(q20));
  sky130_fd_sc_hd__sdfrtp_1 chain2_1 (.CLK(clk_dsp_root), .D(d21), .SCD(q20), .SCE(scan_en), .RESET_B(ring_rst_n), .Q(q21));
  sky130_fd_sc_hd__inv_1 chain2_inverter (.A(q21), .Y(q21_inverted));
  sky130_fd_sc_hd__sdfrtp_1 chain2_2 (.CLK(clk_dsp_root), .D(d22), .SCD(q21_inverted), .SCE(scan_en), .RESET_B(ring_rst_n), .Q(q22));
  sky130_fd_sc_hd__sdfrtp_1 chain2_3 (.CLK(clk_dsp_root), .D(d23), .SCD(q22), .SCE(scan_en), .RESET_B(ring_rst_n), .Q(q23));
  sky130_fd_sc_hd__buf_4 q23_buffer (.A(q23), .X(q23_buffered));
  sky130_fd_sc_hd__sdfrtp_1 chain2_4 (.CLK(clk_dsp_root), .D(d24), .SCD(q23_buffered), .SCE(scan_en), .RESET_B(ring_rst_n), .Q(q24));
  assign scan_out[2] = q24;

  assign scan_out[7:3] = {5{tie_low}};
  assign m_axis_tdata = {q03, q02, q01, q00, q12, q11, q10, q24, q23, q22, q21, q20, {20{tie_low}}};
  assign m_axis_tvalid = tie_low;
  assign m_axis_tlast = tie_low;
  assign sched_ready = tie_high;
  assign ring_out_data = {8{tie_low}};
  assign ring_out_valid = tie_low;

endmodule
