include = ["signoff/milnthorpe_demod.limits.toml", "signoff/milnthorpe_demod.common.toml", "signoff/milnthorpe_demod.handshakes_1.7.toml"]
design = "eco/burst_report/design.json"

# Modes at the clk_dsp period of constraints/grade.tcl
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# Release 1.7: BURST_FREQUENCY and BURST_GAIN added by a functional ECO on
# release 1.5's routed database (full slot, clk_dsp 80 MHz)
[files]
synth = "build/burst_report/synth/milnthorpe_demod.v"
def = "build/burst_report/full/flow/8_burst_report.def"
gds = "build/burst_report/full/flow/8_burst_report.gds"

# Hand-off views, built by make burst-report-views and committed by make
# burst-report-handoff
[[rebuilt]]
committed = "views/1.7/full/*.lef"
built = "build/burst_report/full/flow/handoff/*.lef"

[[rebuilt]]
committed = "views/1.7/full/*.lib"
built = "build/burst_report/full/flow/handoff/*.lib"

[[rebuilt]]
committed = "views/1.7/full/*.sdc"
built = "build/burst_report/full/flow/handoff/*.sdc"

[[rebuilt]]
committed = "views/1.7/full/SHA256SUMS"
built = "build/burst_report/full/flow/handoff/SHA256SUMS"

# The outline of release 1.5
[[goal]]
figure = "die_area_um2"
min = 7127415
max = 7127416

# Release 1.5's power goal, 30% below release 1.1's 103.4 mW on the
# workload, the drop analysis's 4 mW for each SRAM included
[[goal]]
figure = "power_mw"
max = 72.0

# Placement, tree, pins, outline and the top layers as released; only the
# ECO's own flops, their gate copies and the spare flops that it takes join
# the clock tree
[frozen]
start = "build/low_power/flow/7_eco.def"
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
  "spare_8_sdfrtp_1_5",
]
reason = "release 1.7 adds BURST_FREQUENCY and BURST_GAIN by a functional ECO on release 1.5's routed database, whose new registers and clock gates join its clk_dsp tree"

[[goal]]
figure = "cells_moved"
max = 0

# Twice the 582 cells that synthesis of the patched RTL adds for the new
# registers, their gates and the changed cones (run r48)
[[goal]]
figure = "cells_added"
max = 1164
