include = ["signoff/milnthorpe_demod.limits.toml", "signoff/milnthorpe_demod.common.toml", "signoff/milnthorpe_demod.handshakes_1.7.toml"]
design = "eco/burst_report/design_90.json"

# Modes at the clk_dsp period of constraints/grade90/grade.tcl
[[mode]]
name = "func"
sdc = ["constraints/grade90/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade90/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/grade90/capture.sdc"]

# Release 1.7: BURST_FREQUENCY and BURST_GAIN added by a functional ECO on
# release 1.6's grade (full slot, clk_dsp 90 MHz)
[files]
synth = "build/burst_report/synth_90/milnthorpe_demod.v"
def = "build/burst_report/grade90/flow/8_burst_report.def"
gds = "build/burst_report/grade90/flow/8_burst_report.gds"

# Hand-off views, built by make burst-report-views and committed by make
# burst-report-handoff
[[rebuilt]]
committed = "views/1.7/grade90/*.lef"
built = "build/burst_report/grade90/flow/handoff/*.lef"

[[rebuilt]]
committed = "views/1.7/grade90/*.lib"
built = "build/burst_report/grade90/flow/handoff/*.lib"

[[rebuilt]]
committed = "views/1.7/grade90/*.sdc"
built = "build/burst_report/grade90/flow/handoff/*.sdc"

[[rebuilt]]
committed = "views/1.7/grade90/SHA256SUMS"
built = "build/burst_report/grade90/flow/handoff/SHA256SUMS"

# The grade's clock, outline and power goal, as release 1.6's grade
[[goal]]
figure = "period_clk_dsp_ns"
max = 11.111

[[goal]]
figure = "die_area_um2"
min = 7127415
max = 7127416

[[goal]]
figure = "power_mw"
max = 76.8

# Placement, tree, pins, outline and the top layers as released; only the
# ECO's own flops, their gate copies and the spare flops that it takes join
# the clock tree
[frozen]
start = "build/low_power_90/flow/7_eco.def"
keep = ["placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["via4", "met5"]
except = [
  # the 42 flops of the pending stage and the 42 of the two registers
  "u_dsp_regs.pending_*",
  "u_dsp_regs.burst_*",
  # the copies of the two new clock gates, each a leaf driver of its group
  "u_dsp_regs.u_pending_gate.u_cell*",
  "u_dsp_regs.u_report_gate.u_cell*",
  # spare flops of the base that the ECO takes for new registers
  "spare_14_sdfrtp_1_5",
  "spare_16_sdfrtp_1_5",
  "spare_17_sdfrtp_1_5",
  "spare_18_sdfrtp_1_5",
  "spare_8_sdfrtp_1_5",
]
reason = "release 1.7 adds BURST_FREQUENCY and BURST_GAIN by a functional ECO on release 1.6's grade routed database, whose new registers and clock gates join its clk_dsp tree"

[[goal]]
figure = "cells_moved"
max = 0

# Twice the 566 cells that synthesis of the patched RTL adds for the new
# registers, their gates and the changed cones (run r48)
[[goal]]
figure = "cells_added"
max = 1132
