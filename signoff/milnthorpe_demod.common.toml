# milnthorpe_demod sign-off settings of every layout: the release, its ECOs
# and the speed grades. Each configuration names its own mode constraints.

# SRAMs
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/synth/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/synth/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[timing.macro_pin]]
name = ["*u_macro/addr0", "*u_macro/addr1", "*u_macro/wmask0"]
reason = "the kit's SRAM views stop at an input slew of 0.04 ns, which no driver meets, so these pins are held to the design limit of the constraints"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps in scan flops and stitches the chains, which the RTL leaves out"

# Ports in test modes
[[timing.port]]
name = ["smp_i*", "smp_q*", "smp_valid", "m_axis_tready", "sched_data*", "sched_valid", "ring_in_*"]
modes = ["shift"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = ["m_axis_tdata*", "m_axis_tvalid", "m_axis_tlast", "sched_ready", "ring_out_*"]
modes = ["shift"]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["ring_in_*"]
modes = ["capture"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = ["ring_out_*"]
modes = ["capture"]
output_pct = [0.0, 40.0]

# Resets
[[crossing]]
scheme = "other"
from = ["dsp_rst_n", "smp_rst_n"]
to = ["u_occ_*.state", "u_occ_*.functional_select", "u_occ_*.pulse_enable", "u_occ_*.pulse_second"]
modes = ["func"]
reason = "each OCC runs from its raw reset, and with test_mode low its sequencer flops load their reset values, so the release cannot move them"

[[crossing]]
scheme = "reset"
from = ["dsp_rst_n", "smp_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each raw reset is released through reset_sync, and each OCC's scan_en synchronizer takes it directly"

[[crossing]]
scheme = "other"
from = ["dsp_rst_n", "smp_rst_n", "ring_rst_n"]
modes = ["shift", "capture"]
reason = "in test modes reset_sync passes the port straight through, and the tester releases it with the clocks stopped"

# Levels
[[crossing]]
scheme = "synchroniser"
from = ["u_dsp_regs.out_of_reset", "u_smp_regs.out_of_reset", "u_burst_timer.smp_active", "u_sample_fifo.*_alive"]
reason = "out-of-reset and active levels, each through sync_2ff in the receiving domain"

# Handshakes
[[crossing]]
scheme = "synchroniser"
from = ["*request*", "*acknowledge*"]
reason = "4-phase request and acknowledge levels, each through sync_2ff in the receiving domain"

# The data of the three handshakes are in milnthorpe_demod.handshakes.toml
# (release 1.8) and milnthorpe_demod.handshakes_1.7.toml (releases 1.0 to
# 1.7), because their resets differ

# Sample FIFO
[[crossing]]
scheme = "synchroniser"
from = ["u_sample_fifo.write_gray", "u_sample_fifo.read_gray"]
reason = "Gray pointers, one bit changing per write or read"

[[crossing]]
scheme = "qualified"
from = ["u_sample_fifo.g_word[*].word"]
reason = "each FIFO word is written at the clk_smp edge that moves the write pointer, and is stable when read because the read side sees the pointer only through its synchronizer and the extra stage behind it"

# Register arrays
[[retimed]]
registers = ["u_dsp_regs.*", "u_smp_regs.*", "u_ring_node.*", "u_freq_estimator.*", "u_resampler.*"]
reason = "these units hold registers in unpacked arrays, which the reference reading of the RTL maps from memories under new names, so their registers and the ones they feed cannot be paired one to one; the equivalence proof of the synthesized netlist with the RTL (make equivalence) covers them, and equiv proves the final netlist equal to the synthesized one"
