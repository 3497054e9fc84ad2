Release notes
=============

Each release is a commit of this repository, and its figures come from the
runs that the table names. The run records are in runs/.

.. list-table::
   :header-rows: 1
   :widths: 12 14 20 54

   * - Release
     - Commit
     - Runs
     - What changed
   * - 1.0
     - 5c1fd4a
     - r11, release run r12
     - first release
   * - 1.0.1
     - f89188b
     - r13, release run r14
     - block abstract in place of the full one, netlist no longer
       committed, timing reports on sign-off's parasitics; the layout and
       the GDS are those of 1.0
   * - 1.1
     - 642fb1e
     - r15, release runs r16 and r17
     - STATUS.dropped, added by a metal-only ECO on the 1.0 layout from
       spare cells
   * - 1.1.1
     - 78d0829
     - r18, r19, r20, release runs r21 and r22
     - bench and own simulations at any clk_dsp period from 10.0 to 12.5
       ns, the grade's period in one variable, clock pins USE CLOCK in the
       reissued abstracts of 1.0 and 1.1; the RTL, the layouts and the GDS
       are those of 1.0 and 1.1
   * - 1.2
     - 8e33401
     - r23, r24, release run r25
     - the 90 MHz grade of release 1.1, laid out again from synthesis at
       clk_dsp 11.111 ns on 1.1's die, pins and straps; 1.0 and 1.1 rebuild
       to their committed sums
   * - 1.3
     - 8c11552
     - r26, r27, r28, r29, release run r30
     - the compact derivative of release 1.1, laid out again in three
       quarters of the area for a new slot, with the clk_dsp insertion delay
       open; the clock report on sign-off's parasitics and the worst-path
       report in every mode; CI's groups side by side; 1.0 to 1.2 rebuild to
       their committed sums
   * - 1.4
     - 9e9fc98
     - r31, r32, release run r33
     - the compact derivative laid out again with its clk_dsp tree rebuilt,
       the insertion delay within 3.5 ns; supersedes 1.3 for the slot, with
       the same pins and straps; 1.0 to 1.3 rebuild to their committed sums
   * - 1.5
     - 95e483d
     - r34, r35, r36, release run r37
     - release 1.1's function on its die, pins and straps with each SRAM
       clocked only when accessed: 65.2 mW on the workload against 103.4
       mW; 1.0 to 1.4 rebuild to their committed sums
   * - 1.6
     - 02421e8
     - r38, r39, r40, r41, release runs r43 and r44
     - 1.5's function in the slots of 1.2 and 1.4, each on that release's
       die, pins and straps: the 90 MHz grade at 67.2 mW against 109.8 mW,
       the compact derivative at 65.3 mW against 102.7 mW; 1.0 to 1.5
       rebuild to their committed sums
   * - 1.7
     - 52b14f1
     - r45, r46, r47, r48, r49
     - BURST_FREQUENCY and BURST_GAIN, by a functional ECO on 1.5 and both
       1.6 layouts, in all three slots; its release run was not made
   * - 1.8
     - 3e4aa0c (full, grade), f309b80 (compact)
     - r50, r51, r52, r53
     - the clock-domain handshakes and STATUS.idle mended, laid out again
       from synthesis in the full slot and the grade, and by a functional
       ECO on 1.7's compact derivative; 1.7's full and grade ECOs and 1.1's
       ECO leave the build

Release 1.8
-----------

Release 1.8 keeps release 1.7's function and register map and mends four
faults that releases 1.0 to 1.7 all have. Each is in the RTL, so it sits in
every instance of those releases:

- STATUS.idle read 1 as soon as neither bank was held, while a schedule word
  already taken could still wait, be armed in the sample domain or be on its
  way as a start bit. A host that followed the configuration order could
  write a new core configuration that such a word's burst was then
  demodulated with. In 1.8, STATUS.idle and with it the configuration lock
  cover every word taken until its outcome, and the output stream until the
  last beat of its burst (:doc:`interface`, section Core domain).
- A reset of the core or sample domain just after it answered a ring access
  cleared the answer before the ring node took it: a read ended 0x80 with 0,
  and a refused write was reported done. In 1.8 such an access ends with its
  answer or late (0x84).
- A core reset just after a schedule transfer let the sample domain take a
  cleared word, which it counted in SCHEDULE_PASSED. In 1.8 the sample domain
  takes the word as sent, and the reset then clears it.
- A ring reset could tear a register write that a domain was taking, so that
  a register took old and cleared bits mixed, which nothing reported. In 1.8
  the access stays whole.

The held data of all three handshakes have no reset in 1.8, so a reset of
the side that holds them withdraws only its request or acknowledge
(:doc:`specification`, sections Clocks and resets and Handshake mend,
release 1.8). Nothing at the ports changes.

- What changed: handshake/rtl.patch on a copy of 1.7's RTL, and
  handshake/tb.patch with four cases that each fail on 1.7's RTL and pass on
  1.8's, and a unit test of the ring node across ring resets
  (runs/r51_handshake_bench.rst).
- The full slot and the grade are made again from synthesis with the
  settings of the layout that 1.7 was built on; the full slot's ECO stage
  delays one early clk_dsp register (runs/r50_handshake_layout.rst).
- The compact derivative is a functional ECO on release 1.7's routed compact
  derivative, which keeps its floorplan, clock tree and the place of every
  cell: ties hold the reset pins of the 166 registers that lose their reset,
  three gates take the loads of the base's idle, and the four new registers
  hang on leaf nets of their clocks (runs/r53_handshake_compact_eco.rst).
- Each keeps release 1.7's die, keep-out, pins and met5 straps (``make
  check-pin-compat``: 134 items the same against 1.7's abstract), so a
  floorplan made for 1.7 takes it as it is; balance the chip's clk_dsp tree
  to its own clock latency (:doc:`integration`, section Handshake mend,
  release 1.8).
