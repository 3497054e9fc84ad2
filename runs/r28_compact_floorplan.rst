The compact derivative: floorplan and clock attempts
====================================================

Release 1.3 lays out the patched RTL of release 1.1 (the ECO's synthesis,
36,476 cells) again in a die of 2584.28 x 2067.20 um, with the release 1.0
keep-out of 746.12 x 796.96 um at its northeast corner. This record follows
the floorplan from the first arrangement to the one that ``make
compact-gds`` builds, each attempt judged at placement, at the tree stage and
at global routing before any was routed in detail, and then the attempts on
the clk_dsp tree. Overflow is the global router's last count of tracks
short; the tree figures marked "estimate" are the tree stage's own, on
placement parasitics, and the others the clock report's on the flow's
extraction at ss after the final stage.

Floorplan attempts
------------------

F1
  Six banks unturned in two rows of three facing a 140 um channel (the lower
  row mirrored), a 120 um strip under them, two banks in a row above facing
  a 100 um channel, 15 um west of the keep-out; the store turned in the east
  column; 20 um between the banks. Placement: clk_dsp +0.426 ns, but the
  sample domain's register file and resampler coefficients sat 1.9 mm from
  the clk_smp pin, whose tree estimate was 3.647 ns. The front end was then
  held in a northwest region beside its pins (its unnamed cells joined by
  their neighbours' side), which brought clk_smp to 3.083 ns. Overflow
  11,036 tracks, all vertical, in the 20 um gaps between the banks of the
  upper row, through which the register file and the ring node, placed in
  the upper channel, reached the rest of the core.
F2
  F1 with the upper channel kept free of logic but for a band under the top
  row. Overflow 16,032: the logic moved into the lower channel and its nets
  to the south strip filled the gaps of the lower row as well.
F3
  Diagnostic only, on a die 2700 um wide that the derivative may not have:
  F1 with 70 um gaps. Overflow 940, at one junction of the lower channel with
  a gap. The width of the gaps binds; the die leaves 87 um for both gaps and
  the store's lane while the store stands east of the rows.
F4
  The store moved above the top row, facing it across a 60 um channel, so
  that the rows take the whole width: gaps of 60 um and a 300 um column east
  of the rows for the back end. Overflow 1,020, at the junction of the lower
  channel with the west gap and in the 15 um lane between the top row and
  the keep-out, where the ties of the port-1 pins on that edge stand.
F5
  F4 with routability-driven placement. Overflow 1,837, now in the east gap
  of the lower row as well. Dropped.
F6
  F4 with the strip under the lower row cut to a 15 um lane and the lower
  channel widened to 200 um, so that the logic of the strip stands in the
  channel. Overflow 487.
F7
  F6 with a 45 um lane west of the rows, gaps of 90 and 60 um, the west one
  wider because the front end's nets pass it, and 30 um between the top row
  and the keep-out. Overflow 0, no router violation, setup +0.744 ns at ss
  after the final stage. But the tree estimate was 4.105 ns: logic stood up
  to 2.2 mm from the clk_dsp pin, and the store's read flops 1 mm from the
  store, behind repair buffers whose slew six repair rounds left over the
  limit.
F8, the derivative
  F7 with soft blockages stepping down from the line of the store's clock
  pin, 1880 um from clk_dsp, so that no logic lies farther from the pin.
  Overflow 0, no router violation, no antenna violation, setup +0.614 ns
  (func and capture) and +3.909 ns (shift) at ss after the final stage, and
  nothing left for the ECO stage to repair. Tree estimate 3.666 ns.

The clk_dsp tree
----------------

On F8 the clock report reads clk_dsp at 3.675 ns of insertion with 0.564 ns
of skew in func, and 4.101 ns with 0.991 ns in capture, where the ring
registers hang below the clk_dsp tree. The limits are 3.5 and 0.6 ns.

The pin sits under the middle bank of the lower row, where the store and
the back end are equally far, so every trunk from the OCC goes to a gap
before it turns north. A map of the arrivals over the die shows it: the
registers of the lower channel right above the pin, 0.5 mm away, arrive at
3.55 to 3.65 ns on average, later than the back end 1.3 mm away (3.25 ns),
on C3's layout.
The latest branch is a burst writer gate, whose tree buffer drives 0.335 pF
(0.634 ns) against 0.137 pF in release 1.0. Attempts:

C1
  Four buffers between the OCC's mux and the twenty roots, so that the mux
  drives four loads: estimate 3.753 ns. Dropped.
C2
  A top span of 1500 um, fewer roots: estimate 3.810 ns. Dropped.
C3
  A top span of 600 um with the four buffers of C1, more and smaller top
  groups: 3.822 ns with 0.748 ns of skew after routing. Dropped.
C4
  The 75 um strip and 140 um channel of F4 again, for the trunks: estimate
  3.875 ns. Dropped.
C5
  No balancing at all: the natural latest branch is 3.666 ns (estimate),
  with 0.830 ns of spread. The balancing does not set the insertion.
C6
  The ring node held in a region of the lower channel above the west gap,
  with the ring pins under the gap: overflow 1,056 at that junction.
  Dropped.
C7
  The ring clock mux moved among the ring registers before their tree is
  built, and the ring pins under the west gap: 3.782 ns with 0.724 ns of
  skew in func, 3.946 ns with 0.888 ns in capture. The new pins changed the
  placement, and the func tree with it.
C8
  C7 with the ring pins back at the west end of the south edge: func
  3.684 ns with 0.567 ns of skew, as F8, and capture 3.853 ns with
  0.736 ns, from 4.101 and 0.991 ns. The ring's own tree spreads its
  registers over 0.443 ns.
C9
  C8 with the ring joined where its latest register meets the latest
  clk_dsp register: the same join net, the earliest that the tree offered,
  and the same figures.
C10
  C8 with the ring tree balanced as the core trees are: its own spread
  falls from 0.443 to 0.263 ns, but the ring registers still arrive 0.30 ns
  after the clk_dsp mean (capture 3.869 ns with 0.750 ns of skew).
C11
  The ring node held in a region of the lower channel above the clk_dsp
  pin, with the ring pins east of it: overflow 863 at the west gap, through
  which the ring node's nets to the sample domain's register file passed.
  Dropped.
C12
  C10 with the ring's test input joined to the controller's mux output, one
  root stage earlier, and the ring mux among its registers: the 1.3 mm join
  wire loaded the mux, and func rose to 4.213 ns. Dropped.
C13
  As C12 with the ring mux by its pins, 670 um from the controller: capture
  equals func, 3.949 ns with 0.553 ns of skew; the mux's load still raised
  the whole tree by 0.27 ns.
C14
  C13 with a buffer at the mux output for the ring: func 3.715 ns with
  0.576 ns, but the ring again late in capture (3.918 ns, 0.779 ns).
  Dropped.
C15, the derivative
  C10 with the ring clock mux beside the clk_dsp controller and its test
  input joined to the controller's mux output: func and capture both
  3.718 ns of insertion with 0.577 ns of skew, clk_smp 3.072 ns with
  0.472 ns, the scan_clk spread -0.514 / +0.558 ns, setup +0.207 ns at ss
  after the final stage and nothing for the ECO stage to repair.

Open
----

The clk_dsp insertion delay stays over the specification's 3.5 ns, at
3.718 ns on the flow's extraction in C15, after the attempts above, of
which F8, C8 and C15 changed the floorplan, the ring tree and its join for
a reason each. What limits it: the store and row C, whose clock pins and
read flops lie 1.88 mm from the clk_dsp pin, as far as release 1.0's
farthest read flops, but behind the banks of the lower row, around which
every trunk from the pin turns through a gap; release 1.0's trunks ran
straight up channels that opened south. The figure on sign-off's
parasitics is in runs/r29_compact_signoff.rst, and the item stands in
signoff/pending.
