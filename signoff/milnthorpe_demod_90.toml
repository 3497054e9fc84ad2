include = ["signoff/milnthorpe_demod.limits.toml", "signoff/milnthorpe_demod.common.toml", "signoff/milnthorpe_demod.handshakes_1.7.toml"]
design = "grade90/design.json"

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

# The 90 MHz grade of release 1.2: the patched RTL of release 1.1,
# synthesized and laid out again at its own clock
[files]
synth = "build/grade90/synth/milnthorpe_demod.v"
def = "build/grade90/flow/7_eco.def"
gds = "build/grade90/flow/7_eco.gds"

# Hand-off views, built by make grade90-views and committed by make grade90-handoff
[[rebuilt]]
committed = "views/1.2/*.lef"
built = "build/grade90/flow/handoff/*.lef"

[[rebuilt]]
committed = "views/1.2/*.lib"
built = "build/grade90/flow/handoff/*.lib"

[[rebuilt]]
committed = "views/1.2/*.sdc"
built = "build/grade90/flow/handoff/*.sdc"

[[rebuilt]]
committed = "views/1.2/SHA256SUMS"
built = "build/grade90/flow/handoff/SHA256SUMS"

# clk_dsp at 90 MHz
[[goal]]
figure = "period_clk_dsp_ns"
max = 11.111

# The outline of release 1.1, so that both grades fit the same slot
[[goal]]
figure = "die_area_um2"
min = 7127415
max = 7127416