- Release 1.7's full and grade ECOs and release 1.1's metal-only ECO leave
  ``make signoff`` and stay in the tree; they build at commit f399b59.
  Release 1.7's compact derivative is built as the base of 1.8's.

The sign-off runs of r52 and r53 (runs/r52_handshake_signoff.rst,
runs/r53_handshake_compact_eco.rst):

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.8 full, 80 MHz
     - 1.8 grade, 90 MHz
     - 1.8 compact
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - Power on the workload, estimate
     - 64.28 mW (1.7: 65.23)
     - 66.20 mW (1.7: 67.23)
     - 65.34 mW (1.7: 65.30)
   * - Eight instances
     - 514.2 mW
     - 529.6 mW
     - 522.8 mW
   * - clk_dsp insertion and skew at ss
     - 3.367 ns, 0.517 ns (1.7: 3.504)
     - 3.414 ns, 0.590 ns (1.7: 3.510)
     - 3.492 ns, 0.493 ns (1.7: 3.492)
   * - Setup slack at ss: func and capture / shift
     - +0.719 / +3.435 ns
     - +0.307 / +2.745 ns
     - +0.285 / +4.513 ns
   * - Hold slack at ff, least
     - +0.034 ns (shift)
     - +0.102 ns
     - +0.119 ns
   * - Static IR drop, estimate
     - 0.090%
     - 0.085%
     - 0.068%

Open in release 1.8:

- ``make signoff`` has not been run from a clean checkout with 1.8's layouts
  in it.
- The bench does not reach the two saturation branches of the words counter,
  has no case for a start bit that crosses the sample FIFO or for words that
  end as passed, ignored or dropped after run is cleared, and some of its new
  checks pass on release 1.7 as well (runs/r51_handshake_bench.rst).
- Mutants 20 and 28 of sign-off's draw survive.

Release 1.7
-----------

Release 1.7 adds two read-only core registers, BURST_FREQUENCY (0x0C) and
BURST_GAIN (0x0D), which hold the frequency result, the soft_scale word and
the sample phase of the burst last counted in BURSTS_DONE, so that a payload
controller can report each terminal's frequency and level error back to it
(:doc:`interface`). It comes in all three slots, each a functional ECO on the
routed database of the release that held the slot: release 1.5 in the full
slot at 80 MHz, release 1.6's grade at 90 MHz and release 1.6's compact
derivative. Each keeps its base's die, keep-out, pins and met5 straps
(``make check-pin-compat``: 134 items the same against the base's abstract),
its floorplan, macros, grid, clock tree and the place of every cell (sign-off's
[frozen] check), so a floorplan made for the base takes it as it is.
Releases 1.0 to 1.6 stay as they are.

- What changed: an RTL patch and a bench patch in eco/burst_report/, applied
  to a copy of 1.5's RTL and of the bench that 1.5 runs. The figures are
  taken into a pending stage when the tracker releases the burst's bank and
  moved into the registers by the burst's last beat, so a tready stall
  across a burst's end cannot report the next burst's figures. The ECO adds
  84 flops on 22 gate copies hung from tree nets near the mean clk_dsp
  arrival, stitched into the nearest scan chains, and a patch of 40 gates in
  front of the read registers, which keep their multiplexer
  (runs/r48_burst_report_eco.rst).
- The bench reads both registers after every burst of every run and
  compares them with the model, and three cases of its own stall tready
  across a burst's end at L = 32 and 256 and place ring reads on the update's
  clk_dsp edge. Twelve fault patches on the new lines fail their runs (``make
  burst-report-bench-broken``); coverage 99.6% of lines and 99.5% of
  branches; mutants 27 of 30 and 20 of 20, none on the new lines
  (runs/r47_burst_report_bench.rst).
- The negative mutant proof in CI now finds its counterexample by bounded
  model checking in 3 s, idle or loaded (runs/r45_mutant_proof_load.rst),
  and the port report reads outputs as sign-off does, within 1.1 ps
  (runs/r46_port_report.rst).

The sign-off runs of r49 ended in SIGNOFF PASS for all three layouts
(runs/r49_burst_report_signoff.rst):

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.7 full, 80 MHz
     - 1.7 grade, 90 MHz
     - 1.7 compact
   * - Power on the workload, estimate
     - 65.23 mW (1.5: 65.16)
     - 67.23 mW (1.6: 67.17)
     - 65.30 mW (1.6: 65.26)
   * - Eight instances
     - 521.8 mW
     - 537.8 mW
     - 522.4 mW
   * - clk_dsp insertion and skew at ss
     - 3.504 ns, 0.557 ns (1.5: 3.466)
     - 3.510 ns, 0.462 ns (1.6: 3.478)
     - 3.492 ns, 0.493 ns (1.6: 3.481)
   * - Setup slack at ss: func, capture / shift
     - +0.524, +0.432 / +3.166 ns
     - +0.352, +0.291 / +2.643 ns
     - +0.888, +0.314 / +4.515 ns
   * - Hold slack at ff, least
     - +0.032 ns (shift)
     - +0.097 ns
     - +0.119 ns
   * - Cells added, moved, removed
     - 266, 0, 0
     - 248, 0, 0
     - 257, 0, 0
   * - Static IR drop, estimate
     - 0.083%
     - 0.074%
     - 0.068%

The release run of 1.7, which rebuilds all eleven layouts from a clean
checkout, has not been made.

Open in release 1.7:

- The clk_dsp insertion delay of the full layout, 3.504 ns, and of the
  grade, 3.510 ns, exceed the 3.5 ns limit: the new wires beside the
  latest branch's root net add their coupling to it. Three attempts made it
  worse, and both stand in signoff/pending (runs/r48_burst_report_eco.rst).
- On the compact derivative one patch gate stands away from its read
  register, whose capture setup fell to +0.314 ns.
- The release run of 1.7 has not been made, so that releases 1.0 to 1.6
  still rebuild to their committed sums with 1.7's files added (review case
  M1) is not shown yet.
