include = ["signoff/milnthorpe_demod.limits.toml", "signoff/milnthorpe_demod.common.toml", "signoff/milnthorpe_demod.handshakes.toml"]
design = "handshake/design.json"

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

# Release 1.8's compact derivative: 1.8's change as a functional ECO on
# release 1.7's routed compact derivative (compact slot, clk_dsp 80 MHz)
[files]
synth = "build/handshake/synth/milnthorpe_demod.v"
def = "build/handshake/compact_eco/flow/9_handshake.def"
gds = "build/handshake/compact_eco/flow/9_handshake.gds"

# Hand-off views, built by make handshake-compact-views and committed by make
# handshake-compact-handoff
[[rebuilt]]
committed = "views/1.8/compact/*.lef"
built = "build/handshake/compact_eco/flow/handoff/*.lef"

[[rebuilt]]
committed = "views/1.8/compact/*.lib"
built = "build/handshake/compact_eco/flow/handoff/*.lib"

[[rebuilt]]
committed = "views/1.8/compact/*.sdc"
built = "build/handshake/compact_eco/flow/handoff/*.sdc"

[[rebuilt]]
committed = "views/1.8/compact/SHA256SUMS"
built = "build/handshake/compact_eco/flow/handoff/SHA256SUMS"

# Three quarters of the release 1.0 outline, release 1.4's slot
[[goal]]
figure = "die_area_um2"
max = 5345562

# 30% below release 1.4's 102.658 mW on the workload, the drop analysis's
# 4 mW for each SRAM included
[[goal]]
figure = "power_mw"
max = 71.8

# Placement, tree, pins, outline and the top layers as released in 1.7;
# only the ECO's new registers join the clock tree
[frozen]
start = "build/burst_report/compact/flow/8_burst_report.def"
keep = ["placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["via4", "met5"]
except = [
  # the words-open counter and the passed flag
  "u_burst_writer.words_open*",
  "u_burst_timer.sched_passed*",
]
reason = "release 1.8 mends the handshakes and STATUS.idle by a functional ECO on release 1.7's compact derivative routed database, whose three new registers join its clk_dsp tree and whose new flag joins clk_smp's"

[[goal]]
figure = "cells_moved"
max = 0

# Twice the 23 cells that synthesis of 1.8's RTL adds for the new registers
# and their cones, and a tie for each of the 166 registers that lose their
# reset, whose pin a tie holds inactive (run r53)
[[goal]]
figure = "cells_added"
max = 212
