Layouts of release 1.6
======================

Release 1.6 has two layouts of release 1.5's function: the 90 MHz grade in
release 1.2's slot (``make low-power-90-*``, flow/low_power_90.tcl) and the
compact derivative in release 1.4's slot (``make low-power-compact-*``,
flow/low_power_compact.tcl). Each started from its slot's own settings with
two additions taken from 1.5 as they stand: the SRAMs' port-1 clocks left as
the RTL drives them (cts_port1_clocks rtl), and the pins of the abstract of
the release whose slot it takes (views/1.1 for the grade, views/1.4 for the
compact derivative). Every other setting of 1.5 was judged on each layout's
own figures. All figures here are from the flow at THREADS = 4. Clock
figures after routing are on the flow's own extraction, about 7% above
sign-off's in wire capacitance (r26), where they do not say sign-off's.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Registers
     - Area (um2)
   * - 1.2, release 1.1's RTL at 11.111 ns
     - 38,087
     - 7,134
     - 2,856,480
   * - 1.6 grade, 1.5's RTL at 11.111 ns
     - 38,363
     - 7,134
     - 2,857,891
   * - 1.5, 1.5's RTL at 12.5 ns
     - 36,348
     - 7,134
     - 2,852,609

The grade's netlist comes from 1.5's patched copy with the grade's
constraints, synthesis constraints and left-out cells, as 1.2's does from
1.1's. The compact derivative has 1.5's constraints, so it takes 1.5's
netlist, as 1.4 took 1.1's.

The grade
---------

Placement gave 45.5% utilization. The congestion estimate peaked at 1.491
of the target, under the placer's trigger, so no cells were swollen (2.56 m
of estimated wire, as 1.0); 1.5's reason to skip the swelling does not
arise. The tree stage read clk_dsp at 3.590 ns with a spread of 0.534 ns,
and clk_smp at 3.247 and 0.451 ns.

Global routing peaked at 147% in one cell, with 2.7% of the die over
capacity (1.2: 139% and 2.0%), and detailed routing ended with no violation.
The first routed layout met setup (+0.397 ns at ss) and hold (+0.102 ns at
ff), but read clk_dsp at 3.625 ns with a spread of 0.711 ns. The breakdown
of the latest path (scripts/clock_path_breakdown.tcl on 7_eco) put the
latest register behind a 0.344 ns delay buffer of a balanced branch: the
latest unbalanced branch reached 3.531 ns. This is the cause that 1.5 met on
the same floorplan. Three variants were laid out:

.. list-table::
   :header-rows: 1

   * - Variant
     - Tree stage, clk_dsp
     - Global route
     - Routed, clk_dsp latest / spread
     - Kept
   * - 1.2's settings (first layout)
     - 3.590 / 0.534 ns
     - 147%, 2.7%
     - 3.625 / 0.711 ns
     - no
   * - B: gap between the bank rows kept free, as 1.5
     - 3.875 / 0.485 ns
     - 136%, 1.2%
     - not routed
     - no
   * - C: clk_dsp balanced 0.3 ns under its latest branch, as 1.5
     - 3.590 / 0.690 ns
     - 147%, 2.7%
     - 3.413 / 0.555 ns
     - yes
   * - D: as C with eight roots, as 1.5
     - 3.485 / 0.644 ns
     - 146%, 2.7%
     - 3.535 / 0.764 ns
     - no

B spread the logic away from the gap and the tree grew by 0.285 ns at the
tree stage, for a congestion that the first layout had routed clean. D loaded
the controller's mux less but made the top groups larger. C halved the delay
buffers (63 against 138) and left the latest register on an unbalanced
branch: setup +0.402 ns at ss, hold +0.102 ns at ff.

C passed sign-off (SIGNOFF PASS, 67.156 mW), but the clock report on
sign-off's parasitics read clk_dsp at 2.863 to 3.463 ns in func (skew 0.600
ns, at the limit) and up to 3.476 ns in capture, where the ring registers
are the latest (skew 0.613 ns, over the limit). The breakdown put the
earliest registers on two trunk branches, the bank read registers' (2.863
ns) and one in the east (2.918 ns): trunks that routing made faster than the
tree stage's estimate, below the aim of the balancing. The ECO stage now puts
a clkbuf_4 in front of the top tree buffer of each of the two branches
(setting eco_clock_delays, which now lifts the tree buffer's dont_touch for
the insertion). On the same extraction of the result: 3.036 to 3.478 ns,
skew 0.442 ns, in func and capture. That layout is the grade's.

The compact derivative
----------------------