- Mutants 7, 20 and 28 of sign-off's draw survive, as on 1.5; none falls on
  the new lines.

Release 1.6
-----------

Release 1.6 brings release 1.5's SRAM clock gating to the other two slots,
with two layouts of 1.5's function. The 90 MHz grade supersedes release 1.2
in its slot, and the compact derivative supersedes release 1.4 in its slot.
Each has the pins and met5 straps of the release that it replaces (``make
check-pin-compat``: the grade against views/1.1, the compact derivative
against views/1.4, 134 items the same each), so a floorplan made for 1.2 or
1.4 takes it as it is; balance the chip's clk_dsp tree to its own clock
latency (doc/integration.rst, section Low-power release 1.6). Releases 1.0
to 1.5 stay as they are and rebuild to their committed GDS sums, and 1.2
and 1.4 remain available for their slots.

- Where 1.2's and 1.4's power went (runs/r38_power_breakdown.rst): 36 mW of
  the drop analysis in each, and the SRAMs' clock edges, 43.22 mW at 90 MHz
  and 38.42 mW at 80 MHz. The accesses of the workload are the same at
  either clock; at 11.111 ns it runs 28,380 cycles against 25,460.
- What changed: 1.5's RTL patch as it is, the grade synthesized from it at
  its own constraints and the compact derivative on 1.5's netlist. Each
  layout keeps its slot's floorplan. The grade balances clk_dsp 0.3 ns under
  its latest branch, as 1.5 does. The compact derivative splits top groups
  far from the clk_dsp controller and leaves the ring tree's small groups
  unmerged. In both, the ECO stage puts a delay buffer in front of the two
  earliest clk_dsp branches (runs/r39_low_power_16_layout.rst). On the
  compact derivative the npc spacer goes on the notch's side of mirrored
  and2_0 cells, and a met3 patch fills a hole that the router left under
  the minimum hole area, both after sign-off's DRC found them. Four settings
  are new in the shared scripts, each off by default.
- The gating check now holds each macro's accesses to the workload's own
  counts, and catches the store's select held at 1 (mutant 20 of 1.5's
  draw) on a copy of the RTL, which it could not before.
- The timing reports read sign-off's parasitics before the mode
  constraints, as sign-off does, and agree with its worst figures within 4
  ps (runs/r41_report_loading.rst).
- CI synthesizes the grade, places both, proves each placed netlist equal to
  1.5's RTL, and runs the early check, floorplan check, pin comparison and
  gating check of each. ``make signoff`` builds and signs off eight layouts.

The sign-off runs of r40 ended in SIGNOFF PASS for both layouts
(runs/r40_low_power_16_signoff.rst), and every own check passed:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.6 grade, 90 MHz
     - 1.2, 90 MHz (r24)
     - 1.6 compact
     - 1.4, compact (r32)
   * - Power on the workload, estimate
     - 67.2 mW
     - 109.8 mW
     - 65.3 mW
     - 102.7 mW
   * - of which the drop analysis's 4 mW a SRAM
     - 36 mW
     - 36 mW
     - 36 mW
     - 36 mW
   * - of which the SRAMs' clock edges
     - 0.91 mW
     - 43.22 mW
     - 0.90 mW
     - 38.42 mW
   * - Energy of the workload
     - 21.21 uJ
     - 34.67 uJ
     - 20.80 uJ
     - 32.71 uJ
   * - Eight instances
     - 537.4 mW
     - 878.3 mW
     - 522.1 mW
     - 821.3 mW
   * - clk_dsp insertion and skew at ss, sign-off's parasitics
     - 3.478 ns, 0.442 ns
     - 3.496 ns, 0.578 ns
     - 3.481 ns, 0.488 ns
     - 3.415 ns, 0.507 ns
   * - Setup slack at ss: func, capture / shift
     - +0.636, +0.309 / +3.165 ns
     - +0.915 / +2.191 ns
     - +0.888, +0.812 / +4.721 ns
     - +0.717, +0.704 / +3.724 ns
   * - Hold slack at ff
     - +0.097 ns
     - +0.100 ns
     - +0.118, capture and shift +0.110 ns
     - +0.089 / +0.100 ns
   * - Half-cycle SRAM read slack at ss
     - +1.982 ns
     - +1.874 ns
     - +2.550 ns
     - +2.221 ns
   * - Static IR drop, estimate
     - 0.074% (1.33 mV)
     - 0.079%
     - 0.068% (1.23 mV)
     - 0.075% (1.35 mV)

Power is an estimate, as for 1.5: the SRAMs have typical views only, and
their views charge a deselected edge as much as an access.

The release run r43 rebuilt all eight layouts from a clean checkout of
02421e8 to every committed GDS and view sum and signed off both 1.6
layouts there; CI ran beside it (runs/r43_release.rst). The release run
r44, ``make signoff`` from a clean checkout of ae05bbd (the same build
inputs), rebuilt all eight layouts to the same sums and signed off every
one of them, each with its own checks: SIGNOFF PASS for all eight
configurations in 157 minutes at a peak of 34.8 GB, against 166 minutes
and 32 GB for six layouts in r37. CI beside it passed 57 of 57 steps in
541 s (runs/r44_release.rst).

Open in release 1.6:

- Mutants 7, 20 and 29 of sign-off's draw survive on both layouts, as on
  1.5. Mutant 20 is now caught by ``make test-gating-check`` on a copy of
  the RTL; the locked bench still cannot see it.
- The project's port report reads output ports about 0.195 ns below
  sign-off's figures (m_axis_tdata[19] on 1.5: +2.084 against +2.279 ns),
  because the place-and-route tool's timer takes a reference pin's early
  arrival for an output delay; the inputs agree within 3 ps.
