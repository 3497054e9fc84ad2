The clk_dsp tree of release 1.4: breakdown and attempts
=======================================================

Release 1.3's compact derivative missed the specification's clk_dsp
insertion delay: 3.733 ns at ss on sign-off's parasitics, in func and
capture, against 3.5 ns (runs/r29_compact_signoff.rst). This record breaks
its latest clk_dsp path down stage by stage, beside release 1.0's, and
follows three attempts, each at a cause that the breakdown names, from the
tree stage through global routing to sign-off's parasitics. Release 1.4 keeps
all three (flow/compact_b.tcl).

Parasitics of the breakdown
---------------------------

No SPEF of r29 was kept. The release run r30 rebuilt release 1.0 and the
derivative in a clean clone of 8c11552, the release 1.3 commit, to their
committed GDS sums (e821dd90... and 0e658f11...), and ran sign-off on each
with its own ``--out``; its build folder kept sign-off's extraction
(``build/signoff/NAME/parasitics``). ``scripts/clock_path_breakdown.tcl``
read those SPEF files at ss, with the layouts' DEF files of the same build,
run in the place-and-route tool (tools/README.rst) with::

    BREAKDOWN_DEF=.../compact/flow/7_eco.def
    BREAKDOWN_SPEF=.../signoff/milnthorpe_demod_compact/parasitics/ss_100C_1v60.spef
    BREAKDOWN_MODE=func FLOW_SETTINGS=flow/compact.tcl

The flow's own extraction reads about 7% more wire capacitance than
sign-off's (runs/r26_clock_report_parasitics.rst), so no figure below comes
from it but where it says so. runs/r31_clk_dsp_breakdown.txt holds the
reports.

The latest path, release 1.3 against release 1.0
------------------------------------------------

In func and in capture the latest clk_dsp register of 1.3 is
``u_burst_writer.energy2[17]``, in the lower channel 0.6 mm west and 0.5 mm
north of the pin, with the same stages in both modes. Release 1.0's latest
register is the same unit's ``energy0[29]``, 1.0 mm north of its pin.
Delays in ns, loads in pF (pins and wire), at ss:

.. list-table::
   :header-rows: 1

   * - Stage
     - 1.3: cell + wire
     - 1.3: load, fanout
     - 1.0: cell + wire
     - 1.0: load, fanout
   * - port and its wire
     - 0.060
     - 0.013
     - 0.061
     - 0.013
   * - port buffer (clkbuf_16)
     - 0.252
     - 0.026, 8
     - 0.245
     - 0.021, 8
   * - OCC clock gate (sdlclkp_4)
     - 0.337
     - 0.011, 1
     - 0.314
     - 0.007, 1
   * - OCC clock mux (mux2_8)
     - 0.681
     - 0.174, 22
     - 0.543
     - 0.111, 14
   * - root buffer beside the mux, and its trunk
     - 0.696
     - 0.228, 1 (1215 um)
     - 0.606
     - 0.213, 1 (1166 um)
   * - tree buffer of the latest top group
     - 0.745
     - 0.352, 9 (1437 um)
     - 0.667
     - 0.286, 6 (1210 um)
   * - bottom tree buffer
     - 0.522
     - 0.073, 9
     - 0.482
     - 0.075, 9
   * - clock gate copy (leaf)
     - 0.439
     - 0.029, 8
     - 0.459
     - 0.034, 7
   * - insertion
     - 3.733
     -
     - 3.376
     -

The 0.357 ns between the two lie in four stages:

- The controller's mux, +0.138 ns. It drives 21 root buffers and the ring
  clock mux's test input (0.174 pF) against 14 loads (0.111 pF) in 1.0. Of
  the 21 top groups, six hold one to eight leaf drivers (1, 1, 2, 6, 8 and 8;
  36 registers at most behind one root): the top span of 1000 um split them
  off larger groups in the lower channel, and one is a single leaf driver
  1.6 mm north. Each root's input adds 0.0075 pF to the mux.
- The root buffer, +0.090 ns: a slower edge from the mux, and 0.015 pF more
  trunk.
- The tree buffer of the latest group, +0.078 ns: 0.352 pF over 1437 um of
  wire to nine bottom buffers along the lower channel (top group span
  849 um), against 0.286 pF in 1.0.
- The bottom buffer, +0.040 ns, from the tree buffer's slower edge.

