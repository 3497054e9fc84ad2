# Release 1.8 ECO settings of the compact derivative

# A free site each side of every new cell, as in release 1.7's ECO on the
# same layout, where new cells legalized close together beside the ring
# node left router violations
set eco_cell_padding 1

# Repair aims at 0.1 ns of setup slack. The words-open counter's path from
# sched_valid, whose 5.5 ns input delay leaves it 7 ns, read +0.031 ns in
# capture on the flow's extraction with repair aiming at 0.
set eco_setup_margin 0.1