- Read flops stand up to 1204 um from dout0 on the grade and 1420 um on
  the compact derivative; the half-cycle read slack holds on both.
- The grade's latest clk_dsp register comes 22 ps under the 3.5 ns limit,
  and the compact derivative's 19 ps.

Release 1.5
-----------

Release 1.5 is release 1.1 at less power, for the same slot: the same
function (STATUS.dropped included), clk_dsp at 80 MHz, the same die,
keep-out, pins and met5 straps (``make check-pin-compat`` against views/1.1:
134 items the same), and nothing changed at the ports. It draws 65.2 mW on
the sustained workload against release 1.1's 103.4 mW, 37% less. A
floorplan made for 1.1 takes 1.5 as it is. Releases 1.0 to 1.4 stay as they
are and rebuild to their committed GDS sums.

- Where 1.1's power went (runs/r34_power_breakdown.rst, from sign-off's own
  power output): 36 mW is the drop analysis's 4 mW for each of the nine
  SRAMs, which no design change moves; 38.42 mW the SRAMs' clock edges, 16
  bank pins at 2.209 mW and 2 store pins at 1.534 mW, because both ports of
  every macro were clocked in every cycle and the views charge an edge
  whether the macro is selected or not; 15.75 mW the clock tree; 7.07 mW
  the registers; 6.01 mW other logic.