The trunk takes no detour: the root buffer stands at (1082, 16) um and the
tree buffer at (501, 604) um, 1169 um apart in x and y, and the trunk is
1215 um long. The west gap of the lower row (x = 738 to 828 um) lies between
the two, so the gap costs this branch nothing.

Coupling. sign-off's SPEF splits each net's capacitance into capacitance to
ground and coupling to other nets (``scripts/spef_coupling.py``). Of the 42
root and top tree nets of 1.3's clk_dsp tree, 3.085 of 6.345 pF (48.6%) is
coupling; of the latest path's trunk 0.130 of 0.220 pF (59%) and of its tree
net 0.153 of 0.289 pF (53%). The tree's nets are routed at the layers'
minimum spacing beside signal wires.

So the breakdown names three causes: the mux's load, the latest group's
tree-buffer load, and the coupling share of the top nets' capacitance. The
pin and the floorplan are not among them for the latest branch (see the end
of this record for the attempts that were therefore not made).

Attempts
--------

Each attempt was built from 1.3's settings with the lines given, in a build
folder of its own, by the flow's make targets (FLOW and FLOW_SETTINGS
pointing there), from the same placement as 1.3. "Tree" is the tree stage's
own report on placement parasitics; "global route" is the breakdown on the
estimate from the global routes of the stage's database
(``BREAKDOWN_SPEF=global_route``); "sign-off" is the clock report
(``make clock-report``) on sign-off's extraction of the routed layout, run as
``signoff run --only parasitics,clocks,slack`` with its own ``--out``.
Insertion and skew are clk_dsp's, the same in func and capture in every
routed attempt; overflow is the first global route's; setup and hold are
sign-off's worst at ss and ff over the three modes.

A1, the mux's load
  Top groups of fewer than a set number of leaf drivers join the group with
  the nearest centre, if the merged group stays within the top span
  (``cts_top_min_drivers``, new in flow/cts.tcl, default 0). At 12: 16 roots,
  tree 3.585 ns. At 20: 14 roots, mux load 0.122 pF, mux 0.565 ns, tree
  3.514 ns (0.487 ns spread), and the tree balanced with 49 delay buffers
  against 99; at 30 and 40 the groups grew long and the tree
  read 3.649 and 3.626 ns; 20 with 10 or 8 partitions, 3.711 ns. Kept at
  20. The setting holds for every tree that the builder makes: clk_smp's
  twelve groups hold 37 leaf drivers or more and stay as they are, and the
  ring tree's four groups become two. Routed with 1.3's other settings (and its ECO delay buffer): global
  route 3.703 ns, overflow 0; sign-off 3.540 ns, skew 0.593 ns, setup
  +0.660 ns, hold +0.048 ns. The latest register was again
  ``energy2[17]``, now behind a tree buffer of 0.341 pF on the flow's
  extraction.
A2, the latest group's tree-buffer load
  The top and bottom group settings at the tree level, with A1 and A3:
  top spans of 500, 600 and 700 um (each with A1) split the channel groups
  but gave 23, 26 and 21 roots and a slower mux, tree 3.723, 3.774 and
  3.655 ns; 1200 um, 3.576 ns; without A1 a top span of 500 um gave 56 roots
  and 4.499 ns. Bottom spans of 600 and 800 um, 3.514 and 3.546 ns; bottom
  groups of 16 and 6 leaf drivers, 3.514 ns; top groups cut in 8 parts,
  3.538 ns; in 4 or 3 parts, 3.492 ns with 0.492 ns spread, the only
  change that helped. Kept: four parts (``cts_fanouts {4}``), so that each
  tree buffer drives fewer bottom buffers. Routed with A1 and A3 (as
  release 1.4): global route 3.493 ns, overflow 0; sign-off 3.415 ns, skew
  0.507 ns, 9 ps better than A1 with A3 alone.
