# Layout settings of release 1.5, the low-power implementation of release
# 1.1's function, read after flow/config.tcl

# The die of release 1.1, so that 1.5 fits the same slot. The utilization
# target alone gives a die sized by 1.5's own cells.
set fixed_die_width 2984.48

# The pins of release 1.1's abstract, each on its layer and rectangle
set pin_reference views/1.1/milnthorpe_demod.lef

# Each SRAM's port-0 clock comes from a clock gate in its wrapper and its
# port-1 clock is tied low in the RTL, so the tree stage leaves clk1 as the
# RTL drives it instead of hanging it on the ungated tree
set cts_port1_clocks rtl

# No room made for wires in timing-driven placement, and no logic in the
# gap between the rows of banks. 1.5's congestion estimate crossed the
# placer's trigger once (1.51 of the target, against at most 1.46 for
# release 1.0 on the same floorplan), and the swelling of cells that followed
# spread the logic: 3.00 against 2.56 m of estimated wire, and clk_dsp and
# clk_smp insertion delays of 3.88 and 3.59 ns at the tree stage. Without the
# swelling the placer packed 1216 cells into and around the row gap near the
# middle of the stack (509 in release 1.0), and global routing overflowed
# there (289% of capacity); with the gap kept free it routes as 1.0 does
# (138% at the tightest point, 1.2% of the die over capacity).
set place_options {-skip_routability}
set row_gap_blockage 1

# Balanced clk_dsp branches aimed 0.3 ns under the latest branch, not 0.1.
# In 1.5's first routed layout the latest clk_dsp register (3.495 ns at ss on
# the flow's extraction) sat behind two delay buffers of a balanced branch,
# 0.04 ns after the latest unbalanced one: a balanced branch keeps its
# estimated delay through routing while the trunk branches come out faster.
# At 0.3 ns the latest register is on an unbalanced branch (3.441 ns) and
# the skew is 0.497 ns.
set cts_balance_margin {clk_dsp 0.3 clk_smp 0.0}
