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
# release 1.6's compact derivative (compact slot, clk_dsp 80 MHz)
[files]
synth = "build/burst_report/synth/milnthorpe_demod.v"
def = "build/burst_report/compact/flow/8_burst_report.def"
gds = "build/burst_report/compact/flow/8_burst_report.gds"

# Hand-off views, built by make burst-report-views and committed by make
# burst-report-handoff
[[rebuilt]]
committed = "views/1.7/compact/*.lef"
built = "build/burst_report/compact/flow/handoff/*.lef"

[[rebuilt]]
committed = "views/1.7/compact/*.lib"
built = "build/burst_report/compact/flow/handoff/*.lib"

[[rebuilt]]
committed = "views/1.7/compact/*.sdc"
built = "build/burst_report/compact/flow/handoff/*.sdc"

[[rebuilt]]
committed = "views/1.7/compact/SHA256SUMS"
built = "build/burst_report/compact/flow/handoff/SHA256SUMS"

# The compact derivative's outline and power goal, as release 1.6's
[[goal]]
figure = "die_area_um2"
max = 5345562

[[goal]]
figure = "power_mw"
max = 71.8

# Placement, tree, pins, outline and the top layers as released; only the
# ECO's own flops, their gate copies and the spare flops that it takes join
# the clock tree
[frozen]
start = "build/low_power_compact/flow/7_eco.def"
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
  "spare_13_sdfrtp_1_5",
  "spare_14_sdfrtp_1_5",
  "spare_31_sdfrtp_1_5",
]
reason = "release 1.7 adds BURST_FREQUENCY and BURST_GAIN by a functional ECO on release 1.6's compact derivative routed database, whose new registers and clock gates join its clk_dsp tree"

[[goal]]
figure = "cells_moved"
max = 0

# Twice the 582 cells that synthesis of the patched RTL adds for the new
# registers, their gates and the changed cones (run r48)
[[goal]]
figure = "cells_added"
max = 1164