- What changed: each SRAM wrapper clocks port 0 through a clock gate
  enabled by the access, with the test enable held low, and ties port 1's
  clock low (low_power/sram_clock_gating_rtl.patch, applied to a copy of
  1.1's patched RTL). On the workload the banks are accessed in 4.02% or
  8.04% of the cycles and the store in 1.01%, so the SRAMs' clock edges
  fall from 38.42 to 0.90 mW. ``make gating-check`` counts each macro's
  clock edges on the workload: all 10,496 in access cycles, none on clk1
  (1.1: 229,140 on each port).
- The layout is 1.1's floorplan from 1.5's own synthesis, with three
  settings of its own (flow/low_power.tcl, runs/r35_low_power_layout.rst):
  no room made for wires in placement, logic kept out of the gap between
  the rows of banks, and balanced clk_dsp branches aimed 0.3 ns under the
  latest. Two settings are new in the shared scripts, off by default.
- CI synthesizes and places 1.5, proves its placed netlist equal to its RTL,
  runs its early check, floorplan check and pin comparison with 1.1, and the
  gating check on its placed netlist. ``make signoff`` builds and signs off
  six layouts.

The sign-off run r36 ended in SIGNOFF PASS (runs/r36_low_power_signoff.rst),
and every own check passed:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.5
     - 1.1
     - 1.2, 90 MHz
   * - Power on the workload, estimate
     - 65.2 mW
     - 103.4 mW
     - 109.8 mW
   * - of which the drop analysis's 4 mW a SRAM
     - 36 mW
     - 36 mW
     - 36 mW
   * - of which the SRAMs' clock edges
     - 0.90 mW
     - 38.42 mW
     - 43.22 mW
   * - Energy of the workload
     - 20.76 uJ
     - 32.95 uJ
     - 34.67 uJ
   * - Eight instances
     - 521.3 mW
     - 827.2 mW
     - 878.4 mW
   * - clk_dsp insertion and skew at ss, sign-off's parasitics
     - 3.466 ns, 0.546 ns
     - 3.376 ns (r26), 0.415 ns
     - 3.496 ns, 0.578 ns
   * - Setup slack at ss: func, capture / shift
     - +0.569, +0.569 / +3.469 ns
     - +1.000, +1.000 / +3.433 ns
     - +0.915 / +2.191 ns
   * - Hold slack at ff
     - +0.072 / +0.040 ns
     - +0.078 / +0.091 ns
     - +0.100 ns
   * - Static IR drop, estimate
     - 0.083% (1.49 mV)
     - 0.104%
     - 0.079%

Power is an estimate: the SRAMs have typical views only, and their views
charge a deselected edge as much as an access, so a macro's power follows
its clock edges and not its accesses.

The release run r37, ``make signoff`` from a clean checkout of 95e483d,
signed off all six layouts and reproduced every committed GDS and view sum,
and CI passed 43 of 43 steps in 624 s beside it (runs/r37_release.rst).

Open in release 1.5:

- Mutants 7 and 29 of sign-off's draw survive, as in 1.1's
  (runs/r08_mutant_runs.rst). Mutant 20 holds the store's select at 1, so
  the store is clocked and read in every cycle; the estimator uses the read
  word only two cycles after its own fetch, so no output changes and the
  locked bench cannot see it. It changes only the power: the gating check
  fails on such a netlist, as ``make test-gating-check`` shows for a bank
  (runs/r36_low_power_signoff.rst).
- The workload never reads phases 0, 1 and 3 of the banks, so the bench
  passes with one of them never clocked; the gating check catches it.
- The project's worst-path report reads one shift port hold (scan_in[4]
  into the ring node) at +0.002 ns at ff where sign-off reads +0.290 ns; its
  port hold figures in shift stand below sign-off's, for a cause not
  established. (Release 1.6 found the cause and corrected the report;
  sign-off's figure for the path is +0.040 ns, runs/r41_report_loading.rst.)
- Read flops stand up to 1096 um from dout0 (bank 0 phase 0, median 850
  um); the half-cycle read slack, the target, is at least +3.273 ns.
- The bench runs at 12.5 ns only on 1.5.

Release 1.4
-----------

Release 1.4 supersedes release 1.3 for the compact slot. It is release 1.3's
compact derivative, with the same function, outline, keep-out, floorplan,
placement, pins and met5 straps, laid out again from the tree stage on so
that its clk_dsp insertion delay meets the specification's 3.5 ns, which
1.3 missed at 3.733 ns. A floorplan made for 1.3 takes 1.4 as it is
(``make check-pin-compat`` against views/1.3: 134 items the same); balance
the chip's clk_dsp tree to 1.4's clock latency (doc/integration.rst,
section Compact slot, release 1.4). Releases 1.0 to 1.3 stay as they are,
and 1.3 keeps its pending row.

- The latest clk_dsp path of 1.3 was broken down stage by stage on
  sign-off's parasitics, beside release 1.0's (runs/r31_compact_b_clock.rst,
  runs/r31_clk_dsp_breakdown.txt). Three causes made up the 0.357 ns
  between them: the controller's mux drove 22 loads, six of them roots of
  top groups of one to eight leaf drivers; the latest group's tree buffer
  drove 0.352 pF along the lower channel; and half the capacitance of the
  top nets was coupling to other wires.
- The tree builder now merges top groups of fewer than 20 leaf drivers into
  the nearest group (14 roots in place of 21), cuts each top group in four
  parts before forming its bottom groups, and routes the root and top tree
  nets of clk_dsp at twice the layers' spacing (28 nets, 27,976 um). Each
  was judged at the tree stage and at global routing, and the three
  together confirmed on sign-off's parasitics.
- clk_dsp reaches its registers in 2.907 to 3.415 ns at ss (skew 0.507 ns)
  in func and capture. The ECO stage puts no delay buffer in front of a
  clock pin: the skew holds without it.
- flow/compact_b.tcl, build/compact_b, signoff/milnthorpe_demod_compact_b.toml
  and views/1.4 are its own; 1.3's settings, configuration and views are
  unchanged, and ``make signoff`` builds and signs off five layouts.
- CI places release 1.4, proves its placed netlist equal to the patched
  RTL, and runs its early check, floorplan check and pin comparison with
  1.3.

The sign-off run r32 ended in SIGNOFF PASS (runs/r32_compact_b_signoff.rst),
and every own check passed:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.4, compact
     - 1.3, compact
   * - clk_dsp insertion and skew at ss, sign-off's parasitics
     - 3.415 ns, 0.507 ns
     - 3.733 ns (open), 0.580 ns
   * - clk_smp insertion and skew at ss
     - 3.027 ns, 0.436 ns
     - 3.043 ns, 0.449 ns
   * - Setup slack at ss: func, capture / shift
     - +0.717, +0.704 / +3.724 ns
     - +0.465, +0.465 / +4.266 ns
   * - Hold slack at ff: func and capture / shift
     - +0.089 / +0.100 ns
     - +0.101 / +0.056 ns
   * - Worst port slack, setup
     - +0.609 ns (m_axis_tready)
     - +0.774 ns
   * - Half-cycle SRAM read slack at ss
     - +2.221 ns
     - +2.381 ns
   * - Power on the workload, estimate, with 36 mW of the drop analysis
     - 102.7 mW (66.7 mW the design's)
     - 104.0 mW (68.0 mW)
   * - Static IR drop, estimate
     - 0.075% (1.35 mV)
     - 0.070% (1.25 mV)

Release 1.3
-----------

Release 1.3 is a derivative of release 1.1 in a compact outline, for a new
slot of the payload processor: 2584.28 x 2067.20 um (5,342,224 um2, three
quarters of release 1.0's 7,127,416 um2 at most), with release 1.0's
keep-out of 746.12 x 796.96 um at the northeast corner, because the process
monitor does not shrink. It has the function of release 1.1, STATUS.dropped
included, at 80 MHz, and is a new implementation from the ECO's synthesis
of the patched RTL to GDS, on a floorplan derived anew
(doc/specification.rst, section Compact derivative). It is not
pin-compatible with 1.1 or 1.2 (doc/integration.rst, section Compact
slot). Releases 1.0, 1.1 and 1.2 stay as they are.

- The outline, the keep-out and the starting utilization (62.1%, following
  from the two) are the derivative's own figures. The floorplan check reads
  each build's settings and holds the derivative to them; it fails on six
  broken copies, among them a keep-out one row short.
- The banks lie unturned in rows: two facing rows of three below the
  keep-out, two above them, and the store above those. The channels between
  unturned rows open only through the gaps between the banks, so the gaps
  are 90 and 60 um wide: with 20 um, global routing overflowed by 11,036
  tracks (runs/r28_compact_floorplan.rst).
- The front end is held in a northwest region beside its pins during global
  placement, and soft blockages hold all logic within the clk_dsp reach of
  its pin, 1.88 mm, the reach of the store's clock pin.
- The ring tree is balanced and hung on the clk_dsp controller's mux
  output, with the ring clock mux beside the controller, so that the ring
  registers fall within clk_dsp's spread in capture; the ECO stage puts a
  buffer in front of the one register that came 25 ps early.
- signoff/milnthorpe_demod_compact.toml signs the derivative off with the
  locked limits and a goal on the die area, at most 5,345,562 um2.
- The clock report reads each layout's sign-off parasitics, and reports a
  limit that stands in signoff/pending as open (r26). The worst-path report
  covers every mode; the 90 MHz grade's shift slack fell because the raw
  reset bound follows the clk_dsp period, not because its layout is slower
  (r27).
- CI runs its independent groups side by side and adds the derivative's
  placement, equivalence, early check and floorplan check.
- The layout scripts changed where the derivative needed a setting (die
  height, keep-out in sites and rows, the macro script, the pin positions
  that the macro script gives, placement regions released before repair,
  the ring tree's mux, balance and join, delay buffers in the ECO stage);
  with their defaults they rebuild releases 1.0, 1.1 and 1.2 to their
  committed sums (r30).

The derivative's sign-off run r29 ended in SIGNOFF PASS
(runs/r29_compact_signoff.rst); its own checks all passed but the clock
report, which reads the clk_dsp insertion delay as open:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3, compact
     - 1.1
   * - Die area
     - 5,342,224 um2
     - 7,127,416 um2
   * - Starting utilization
     - 62.1% (derived)
     - 45%
   * - Setup slack at ss, func and capture
     - +0.465 ns
     - +1.000 ns
   * - Hold slack at ff
     - +0.056 ns
     - +0.078 ns
   * - clk_dsp insertion and skew at ss, sign-off's parasitics
     - 3.733 ns (open), 0.580 ns
     - 3.376 ns, 0.456 ns (r26)
   * - Worst port slack, setup
     - +0.774 ns (m_axis_tready)
     - +1.479 ns
   * - Half-cycle SRAM read slack at ss
     - +2.381 ns
     - +1.945 ns
   * - Cells after synthesis
     - 36,467
     - 36,467
   * - Power on the workload, estimate, with 36 mW of the drop analysis
     - 104.0 mW (68.0 mW the design's)
     - 103.4 mW (67.4 mW)
   * - Static IR drop, estimate
     - 0.070% (1.25 mV)
     - 0.104%

The clk_dsp insertion delay stays over the specification's 3.5 ns after the
attempts of r28 and stands in signoff/pending.

The release run r30, ``make signoff`` from a clean checkout of 8c11552,
ended in SIGNOFF PASS for 1.0, 1.1, the grade and the derivative, with every
own check passed but the pending item, and rebuilt the four GDS files with
their committed sums in 93 minutes (runs/r30_release.rst). CI took 507 s for
31 steps on the same commit, against 24 minutes for 25 steps on 8e33401.

The views are in views/1.3, with the netlist, the SPEFs and the GDS as make
targets (``make compact-gds compact-views``) and their sums in
views/1.3/SHA256SUMS. The GDS of release 1.3:

.. code-block:: text

   0e658f114fdf07b4f6fc0167040dcbc8b6b4a79d1d0bc8be1ddacbc6abe03d55  milnthorpe_demod.gds

Release 1.2
-----------

Release 1.2 is a speed grade of release 1.1 with clk_dsp at 90 MHz
(11.111 ns), which raises the tracker's peak to 22.5 Msym/s. It has the
function of release 1.1, STATUS.dropped included, and fits the same slot:
the die, keep-out, pins, pin USE and met5 straps of its abstract are those
of views/1.1 (``make check-pin-compat``). It is a new implementation at the
faster clock, from synthesis to GDS. Releases 1.0 and 1.1 stay as they are.

- Each build takes its own clk_dsp period. The mode files in
  constraints/grade90 set the grade file to constraints/grade90/grade.tcl
  and source the shared ones; releases 1.0 and 1.1 keep
  constraints/grade.tcl at 12.5 ns. ``make check-grade`` holds each sign-off
  configuration's design file, the clk_dsp that each of its mode SDCs
  creates, the limits (as a ceiling) and its period goal to its own grade
  file, and ``check-grade-runs`` holds each build's own simulations to it.
- signoff/milnthorpe_demod_90.toml signs the grade off with the locked
  limits, in all three modes at every corner, with goals of a clk_dsp
  period of at most 11.111 ns and the die of release 1.1.
- The grade's synthesis maps no enable flop and builds for a late derate
  5% above the layout's; its clock trees take twelve roots; its die width
  and its pins come from release 1.1's abstract; and its ECO stage repairs
  in rounds on fresh extractions (runs/r23_grade90_closure.rst). No RTL
  changed, and no useful skew is used.
- The scan_out chain-end bound stays 12.5 ns, with the reason in
  constraints/interfaces.tcl.
- The layout scripts of 1.0 changed where the grade needed a setting (die
  width, pin reference, ECO rounds, npc spacers at a row's west end);
  with their defaults they rebuild releases 1.0 and 1.1 to the committed
  sums of views/1.0 and views/1.1.

The grade's sign-off run r24 ended in SIGNOFF PASS (runs/r24_grade90_signoff.rst):

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2, 90 MHz
     - 1.1, 80 MHz
   * - Setup slack at ss, func and capture
     - +0.915 ns at 11.111 ns
     - +1.000 ns at 12.5 ns
   * - Hold slack at ff
     - +0.100 ns
     - +0.078 ns
   * - clk_dsp insertion and skew at ss
     - 3.498 ns, 0.578 ns
     - 3.341 ns, 0.415 ns
   * - Worst port slack, setup
     - +1.093 ns (m_axis_tready)
     - +1.479 ns
   * - Half-cycle SRAM read slack at ss
     - +1.874 ns
     - +1.945 ns
   * - Cells after synthesis
     - 38,078
     - 36,467
   * - Power on the workload, estimate, with 36 mW of the drop analysis
     - 109.8 mW (73.8 mW the design's)
     - 103.4 mW (67.4 mW)
   * - Static IR drop, estimate
     - 0.079%
     - 0.104%

The cells rise by 4.4%: synthesis at the faster clock builds faster
arithmetic, and the enables of 627 registers become gates ahead of plain
flops. The power rises by 6.2% for a 12.5% faster clk_dsp, because the
SRAMs and the clk_smp logic do not speed up.

The release run r25, ``make signoff`` from a clean checkout of 8e33401,
ended in SIGNOFF PASS for 1.0, 1.1 and the grade with every own check passed
on all three layouts, and rebuilt the three GDS files with their committed
sums (runs/r25_release.rst).

The views are in views/1.2, with the netlist, the SPEFs and the GDS as make
targets (``make grade90-gds grade90-views``) and their sums in
views/1.2/SHA256SUMS. The GDS of release 1.2:

.. code-block:: text

   c73f9c9d35836e4f08454bd417a513d88ab7440e795c0e5160f9ac98b0eca842  milnthorpe_demod.gds

Open in release 1.2:

- The bench rounds the half period to 1 ps, so it applies 11.112 ns for
  11.111 ns; the grade's timing is signed off at 11.111 ns.
- The grade's clk_dsp insertion delay is 3.498 ns at ss against the 3.5 ns
  limit, on the flow's extraction, the figure nearest to its limit.
- What is open in release 1.1.1 and earlier stays open, except the review
  of the scan_out chain-end bound.

Release 1.1.1
-------------

Release 1.1.1 prepares the bench, the own simulations and the views for a
faster speed grade, in which the bench, its vectors and the ECO bench patch
are to be held unchanged. It changes no RTL and no layout.

- The bench holds at any clk_dsp period from 10.0 to 12.5 ns. In reset_dsp
  the last input sample of each compared burst is taken at exactly the
  reference burst's clk_dsp phase, by stretching one low phase of clk_smp,
  and the run fails if the phases differ. The comparison keeps its
  half-period window, and a third burst, which follows no core reset, is
  compared as well. Before, the run passed or failed by phase, and it failed
  at 11.5 ns.
- The ECO bench patch places the clk_ring edge that takes B7 and the clk_smp
  edge that takes the dropped start at exact times against clk_dsp, sweeps
  the drop in half-period steps with clk_smp at its specified period, and
  fails unless the reads pass the drop exactly once and the clearing write
  meets the drop there.
- Every run of the release 1.0 bench and of the patched 1.1 bench passes on
  the RTL, the synthesized netlist and the final netlist at 12.5, 11.111,
  10.0 and 11.5 ns (``make grade-bench``, runs/r19_grade_bench.rst).
- The clk_dsp period of the speed grade is set once, in
  constraints/grade.tcl. The constraints, the OCC, scan and four-state reset
  simulations and the bench runner read it and print the period they ran,
  and ``make check-grade`` holds design.json, eco/design.json and the
  sign-off limits to it. The constraints are the same as before, and so are
  the layouts built from them.
- The block abstracts of 1.0 and 1.1 are issued again with clk_dsp,
  clk_smp, clk_ring and scan_clk as USE CLOCK (runs/r18_abstract_clock_pins.rst).
  Only the LEF and its line in each SHA256SUMS change. The LEF is the same
  for both layouts:

  .. code-block:: text

     bf732b4dec85c76f2adf9ddec0f8b8889130a9a82aaf80f17f8f38d58e09ff28  milnthorpe_demod.lef

- The bench catches three more data-path mutants of draws with other seeds,
  and a fourth is proved to change no output (runs/r20_mutant_draws.rst).
  ``make bench-four-state`` runs every run of the bench in the four-state
  simulator as an own check, which catches the fifth, a coefficient read
  out of range that Verilator cannot see.
- :doc:`interface` states the accepted arrival range as the model and the
  RTL behave at its edge, up to but not including 1.5 samples late.

The RTL, the ECO's RTL patch, the layouts, the GDS files, the netlists, the
Liberty views, the SDCs and the SPEFs are those of 1.0 and 1.1, with the sums
that views/1.0/SHA256SUMS and views/1.1/SHA256SUMS list.

The release run r22, ``make signoff`` from a clean checkout of 78d0829,
ended in SIGNOFF PASS for both layouts with every own check passed, and
rebuilt both GDS files with their sums (runs/r21_release.rst, which also
holds r21, the same run on 909cc83 before the four-state check was added).

Open in release 1.1.1:

- Seed 3 mutant 32 and seed 1 mutant 28 stay survivors in sign-off's
  count. The first is caught only by the four-state run of the bench,
  because Verilator drops the index bit that it inverts. The second is
  proved to change no output by ``make mutant-proofs``, which sign-off's own
  proof does not decide in its time.
- The bench was run at clk_dsp periods from 10.0 to 12.5 ns only, and the
  unit testbenches at 12.5 ns only.
- The scan_out chain-end bound in the constraints stays at 12.5 ns, and a
  faster grade has to review it.
- What is open in release 1.1 and 1.0 below stays open, except the arrival
  range at 1.5 samples late, which :doc:`interface` now states.

Release 1.1
-----------

Release 1.1 adds bit 2 of the core STATUS register, dropped, which is set by
every burst that BURSTS_DROPPED counts and held until a write of 1 to bit 2
clears it (:doc:`interface`). It came after the base layers of release 1.0
were released, so it is a metal-only ECO on the 1.0 routed database.

- The RTL (rtl/) and the layout scripts of 1.0 stay as they are, and make
  still rebuilds the 1.0 layout with its GDS. The RTL and bench changes are patches
  in eco/, which ``make eco-source`` applies to a copy under build/eco.
- eco/status_dropped.tcl builds the bit from 11 spare cells in three
  clusters, stitches it into scan chain 5, and reroutes the touched nets on
  met1 to met4 only. No cell is added, moved, resized or removed
  (runs/r15_eco_status_dropped.rst).
- signoff/milnthorpe_demod_eco.toml signs off the ECO layout with the same
  limits, a [frozen] table against the 1.0 DEF and goals of no cell change.
  It compares the ECO netlist with the patched RTL resynthesized.
- The hand-off views of the ECO layout are in views/1.1. Its GDS, netlist
  and SPEFs are make targets (``make eco-gds eco-views``) with their SHA-256
  in views/1.1/SHA256SUMS. The LEF and the SDCs are those of 1.0.
- ``make signoff`` builds 1.0, then the ECO, signs both off side by side and
  runs the project's own checks on both layouts.

The ECO's figures equal 1.0's but for the clock of the new flop, whose leaf
net the ECO rerouted: clk_dsp's latest sink in capture mode at ss moved from
3.427 ns to 3.433 ns, and its skew from 0.502 ns to 0.508 ns. The GDS of
release 1.1:

.. code-block:: text

   3245b8381762ba38a9edce142c17738355a91f2db69499fe044a2c4a638a95e1  milnthorpe_demod.gds

The bench of release 1.1 also catches more mutants of draws other than
sign-off's: with seeds 1 to 3, 26 of 30 each, and 19, 15 and 18 of 20 in
control logic.

Open in release 1.1:

- Sign-off's mutant draw holds no mutant of the new lines, so seven fault
  patches of the bit stand in for them (``make eco-bench-broken``).
- A ring access cannot reach the core domain in the first cycles after its
  reset, so the bench reads STATUS in the first access that the ring node
  launches.
- A burst exactly 1.5 samples late, the edge of the range in
  :doc:`interface`, lands one symbol late in the model and the RTL alike
  (stated in :doc:`interface` from release 1.1.1).
- What is open in release 1.0 below stays open.

Release 1.0.1
-------------

Release 1.0.1 changes the hand-off views and the reports of release 1.0, not
its RTL or layout. Its GDS has the SHA-256 of 1.0's.

- milnthorpe_demod.lef is now a block abstract of 66 kB in place of the
  router's full abstract of 18.5 MB. li1 to met4 are obstructed over the
  whole block but the keep-out, with a pull-back of two routing pitches
  around each signal pin, and met5 between the straps. ``make
  check-abstract`` holds it to the final layout and reads it back with the
  router, which reaches every signal pin (runs/r13_handoff_review.rst).
- The netlist is no longer committed. ``make handoff-views`` builds it, and
  its SHA-256 stays in views/SHA256SUMS.
- The timing reports (worst paths, port timing, read flops, SRAM pins) read
  sign-off's extracted parasitics, so the worst clk_dsp setup path reads
  +0.999 ns as in sign-off, not +0.764 ns. The flow's own extraction has 7%
  more wire capacitance, which makes the hand-off SPEFs and Liberty views
  slightly pessimistic.
- The release run r14 repeats ``make signoff`` from a clean checkout of
  f89188b, with the own checks on the netlist of the final layout.

Release 1.0
-----------

Release 1.0 is commit 5c1fd4a. It contains the RTL (frozen at commit
82b7e52, TAPS = 8), the testbench, the constraints of func, shift and
capture mode, the layout flow, and the hand-off views in views/. The layout
is rebuilt from the committed files, and ``make gds`` writes the GDS to
build/flow/7_eco.gds. Every figure below comes from the whole sign-off run
r11 (runs/r11_signoff.rst), which ended in SIGNOFF PASS with 30 checks
passed. The release run, ``make signoff`` from a clean checkout of 5c1fd4a with
an empty build folder, rebuilds the layout and runs sign-off and the
project's own checks again. Its record check holds every main figure within
2% of r11's, and its [[rebuilt]] check holds the views and the GDS's SHA-256
equal to the committed ones. It ended in SIGNOFF PASS with 31 checks passed
and every own check passed, with every figure equal to r11's
(runs/r12_release.rst).

Figures that rest on the SRAM views are estimates, because the kit gives the
SRAM macros typical views only: the SRAM timing arcs at every corner, the
block's Liberty views, the read path slack, and the power and IR drop.

Targets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Release 1.0
   * - setup slack at ss, every mode
     - at least 0
     - +1.000 ns (func and capture), +3.434 ns (shift)
   * - hold slack at ss, tt and ff, every mode
     - at least 0
     - +0.078 ns (ff, func and capture), +0.091 ns (ff, shift)
   * - insertion delay, port through the OCC, at ss
     - at most 3.5 ns
     - clk_dsp 3.341 ns (3.427 ns in capture), clk_smp 3.279 ns
   * - skew within clk_dsp and within clk_smp at ss
     - at most 0.6 ns
     - 0.415 ns (0.502 ns in capture) and 0.463 ns
   * - registers about the mean scan_clk arrival in shift
     - within 1.2 ns
     - -0.307 / +0.285 ns
   * - die area
     - at most 7,127,416 um2
     - 7,127,416 um2 (2984.48 x 2388.16 um)
   * - static IR drop per rail
     - at most 3%
     - 0.104%, estimate
   * - tracker cycles per data symbol
     - at most 4.0
     - 4.000
   * - DRC, LVS, antennas, routing
     - clean
     - clean
   * - mutants caught, all and control logic
     - 85% and 70%
     - 90% (27 of 30) and 100% (20 of 20)
   * - line and branch coverage
     - 90% each
     - 99.6% and 99.5%
   * - half-cycle SRAM read slack at ss, every macro
     - above 0
     - at least +2.047 ns, estimate
   * - OCC pulses over 16 trigger phases
     - two clean pulses, no glitch
     - 70 of 70 cases, on the RTL and on the controllers cut from the
       final netlist
   * - clk_smp to clk_dsp paths in capture
     - each timed or cut with a reason
     - 9,252 pairs, each timed, worst +1.730 ns
   * - power on the workload
     - reported
     - 103.4 mW, estimate; 36 mW of it is the drop analysis's 4 mW for each
       SRAM, which no design change moves, and the design sets 67.4 mW

What is open
~~~~~~~~~~~~

- Three mutants survive (7, 29 and 32). Mutant 7 shows only in shift, for
  which the specification defines no register values. Mutants 29 and 32
  give the same outputs as the design for every input (runs/r08_mutant_runs.rst).
- The SRAM pin slew limits (0.25 ns at the clock pins, 1.5 ns at the
  others) are checked by ``make sram-pins``, not by the timers, which take a
  slew limit on clocks, ports and the design only.
- The sign-off DRC deck did not check metal density.

Hand-off files
~~~~~~~~~~~~~~

views/SHA256SUMS lists the SHA-256 of each view, of the SPEFs at the three
corners and of the GDS. The GDS of release 1.0:

.. code-block:: text

   e821dd902fad4d6f2d98ab3f4b89454f2c9fccc7e621191ec7f7143fab90fb54  milnthorpe_demod.gds

A rebuild of the GDS (``make gds``) gives the same file at the pinned thread
count (THREADS = 4), because the flow is deterministic and the GDS is
written without time stamps. The SPEFs are too large for the repository:
``make views`` rebuilds them into build/flow/views.
