Release 1.5: synthesis, placement and clock trees
=================================================

Release 1.5 is release 1.1's RTL with each SRAM clocked only in the cycles
that access it (low_power/sram_clock_gating_rtl.patch), synthesized at 12.5
ns and laid out on release 1.1's die, keep-out, floorplan, pins and met5
straps (flow/low_power.tcl). This record follows it from synthesis to the
routed layout that went to sign-off (runs/r36_low_power_signoff.rst). The
expected savings are in runs/r34_power_breakdown.rst.

Synthesis and the RTL change
----------------------------

- Synthesis gave 36,348 cells, 7,134 registers, 2,852,609 um2 (1.1's
  patched RTL: 36,476 cells). The nine wrapper gates are
  sky130_fd_sc_hd__sdlclkp_4, kept as instantiated.
- The gating check on the synthesized netlist (``make gating-check``,
  tests/gating/run_gating.py) ran the bench's workload in 2 s: each macro
  took a clk0 edge in exactly its access cycles (1,024, 2,048 or 256), no
  idle edge, no missed access and no clk1 edge. The same table came from the
  placed and the final netlists. With the enable of bank 1 phase 0's gate
  tied on, the check failed with 24,436 idle edges; tied off, with 1,024
  missed accesses, although the bench still passed: the workload never
  reads phases 0, 1 and 3, so only the check sees a macro that is never
  clocked (``make test-gating-check``).
- clk1 tied low: ``signoff run signoff/milnthorpe_demod_low_power.toml
  --early build/low_power/flow/3_place.def`` passed constrained (26 of 26,
  check_setup clean) and sdc (32 of 32) in every mode; no item was raised.

First layout: the flow as release 1.0 runs it
---------------------------------------------

With 1.1's settings and only the clk1 setting of 1.5 the first layout
routed to GDS, but:

- Timing-driven placement left clk_dsp at -5.212 ns before repair (1.0:
  -0.163 ns), and the tree stage estimated clk_dsp and clk_smp insertion at
  3.880 and 3.592 ns (1.0: 3.444 and 3.290 ns), over the specification's
  3.5 ns.
- The placer's congestion estimate crossed its trigger once (1.51 of the
  target; 1.0 stayed at or below 1.46 on the same floorplan), and it swelled
  cells in five rounds: 676 iterations against 362, 3.00 against 2.56 m of
  estimated wire. The units spread: the burst writer's cells over 54 to
  1559 um in y (1.0: 117 to 1246), and the clk_dsp top groups over 19 roots.
- The breakdown at the tree stage (scripts/clock_path_breakdown.tcl on the
  placement estimate) put the latest register in the estimator, 1,750 um
  from the pin, behind a mux with 20 loads (0.638 ns), a root driving
  0.305 pF (0.655 ns) and a tree buffer driving 0.2 pF (0.682 ns).
- Its power, by ``signoff run --only power`` on a copy of that layout, was
  68.762 mW: the SRAMs 1.055 mW against 38.570, but the clock buffers 14.875
  mW against 12.280, for 1,571 clock buffers against 1,173.

Ten tree settings on this placement, each at the tree stage, none within
3.5 ns: merging small top groups (20 and 30 leaf drivers, 3.861 ns), twelve
roots (3.729 ns), top spans of 1,200 to 1,600 um with 6 to 12 roots (3.599
to 3.931 ns). The cause was the placement, not the tree.

Placement
---------

Each idea was judged at placement, the tree stage and global routing
(global route alone, with the route stage's layer settings and port
buffers):

.. list-table::
   :header-rows: 1

   * - Placement
     - clk_dsp, clk_smp at the tree stage
     - Global route
   * - as 1.0 (swelling on its own trigger)
     - 3.880, 3.592 ns
     - routed
   * - no swelling (``-skip_routability``)
     - 3.366, 3.399 ns
     - overflow: 289% at (1297, 787) um, 2% of the die over
   * - swelling at most 1.5 times
     - 3.489, 3.396 ns
     - overflow: 280%
   * - no swelling, density 0.50
     - 3.564, 3.254 ns
     - overflow: 274%
   * - no swelling, row gap kept free
     - 3.567, 3.227 ns
     - 138% at the tightest point, 1.2% of the die over, routed
   * - swelling, row gap kept free
     - 3.644, 3.263 ns
     - 139%, routed

Without the swelling the placer packed 1,216 cells into and around the
60.5 um gap between the rows of banks near the middle of the stack
(x 1100 to 1550 um), against 509 in release 1.0, and the horizontal tracks
there overflowed. That gap is a routing channel: the upper row's control
pins and the lower row's port-1 pins face it and the nets between the
columns cross it. A soft blockage over it (setting row_gap_blockage, new,
off by default) keeps logic out in global placement, and the tightest point
then reads as 1.0's did (133%). 1.5 keeps both: no swelling and the gap
free.

Clock tree
----------

On that placement three tree settings, each at the tree stage, against the
default's 3.567 ns: release 1.4's three changes (3.643 ns), those with
twelve roots (3.697 ns), twelve roots alone (3.599 ns). The default tree was
kept and the layout routed (A). The clock report on the flow's own
extraction (about 7% more wire capacitance than sign-off's) read clk_dsp at
3.495 ns, and the breakdown on that SPEF showed why:

- the latest register (u_dsp_regs pattern word 5) sat behind two delay
  buffers of a balanced branch, 3.495 ns, while the latest unbalanced branch
  (the estimator, 1,600 um east) reached 3.457 ns;
- the balance aims each branch 0.1 ns under the latest at the tree stage,
  and a balanced branch keeps its estimated delay through routing while the
  trunk branches come out faster.

Routed variants, each from the same placement, read by the clock report on
the flow's extraction at ss:

.. list-table::
   :header-rows: 1

   * - Variant
     - clk_dsp insertion, skew
     - clk_smp
     - Delay buffers (clk_dsp)
   * - A: default (balance 0.1 ns under the latest)
     - 3.495, 0.541 ns
     - 3.214 ns
     -
   * - B: A with the root and top nets of clk_dsp and clk_smp at twice the
       spacing
     - 3.489, 0.549 ns
     - 3.198 ns
     -
   * - C: balance 0.2 ns under the latest
     - 3.446, 0.496 ns
     - 3.216 ns
     - 84
   * - D: balance 0.3 ns under the latest
     - 3.441, 0.497 ns
     - 3.209 ns
     - 50

The spacing rule gained 6 ps and was not kept. D was kept
(cts_balance_margin in flow/low_power.tcl): its latest register is on an
unbalanced branch, and it needs the fewest delay buffers. The release build
(``make low-power-gds``) reproduced D's DEF to the byte. D's func setup
after the ECO stage was +0.370 ns at ss on the flow's extraction, hold
+0.061 ns at ff, with nothing to repair.

Pictures: runs/low_power_layout.png and runs/low_power_clk_dsp_tree.png.
