-DFUNCTIONAL
-DUNIT_DELAY=
${PDK_ROOT}/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v
${PDK_ROOT}/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
rtl/clock_gate.sv
rtl/sync_2ff.sv
rtl/ring_node.sv
rtl/dsp_regs.sv
rtl/smp_regs.sv
tests/units/ring_node_tb.sv