A3, coupling on the top nets
  The root and top tree nets of clk_dsp (28 nets with A1) get a
  non-default rule at twice each layer's spacing (``cts_ndr_clocks``, new
  in flow/cts.tcl). The placement estimate does not see spacing, so the
  tree stage reads as without it. Alone, on 1.3's tree: global route
  3.736 ns (from 3.911 ns for 1.3), overflow 0; sign-off 3.680 ns, skew
  0.561 ns, setup +0.739 ns. With A1: global route 3.505 ns, overflow 0;
  sign-off 3.424 ns, skew 0.490 ns, setup +0.704 ns, hold +0.094 ns.
  Coupling on the top nets fell from 2.184 of 4.861 pF (44.9%, A1 alone) to
  1.618 of 4.530 pF (35.7%, release 1.4). Cost in tracks: the 28 nets run
  27,976 um under the rule, each holding about one more track along its
  length; the first global route's wire length rose from 3,511,452 to
  3,521,174 um and its overflow stayed 0. The detailed router kept the rule
  with no violation.

.. list-table:: clk_dsp at ss (ns); clk_smp and the shift spread on sign-off's parasitics
   :header-rows: 1

   * - Layout
     - Tree
     - Global route
     - Sign-off: insertion, skew
     - clk_smp: insertion, skew
     - scan_clk spread in shift
     - Setup, hold
   * - 1.3 (r29, r30)
     - 3.688
     - 3.911
     - 3.733, 0.580 (with the ECO buffer)
     - 3.043, 0.449
     - -0.504 / +0.578
     - +0.465, +0.056
   * - A1
     - 3.514
     - 3.703
     - 3.540, 0.593 (with the ECO buffer)
     - 3.040, 0.433
     - -0.428 / +0.486
     - +0.660, +0.048
   * - A3
     - 3.688
     - 3.736
     - 3.680, 0.561 (with the ECO buffer)
     - 3.042, 0.456
     - -0.508 / +0.528
     - +0.739, +0.045
   * - A1 and A3
     - 3.514
     - 3.505
     - 3.424, 0.490 (with the ECO buffer); 3.424, 0.518 without
     - 3.038, 0.428
     - -0.414 / +0.382
     - +0.704, +0.094
   * - A1, A2 and A3, release 1.4
     - 3.492
     - 3.493
     - 3.415, 0.507 (no ECO buffer)
     - 3.027, 0.436
     - -0.426 / +0.383
     - +0.704, +0.089

Release 1.4's latest clk_dsp register, ``u_burst_writer.energy0[5]`` in
the lower channel, in func and capture on its own sign-off parasitics (r32):
port 0.055, port buffer 0.243, OCC gate 0.322, mux 0.563 (15 loads,
0.119 pF), root and trunk 0.651 (0.232 pF, 1353 um under the rule), tree
buffer 0.717 (0.318 pF, six bottom buffers), bottom buffer 0.458, gate copy
0.406: 3.415 ns. Against 1.3 the mux is 0.118 ns faster, the root 0.045 ns,
the tree buffer 0.028 ns and the stages below it 0.097 ns, from sharper
edges.

Release 1.4's layout in the project's build folder (``make compact-b-gds``)
is the last row's to the byte (GDS c01371f2...). Its own sign-off run is
runs/r32_compact_b_signoff.rst.

The ECO's delay buffer
----------------------

Release 1.3 put a delay buffer in front of ``u_phase_tracker.soft_q[0]``,
which its gate copy drives alone, because that register came 25 ps before
the next and set the skew 4 ps over 0.6 ns. With A1 and A3 the same
register is still the earliest, 28 ps before the next, but the latest
branch is 0.31 ns earlier: without the buffer the skew is 0.518 ns (0.490 ns
with it). Release 1.4's ECO stage puts no delay buffer in
(``eco_clock_delays`` empty), and its skew is 0.507 ns.

Attempts not made
-----------------

- Moving the clk_dsp pin, with dsp_rst_n, or the OCC to the foot of a gap:
  the breakdown shows the latest branch's trunk at its straight x-and-y
  length, with the west gap between the mux and the tree buffer, so the
  pin's place does not make it late. Moved west to x = 783 um the pin puts
  the east pins about 2150 um from it, and moved east to x = 1541 um the
  store's clock pin about 2320 um from it, against 1880 um now, and the
  reach blockages would then leave the back end no room below its pins.
- A floorplan change: the turned cluster of four banks (973 x 1427 um) west
  of the keep-out needs 2586 of 2564 um of width with the store, one
  unturned bank, a 90 um gap, the 300 um back-end column and a 45 um west
  lane, and leaves 172 um of height for the south strip and row C's
  channel, against 220 um in F7 (runs/r28_compact_floorplan.rst); turned
  banks would also need straps over their east-west ring segments. Nothing
  in the breakdown asks for it.