The floorplan placed all 121 pins from views/1.4's abstract, and placement
gave 62.7% utilization, as 1.4. The tree stage read clk_dsp at 3.606 ns
(1.4: 3.492 ns) and clk_smp at 3.178 ns. The breakdown on the placement
estimate put the latest register in the estimator's top group north of the
banks: 39 leaf drivers over a span of 995 um (1.4's group there had 26 over
780 um), its tree buffer at 0.679 ns, behind a root net of 0.327 pF from the
controller. Two tree settings aimed at that group were tried at the tree
stage: a top span of 800 um (3.772 ns) and 14 roots (3.660 ns). Both loaded
the controller's mux with more roots and were not kept.

The estimate at the tree stage runs late on this floorplan (1.4: 3.492 ns
there, 3.415 ns at sign-off), so the first layout was routed as it stood.
Global routing peaked at 139% with 2.7% of the die over capacity (1.4: 126%
and 2.3%), and detailed routing ended with no violation: setup +0.880 ns at
ss, hold +0.069 ns at ff. It passed sign-off (SIGNOFF PASS, 65.255 mW), but
the clock report on sign-off's parasitics read clk_dsp at 2.859 to 3.503 ns
in func (skew 0.644 ns) and 3.533 ns in capture (0.674 ns), over both
limits. The breakdown on that extraction gave three causes:

- The estimator's top group had taken in a group of two leaf drivers near
  the store, which stretched it from 798 to 995 um. Its tree buffer, at the
  group's centre between the banks of row C, drove six nets of 0.213 pF in
  0.668 ns at the end of a 1.9 mm trunk, and the latest register (3.503 ns)
  hung below it.
- The ring tree's top groups drive its leaf drivers directly, and the rule
  that merges top groups of fewer than 20 leaf drivers, meant for the
  clk_dsp tree, merged the ring's four into groups of 5 and 23. The second
  group's tree buffer drove 0.407 pF in 0.827 ns, and the ring registers
  came at 3.533 ns in capture.
- The east trunk, 1.4 mm along the lower channel, came out of routing 0.35
  ns faster than the tree stage's estimate (the others 0 to 0.18 ns), below
  the aim of the balancing: its registers were the earliest (2.859 ns).

Each got its own change, with a setting of the shared tree script whose
default leaves every other layout as it was:

.. list-table::
   :header-rows: 1

   * - Change
     - Tree stage, clk_dsp
     - Sign-off's extraction, clk_dsp min / max / skew
   * - none (first layout)
     - 3.606 ns
     - 2.859 / 3.503 / 0.644 ns, capture 3.533 / 0.674 ns
   * - top groups whose centre lies more than 1300 um from the controller
       split to 700 um (cts_far_split), ring groups not merged
       (cts_ring_min_drivers 0)
     - 3.579 ns
     - 2.904 / 3.483 / 0.579 ns, capture the same
   * - and the ECO's delay buffer in front of the two earliest branches
     - 3.579 ns
     - 2.999 / 3.483 / 0.484 ns, capture the same

Splitting far groups by their span alone (a top span of 800 um, 3.772 ns)
or by the distance of their nearest leaf driver (3.639 to 3.970 ns) cut
groups near the controller too and loaded its mux, and a smaller span for merging
small groups (800 um, tried with a setting that was then removed, 3.657 ns)
left the estimator's group at its centre further north; none was kept. The split turned the estimator's group into
two of 13 and 26 leaf drivers, and the 5-driver group west of the banks
into two; the ring's groups have 5 to 9 leaf drivers, and its mux and tree
came to 2.109 ns against 2.321 ns. The figures in the table are from
``signoff run --only parasitics`` and the clock report on that extraction;
the sign-off run of the result is r40.

Sign-off's DRC on the compact derivative
----------------------------------------

The layout with the split tree and the ECO's delay buffers failed sign-off's
DRC on one npc.2 spacing, at an and2_0 placed mirrored in x (orientation S)
whose east side an o21ai, resized by the ECO's hold repair, abutted. The
flow puts a spacer west of every and2_0, where the notch lies when the cell
is not mirrored; mirrored, the notch lies east. With a free site kept east
of each and2_0 in the ECO alone, the next layout failed the same rule at a
mirrored and2_0 (FN) with a decap put against its east side by the fill. The
setting npc_notch_mirrored now keeps a free site on both sides of each
and2_0 in the route stage's and the ECO's legalization and puts the spacer
on the notch's side. That layout failed sign-off's
DRC on one other rule, m3.7: the router had left a hole of 0.10 um2 (0.34 x
0.305 um) enclosed in the met3 wires of u_phase_tracker.imaginary_part[5],
under the kit's minimum of 0.2 um2, a rule that it does not check. The ECO
now fills it with a met3 patch of the same net (eco_metal_patches); KLayout
found the hole in the GDS before the patch and none within 3 um after it.
The other 1.6 and earlier layouts showed neither finding.

Pins
----

``compare_abstracts.py`` on the hand-off abstracts: the grade against
views/1.1 and the compact derivative against views/1.4, 134 items the same
and 0 differences each, the compact's off-pitch south strap pair included.
