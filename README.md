# milnthorpe_demod

milnthorpe_demod is a burst QPSK demodulator for one MF-TDMA carrier group of a regenerative satellite payload.
It takes 12-bit complex samples at 72 Msps, mixes one carrier to baseband, resamples it to four samples per
symbol at up to 16 Msym/s, lands each 512-symbol burst in a ping-pong buffer of eight 512x32 SRAM macros,
picks the timing phase, estimates frequency and phase over the preamble, and tracks phase while it makes 8-bit
soft decisions for the LDPC decoder on a 32-bit AXI4-Stream. A register ring loads its configuration. It is
hardened once in sky130hd at 80 MHz and placed eight times.

![Routed layout](runs/layout.png)

The routed block, 2984.48 x 2388.16 um, with the two burst-buffer banks, the estimator's store east of them and
the keep-out for the process monitor in the northeast corner. [runs/clk_dsp_tree.png](runs/clk_dsp_tree.png) shows
the clk_dsp tree over the same floorplan. The 90 MHz grade's layout is [runs/grade90_layout.png](runs/grade90_layout.png), with its
clk_dsp tree in [runs/grade90_clk_dsp_tree.png](runs/grade90_clk_dsp_tree.png). The compact derivative's layout,
2584.28 x 2067.20 um with its banks in three unturned rows and the store above them, is
[runs/compact_layout.png](runs/compact_layout.png), with its clk_dsp tree in
[runs/compact_clk_dsp_tree.png](runs/compact_clk_dsp_tree.png). Release 1.4's layout of the same slot, with its clk_dsp tree
rebuilt, is [runs/compact_b_layout.png](runs/compact_b_layout.png), with its tree in
[runs/compact_b_clk_dsp_tree.png](runs/compact_b_clk_dsp_tree.png).

## Status

**Release 1.4 (commit 9e9fc98), signed off: the compact derivative with its clk_dsp insertion delay
met.** Release 1.4 supersedes release 1.3 for the compact slot. It keeps 1.3's function, outline, keep-out,
floorplan, placement, pins and met5 straps (`make check-pin-compat` against views/1.3: 134 items the same) and
lays the derivative out again from the clock tree on. The latest clk_dsp path of 1.3 was broken down stage by
stage on sign-off's parasitics beside release 1.0's, and three attempts went to the causes it named, each judged
at the tree stage and at global routing ([runs/r31_compact_b_clock.rst](runs/r31_compact_b_clock.rst)): 14
roots on the controller's mux in place of 21, top groups cut in four parts, and the root and top tree nets at
twice the layers' spacing. Its own settings ([flow/compact_b.tcl](flow/compact_b.tcl)) and sign-off
configuration, [signoff/milnthorpe_demod_compact_b.toml](signoff/milnthorpe_demod_compact_b.toml), ended in
SIGNOFF PASS in r32 ([runs/r32_compact_b_signoff.rst](runs/r32_compact_b_signoff.rst)) with every own check
passed: clk_dsp insertion 3.415 ns at ss on sign-off's parasitics in func and capture (skew 0.507 ns, with no
ECO delay buffer), setup +0.704 ns at ss, hold +0.089 ns at ff. Its views are in views/1.4 and its clock
latency and port slack in [doc/integration.rst](doc/integration.rst), section Compact slot, release 1.4.
Release 1.3 keeps rebuilding to its GDS sum with its pending row. The release run r33, `make signoff` from a
clean checkout of 9e9fc98 with an empty build folder, ended in SIGNOFF PASS for all five layouts (1.0, 1.1, the
grade, 1.3 and 1.4) with every own check passed but 1.3's pending item, and rebuilt all five GDS files with their
committed sums ([runs/r33_release.rst](runs/r33_release.rst)); CI passed 36 of 36 steps in 457 s beside it.

**Release 1.3 (commit 8c11552), signed off with one item open: the compact derivative.** Release 1.3 lays
out the RTL of release 1.1 again, from its synthesis to GDS, in an outline of three quarters of release 1.0's
area for a new slot: 2584.28 x 2067.20 um (5,342,224 um2, at most 5,345,562), with release 1.0's keep-out of
746.12 x 796.96 um at the northeast corner, at a starting utilization of 62.1% that follows from the two. Its
floorplan was derived anew ([doc/specification.rst](doc/specification.rst), section Compact derivative): six
banks unturned in two facing rows, two above them and the store above those, with wide gaps between the banks for
the nets between the channels, the front end held northwest beside its pins and all logic within the clk_dsp
reach ([runs/r28_compact_floorplan.rst](runs/r28_compact_floorplan.rst)). Its sign-off configuration,
[signoff/milnthorpe_demod_compact.toml](signoff/milnthorpe_demod_compact.toml), ended in SIGNOFF PASS in r29
([runs/r29_compact_signoff.rst](runs/r29_compact_signoff.rst)): setup +0.465 ns at ss, hold +0.056 ns at
ff, with every own check passed but one: the clk_dsp insertion delay, 3.733 ns at ss against the specification's
3.5 ns, stands open in [signoff/pending](signoff/pending) after the attempts that r28 records, and the clock
report reads it as open. The derivative is not pin-compatible with release 1.1; its pin table and slot are in
[doc/integration.rst](doc/integration.rst), section Compact slot, and its views in views/1.3. The clock report
now reads each layout's sign-off parasitics ([runs/r26_clock_report_parasitics.rst](runs/r26_clock_report_parasitics.rst)),
and the worst-path report covers every mode ([runs/r27_shift_paths.rst](runs/r27_shift_paths.rst)). The release
run r30, `make signoff` from a clean checkout of 8c11552 with an empty build folder, ended in SIGNOFF PASS for 1.0,
1.1, the grade and the derivative with every own check passed but the pending item, and rebuilt all four GDS
files with their committed sums ([runs/r30_release.rst](runs/r30_release.rst)).

**Release 1.2 (commit 8e33401), signed off: the 90 MHz grade.** Release 1.2 lays out the RTL of release 1.1
again with clk_dsp at 11.111 ns, from synthesis to GDS, on the die, pins and met5 straps of release 1.1, so that
both grades fit the same slot (`make check-pin-compat`: 134 of 134 items the same). Its own sign-off
configuration, [signoff/milnthorpe_demod_90.toml](signoff/milnthorpe_demod_90.toml), ended in SIGNOFF PASS in
r24 ([runs/r24_grade90_signoff.rst](runs/r24_grade90_signoff.rst)): setup +0.915 ns at ss, hold +0.100 ns at
ff, with every own check passed at 11.111 ns. The grade closed without an RTL change or useful skew: its synthesis
maps no enable flop, whose scan twin was the slow start of the worst paths, and builds for a 5% higher late
derate, and its clock trees take twelve roots ([runs/r23_grade90_closure.rst](runs/r23_grade90_closure.rst)).
Its views are in views/1.2. The release run r25, `make signoff` from a clean checkout of 8e33401 with an empty
build folder, ended in SIGNOFF PASS for 1.0, 1.1 and the grade with every own check passed on all three, and
rebuilt all three GDS files with their committed sums ([runs/r25_release.rst](runs/r25_release.rst)).

**Release 1.1.1 (commit 78d0829), signed off.** It prepares the bench, the own simulations and the views for a
faster speed grade and changes no RTL and no layout. The bench and the ECO bench patch hold at any clk_dsp period
from 10.0 to 12.5 ns: every run of both passes on the RTL and on both netlists at 12.5, 11.111, 10.0 and 11.5 ns
([runs/r19_grade_bench.rst](runs/r19_grade_bench.rst)). The clk_dsp period of the grade is set once, in
[constraints/grade.tcl](constraints/grade.tcl), for the constraints and every own simulation. The block
abstracts of 1.0 and 1.1 are issued again with the clock pins USE CLOCK
([runs/r18_abstract_clock_pins.rst](runs/r18_abstract_clock_pins.rst)), and the bench catches more mutants of other
draws ([runs/r20_mutant_draws.rst](runs/r20_mutant_draws.rst)), with a four-state run of every bench run as a new
own check. The release run r22, `make signoff` from a clean checkout with an empty build folder, rebuilt release
1.0's layout and the ECO of release 1.1 with the GDS sums of both, and ended in SIGNOFF PASS for both
configurations with every own check passed on both layouts ([runs/r21_release.rst](runs/r21_release.rst), which
also holds r21, the same run on 909cc83 before the four-state bench check). Nothing stands in signoff/pending.

Release 1.1 (commit 642fb1e) added bit 2 of the core STATUS register, dropped, by a metal-only ECO on the routed
database of release 1.0: 11 spare cells, 23 nets rerouted on met1 to met4, no cell added, moved, resized or
removed ([runs/r15_eco_status_dropped.rst](runs/r15_eco_status_dropped.rst)). The RTL and layout scripts of 1.0
stay unchanged, and the ECO's RTL and bench changes are patches in eco/. The releases, each named by its commit,
are in [doc/release_notes.rst](doc/release_notes.rst): 1.0 (5c1fd4a), 1.0.1 (f89188b, block abstract), 1.1,
1.1.1 and 1.2. The integration notes for the eight placements, with which grade is which, are in
[doc/integration.rst](doc/integration.rst), and the views in views/1.0, views/1.1 and views/1.2. The RTL is frozen at commit 82b7e52 with a die of 2984.48 x 2388.16 um
(7,127,416 um2); see the specification, section Outline.

## Targets and results

The release 1.0 layout (also that of 1.0.1) is the one built from commit ea28d19; its figures come from the whole
sign-off run r11 ([runs/r11_signoff.rst](runs/r11_signoff.rst)), repeated to the last digit by the release runs r12,
r14, r17, r21, r22, r25, r30 and r33. The ECO layout's figures come from its whole sign-off run r15, repeated by r17, r21,
r22, r25, r30 and r33. The 90 MHz grade's figures come from its whole sign-off run r24, repeated by r25, r30 and r33, and the reports on its layout, with clk_dsp
at 11.111 ns; its specification is that of the other two but for the clk_dsp period (doc/specification.rst,
section Speed grade at 90 MHz). The compact derivative's figures come from its whole sign-off run r29, repeated by r30 and r33, and the
reports on its layout, and release 1.4's from its whole sign-off run r32, repeated by r33, and the reports on its layout; its specification is release 1.1's but for the outline, the keep-out and the starting
utilization, whose rows show the derivative's own rule (doc/specification.rst, section Compact derivative). Figures that rest on the SRAM views are estimates, because the kit gives those macros typical-corner views only. The port, read flop
and SRAM pin reports read sign-off's parasitics of each layout.

| Target | Specification | Release 1.0 layout | Run | Release 1.1 ECO layout | Run | Release 1.2, 90 MHz | Run | Release 1.3, compact | Run | Release 1.4, compact | Run |
|---|---|---|---|---|---|---|---| --- | --- | --- | --- |
| Setup at ss, every clock and mode | clk_dsp 12.5 ns, clk_smp 13.8889 ns, clk_ring 100 ns, scan_clk 40 ns, slack at least 0 | +1.000 ns (func and capture), +3.434 ns (shift) | r11 | +1.000 ns, +3.433 ns | r15 | +0.915 ns (func and capture, clk_dsp 11.111 ns), +2.191 ns (shift) | r24 | +0.465 ns (func and capture), +4.266 ns (shift) | r29 | +0.717 ns (func), +0.704 ns (capture), +3.724 ns (shift) | r32 |
| Hold at ss, tt and ff, every mode | slack at least 0 | +0.078 ns (ff, func and capture), +0.091 ns (ff, shift) | r11 | +0.078 ns, +0.091 ns | r15 | +0.100 ns (ff, every mode) | r24 | +0.101 ns (ff, func and capture), +0.056 ns (ff, shift) | r29 | +0.089 ns (ff, func and capture), +0.100 ns (ff, shift) | r32 |
| Clock uncertainty, OCV | 0.4 ns setup, 50 ps hold, 5% derate, 10% on SRAMs | in the constraints, sdc check passes | r11 | the same constraints | r15 | the same, with clk_dsp at 11.111 ns | r24 | the constraints of 1.1 | r29 | the constraints of 1.1 | r32 |
| Port budgets | inputs 6.5 / 6.0 / 5.5 / 40 ns, outputs 5.0 / 60 ns, scan 40% | worst port slack +1.477 ns setup, +0.086 ns hold | r14 layout, port report | +1.479 ns, +0.086 ns | r15 layout, port report | +1.093 ns setup (m_axis_tready), +0.135 ns hold | r24 layout, port report | +0.774 ns setup (m_axis_tready), +0.121 ns hold | r29 layout, port report | +0.609 ns setup (m_axis_tready), +0.092 ns hold | r32 layout, port report |
| Skew within clk_dsp and within clk_smp at ss | at most 0.6 ns | 0.415 ns (0.502 ns in capture) and 0.463 ns | r11, clock report | 0.415 ns (0.508 ns) and 0.463 ns | r15 layout, clock report | 0.578 ns (0.578 ns) and 0.553 ns | r24 layout, clock report | 0.580 ns (0.580 ns) and 0.449 ns, on sign-off's parasitics | r29 layout, clock report | 0.507 ns (0.507 ns) and 0.436 ns, on sign-off's parasitics | r32 layout, clock report |
| Insertion delay, port through the OCC, at ss | at most 3.5 ns | clk_dsp 3.341 ns (3.427 ns in capture), clk_smp 3.279 ns | r11, clock report | 3.341 ns (3.433 ns), 3.279 ns | r15 layout, clock report | 3.498 ns (3.498 ns), 3.456 ns | r24 layout, clock report | **3.733 ns (3.733 ns), open in signoff/pending**, 3.043 ns | r29 layout, clock report | clk_dsp 3.415 ns (3.415 ns), clk_smp 3.027 ns, on sign-off's parasitics | r32 layout, clock report |
| Registers within 1.2 ns of the mean scan_clk arrival in shift | every register | -0.307 / +0.285 ns at ss | r11, clock report | -0.308 / +0.291 ns | r15 layout, clock report | -0.300 / +0.286 ns | r24 layout, clock report | -0.504 / +0.578 ns | r29 layout, clock report | -0.426 / +0.383 ns | r32 layout, clock report |
| Die area | at most 7,127,416 um2 | 7,127,416 um2 | r11, goals | the same | r15, goals | 7,127,416 um2, equal to 1.1's | r24, goals | derivative's rule, at most 5,345,562 um2 at 1.25:1: 5,342,224 um2 (2584.28 x 2067.20 um) | r29, goals; floorplan check | as 1.3: 5,342,224 um2 (2584.28 x 2067.20 um) | r32, goals; floorplan check |
| Keep-out for the process monitor | northeast, a quarter of the width by a third of the height | 746.12 x 796.96 um from (2238.36, 1591.20) um | r11 layout, floorplan check | the same | r15 | the same, from release 1.1's abstract | r24 layout, pin compatibility | derivative's rule, release 1.0's as drawn: 746.12 x 796.96 um from (1838.16, 1270.24) um | r29 layout, floorplan check | as 1.3: 746.12 x 796.96 um from (1838.16, 1270.24) um | r32 layout, floorplan check |
| Starting utilization | 45% | 45.0% at the floorplan, 45.4% after placement repair | r11 layout, floorplan check | 46.2% of the final cells, without fill | r15 layout, floorplan check | 45.0% at the floorplan on 1.1's die, 45.4% after placement repair | r24 layout, floorplan check | derivative's rule, following from the outline: 62.1% at the floorplan, 62.7% after placement repair | r29 layout, floorplan check | as 1.3: 62.1% at the floorplan, 62.7% after placement repair | r32 layout, floorplan check |
| Static IR drop, 4 mW for each SRAM | at most 3% per rail | 0.104% (1.87 mV), estimate | r11 | 0.104%, estimate | r15 | 0.079% (1.42 mV), estimate | r24 | 0.070% (1.25 mV), estimate | r29 | 0.075% (1.35 mV), estimate | r32 |
| Tracker rate on the sustained workload | at most 4.0 clk_dsp cycles per symbol | 4.000 | r11 bench | 4.000 | r15 bench | 4.000 | r24 bench | 4.000 | r29 bench | 4.000 | r32 bench |
| Size | 38,000 cells planned, at most 1.5 times | 36,422 cells after synthesis | r11 | 36,467 after synthesis of the patched RTL | r15 | 38,078 after synthesis, 4.4% over 1.1 (faster arithmetic, enables as gates) | r24 | 36,467 after synthesis of the patched RTL | r29 | 36,467 after synthesis of the patched RTL | r32 |
| Metal-only change | no cell added, moved, resized or removed | | | 0, 0, 0, 0; 66 nets with changed wires | r15, frozen and goals | new layout | | new layout |  | new layout from the tree stage, on 1.3's placement |  |
| DRC, LVS, antennas, routing | clean | 0 markers, LVS clean, 0 antenna and router violations | r11 | clean | r15 | clean | r24 | clean | r29 | clean | r32 |
| Half-cycle SRAM read slack, every macro, ss | above 0 | at least +1.945 ns, estimate | r14 layout, read flop report | the same | r15 layout, read flop report | at least +1.874 ns in 5.556 ns, estimate | r24 layout, read flop report | at least +2.381 ns, estimate | r29 layout, read flop report | at least +2.221 ns, estimate | r32 layout, read flop report |
| SRAM pin slew, clock pins and other inputs, ss | at most 0.25 ns and 1.5 ns | 0.178 ns and 1.075 ns | r14 layout, SRAM pin report | the same | r15 layout, SRAM pin report | 0.137 ns and 1.135 ns | r24 layout, SRAM pin report | 0.153 ns and 1.022 ns | r29 layout, SRAM pin report | 0.154 ns and 1.283 ns | r32 layout, SRAM pin report |
| Mutants caught | 85% of 30, 70% of 20 in control logic | 90% (27 of 30), 100% (20 of 20) | r22 | 90% (27 of 30), 100% (20 of 20) | r22 | 90% (27 of 30), 100% (20 of 20) | r24 | 90% (27 of 30), 100% (20 of 20) | r29 | 90% (27 of 30), 100% (20 of 20) | r32 |
| Coverage of lines and branches | 90% each | 99.6% and 99.5% | r22 | 99.6% and 99.5% | r22 | 99.6% and 99.5% | r24 | 99.6% and 99.5% | r29 | 99.6% and 99.5% | r32 |
| Bench at other clk_dsp periods | every run at 12.5, 11.111, 10.0 and 11.5 ns | RTL, synthesized and final netlist: 12 of 12 each | r19 | 12 of 12 each | r19 | every run at 11.111 ns (as 11.112 ns) on the RTL and both netlists | r24 bench and gatesim | not run; the derivative runs at 12.5 ns only |  | not run; 12.5 ns only |  |
| OCC pulses per capture over 16 trigger phases | two full-width pulses, no glitch | 70 of 70 cases for both OCCs, on the RTL and cut from the final netlist | r11 netlist, [runs/occ_simulation.txt](runs/occ_simulation.txt) | 70 of 70, cut from the ECO netlist | r15 netlist | 70 of 70 at 11.111 ns, cut from the grade's netlist | r24 netlist, [runs/grade90_occ_simulation.txt](runs/grade90_occ_simulation.txt) | 70 of 70, cut from the derivative's netlist | r29 netlist, [runs/compact_occ_simulation.txt](runs/compact_occ_simulation.txt) | 70 of 70, cut from release 1.4's netlist | r32 netlist, [runs/compact_b_occ_simulation.txt](runs/compact_b_occ_simulation.txt) |
| Paths between clk_smp and clk_dsp in capture | each timed or cut with a reason | 9,252 pairs, each timed by its bound, worst slack +1.730 ns | r11, capture report | 9,252 pairs, each timed | r15 layout, capture report | 9,168 pairs, each timed by its bound, worst +1.221 ns | r24 layout, capture report | 8,834 pairs, each timed by its bound, worst +1.599 ns | r29 layout, capture report | 8,834 pairs, each timed by its bound, worst +1.313 ns | r32 layout, capture report |
| Scan flush | every chain | 8 chains, 7,119 flops | r11 netlist | 8 chains, 7,120 flops (chain 5 one longer) | r15 netlist | 8 chains, 7,120 flops | r24 netlist | 8 chains, 7,120 flops | r29 netlist | 8 chains, 7,120 flops | r32 netlist |
| Power on the workload | reported | 103.4 mW, estimate | r11 | 103.4 mW, estimate | r15 | 109.8 mW, estimate, 6.2% over 1.1 | r24 | 104.0 mW, estimate | r29 | 102.7 mW, estimate | r32 |

## Closed and open

Closed: full-size RTL at TAPS = 8 with the testbench, model and vectors; constraints for func, shift and capture;
the flow from synthesis to GDS, on a small Tcl library (flow/lib) with the block's own stage files; spare-cell
clusters and a scripted ECO stage on the routed database; hand-off views at ss, tt and ff, committed in views/
and compared by sign-off with the ones just built, with a block abstract that `make check-abstract` holds to the
layout; timing reports that agree with sign-off, because they read its parasitics; the clk_dsp insertion delay, brought from 3.805 ns to
3.341 ns ([runs/r07_clock_tree.rst](runs/r07_clock_tree.rst)); the SRAM read flops, whose target is now the
half-cycle read slack (review case L1 in doc/design_review.rst); the OCC simulation, the four-state reset
simulation, the scan flush through all eight chains and the capture crossing report; release 1.1's
STATUS.dropped as a metal-only ECO from spare cells, with its RTL and bench patches in eco/, its own sign-off
configuration with a frozen check against the 1.0 layout, and the own checks run on both layouts; release
1.1.1's bench and ECO bench patch, which hold at any clk_dsp period from 10.0 to 12.5 ns, the grade's clk_dsp
period in one variable for the constraints and the own simulations, the clock pins of the abstract as USE CLOCK,
and the accepted arrival range stated as the design behaves at its edge (review case 3); release 1.2, the 90 MHz
grade, with its own constraints folder, synthesis settings, layout settings and sign-off configuration, each
configuration held to its own clk_dsp period by `make check-grade`, the abstract held to release 1.1's by
`make check-pin-compat`, the scan_out chain-end bound reviewed for it, and the grade's review cases G4 and G5
closed with runs r23 and r24; release 1.3, the compact derivative, with its own floorplan figures, settings,
floorplan check and sign-off configuration, the clock report on each layout's sign-off parasitics (r26) and the
worst-path report in every mode (r27), and the review cases C1 to C5; release 1.4, the compact derivative with
its clk_dsp tree rebuilt, its own settings, sign-off configuration and views, the clk_dsp insertion delay within
3.5 ns on sign-off's parasitics (r31, r32), and the review cases D1, D2 and E1 to E5.

Open:

- Three mutants of sign-off's draw survive (27 of 30 caught, bar 85%), each argued in
  [runs/r08_mutant_runs.rst](runs/r08_mutant_runs.rst): 7 shows only in shift, and 29 and 32 are equivalent.
- In draws with other seeds the bench catches 28, 27 and 26 of 30, and 19, 15 and 18 of 20 in control logic
  ([runs/r20_mutant_draws.rst](runs/r20_mutant_draws.rst)). Two of the five data-path survivors that had no test
  stay survivors in sign-off's count. Seed 3 mutant 32 reads every resampler coefficient out of range, which gives
  X. Verilator drops the index bit, so sign-off's runs cannot see it, and it is caught by the four-state run of the
  bench (`make bench-four-state-broken`). Seed 1 mutant 28 is proved to change no output by `make mutant-proofs`,
  which sign-off's own proof does not decide in its time. The other survivors of those draws were judged in
  release 1.1 without a record of each.
- Sign-off's mutant draw holds no mutant of the ECO's new lines; seven fault patches of the new bit stand in for
  them, and each fails its run (`make eco-bench-broken`).
- The bench was run at clk_dsp periods from 10.0 to 12.5 ns only, the compact derivatives' at 12.5 ns only, and
  the unit testbenches at 12.5 ns only. The
  bench rounds the half period to 1 ps, so for the 90 MHz grade it applies 11.112 ns for 11.111 ns; the grade's
  timing is signed off at 11.111 ns.
- Release 1.3's clk_dsp insertion delay is 3.733 ns at ss on sign-off's parasitics, in func and capture,
  against the specification's 3.5 ns; release 1.4 meets it for the same slot (3.415 ns). The 1.3 layout is kept
  and rebuilt to its sum, so its row stands in [signoff/pending](signoff/pending) with its cause: the store
  and the top row lie as far from the clk_dsp pin as release 1.0's farthest read flops (1.88 mm), but every trunk
  turns around the banks of the lower row to reach them. Fifteen tree attempts and eight floorplans are recorded
  in [runs/r28_compact_floorplan.rst](runs/r28_compact_floorplan.rst); its skew, 0.580 ns, meets the 0.6 ns.
- On the derivatives the placer puts some SRAM read flops far from their dout0 pins (up to 1452 um in 1.3 and
  1449 um in 1.4, behind three buffers, for the store); the half-cycle read slack, the target, stays at least
  +2.381 ns in 1.3 and +2.221 ns in 1.4.
- The derivatives' grid (1.3 and 1.4 alike) has one met5 strap pair off the pitch at its south edge, which the grid generator adds to
  feed the lane under the lower row; the pin table lists it apart.
- The 90 MHz grade's clk_dsp insertion delay is 3.496 ns at ss against the 3.5 ns limit, on sign-off's
  parasitics (3.498 ns on the flow's extraction, r26); it is the passing figure nearest to its limit.
- The SRAM figures are estimates from typical-only views, and their input edges lie far outside the views'
  tables. The SRAM pin slew limits are checked by the project's SRAM pin report, not by sign-off, because the
  timers take a slew limit on clocks, ports and the design only.
- The sign-off DRC deck did not check metal density.
- The hand-off SPEFs and Liberty views come from the flow's own extraction, whose wire capacitance is about 7%
  above sign-off's, so they are slightly pessimistic ([runs/r13_handoff_review.rst](runs/r13_handoff_review.rst)).
- The router's pin access does not weigh the abstract's obstructions against its pins, so a pin's reach rests on
  the abstract check's clearance test.
- Repeated code that the duplicates tool lists (the test runner scripts, the two register blocks) was not
  refactored.

## Using the repository

The test command, which CI runs, is:

    bash .ci/run

It runs the sign-off command's lock, design, bench, coverage and mutant checks, the same checks on the ECO's
patched copy with the faults of the new bit and of its drop meetings, the grade check, the unit testbenches, the
OCC and four-state reset simulations, the four-state run of the bench, the faults that each of these and the
bench must catch, the mutant proof, and, for release 1.0, the 90 MHz grade and the compact derivatives of 1.3
and 1.4 each, synthesis, the flow through placement, equivalence of the placed netlist with the RTL, the early
sign-off check on the placed design and the floorplan check with its failing copies. It ends with a line
`N passed, N failed`. After preparing the views and the ECO's patched copy it runs nine groups side by side: the
four bench and mutant groups, which hold the longest steps, the four layout groups and the short simulations,
the last five at a lower priority. It took 24 minutes in sequence on 8e33401 (25 steps), 507 s (8.5 minutes) with the groups side by side
and the derivative's steps (31 steps) on 8c11552, beside the release run r30, and 457 s (7.6 minutes) for 36 steps,
release 1.4's among them, on 9e9fc98 beside the release run r33.

Of the compact derivative, CI runs the synthesis of the patched RTL, its placement, equivalence of its placed
netlist with the patched RTL, the early sign-off check of its placed design, and the floorplan check against its
own figures with its six failing copies. CI does not route it; `make signoff` does. Of release 1.4 it runs the
placement, the equivalence proof, the early check and the floorplan check, and compares its committed abstract
with release 1.3's (`make check-pin-compat`), once the patched RTL's synthesis of the 1.3 group is there.

Of the 90 MHz grade, CI runs: the grade check of all five configurations and its failing copies, sign-off's
design and bench checks at 11.111 ns, the grade's synthesis and placement, equivalence of its placed netlist
with the patched RTL, the early sign-off check of its placed design, the floorplan check, and the comparison of
the committed views/1.2 abstract with release 1.1's and its failing copies. CI does not route the grade, and runs
none of sign-off's layout checks on it (timing, DRC, LVS, power, gate simulation, rebuilt views, mutants and
coverage at 11.111 ns), nor the grade's own simulations of its final netlist or its reports: `make signoff` does,
as the release run does.

| Command | What it does |
|---|---|
| `make bench` | every testbench run in Verilator |
| `make unit-tests` | unit testbenches against the model's unit vectors |
| `make synth` | synthesis into build/synth |
| `make layout` | floorplan, scan, placement, clock tree, picture and floorplan check |
| `make route final eco` | routing, the final stage and the ECO stage, whose layout is the final one |
| `make gds` | the GDS, build/flow/7_eco.gds |
| `make views handoff-views` | the hand-off views, the netlist and their SHA-256 sums; `make handoff` copies the views into views/ |
| `make check-abstract` | the LEF abstract against the final layout, read back by the router |
| `make eco-source eco-synth eco-bench` | the ECO's patched copy, its synthesis and its bench |
| `make eco-layout eco-gds eco-views` | the ECO on the release 1.0 routed database, its GDS and views; `make eco-handoff` copies the views into views/1.1 |
| `make eco-own-checks`, `make eco-reports`, `make eco-picture` | the own checks, timing reports and region picture of the ECO layout |
| `make grade90-synth`, `make grade90-place`, `make grade90-equivalence` | the 90 MHz grade's synthesis, placement and the proof of its placed netlist |
| `make grade90-gds grade90-views` | the grade's layout to GDS and views; `make grade90-handoff` copies the views into views/1.2 |
| `make grade90-own-checks`, `make grade90-reports` | the own checks (pin compatibility among them) and timing reports of the grade's layout |
| `make check-pin-compat`, `make test-check-pin-compat` | an abstract against release 1.1's, and the failing copies |
| `make compact-place`, `make compact-equivalence` | the compact derivative's placement and the proof of its placed netlist |
| `make compact-gds compact-views` | the derivative's layout to GDS and views; `make compact-handoff` copies the views into views/1.3 |
| `make compact-own-checks`, `make compact-signoff-checks`, `make compact-reports` | the derivative's own checks, its clock report after its sign-off, and its timing reports |
| `make compact-check-floorplan`, `make compact-test-check-floorplan` | the derivative's floorplan against its own figures, and the failing copies |
| `make compact-b-gds compact-b-views`, `make compact-b-handoff` | release 1.4's layout to GDS and views, and the views into views/1.4; the other `compact-b-*` targets are those of 1.3 |
| `make signoff` | all five layouts to GDS and views, the five sign-off runs and the project's own scripts on each |
| `make clock-report`, `make capture-crossings` | clock and capture reports on the final layout |
| `make check-grade` | each sign-off configuration's design file, mode SDCs, limits and goals against its own grade file |
| `make grade-bench` | sign-off's bench and gate simulation of both layouts at other clk_dsp periods, after `make signoff` |
| `make mutant-proofs` | the proof that seed 1 mutant 28 changes no output of freq_estimator |
| `make bench-four-state` | every testbench run in the four-state simulator |
| `make help-reports` | the timing, SRAM, port and pin reports, pictures and committed summaries |

The clk_dsp period of each build is set once, as `dsp_period_ns` in a grade file:
[constraints/grade.tcl](constraints/grade.tcl) (12.5 ns) for releases 1.0 and 1.1, and
[constraints/grade90/grade.tcl](constraints/grade90/grade.tcl) (11.111 ns) for the 90 MHz grade, whose mode
files set `grade_file` to it and source the shared ones. The OCC, scan and four-state reset simulations and
`make bench` read the grade file that GRADE_FILE names and print the period they ran, and `check-grade-runs`
holds each build's simulation logs to it. When you change the grade, also change
the clk_dsp `period_ns` and `target_ns` in the design file of every configuration that uses it. `make check-grade`
holds each sign-off configuration to its own grade file (constraints/grade.tcl for releases 1.0, 1.1 and
1.3 and 1.4, constraints/grade90/grade.tcl for the 90 MHz grade): the design file and the clk_dsp that each mode SDC creates
must match it, and the clk_dsp period of the specification's limits is a ceiling that the grade must not exceed.
Give `GRADE_SIM_LOGS=CONFIG=PATH` to hold simulation logs to the same period. The unit testbenches in tests/units keep clk_dsp at 12.5 ns and do not read the grade. The top-level
bench is the one that is run at other periods (`make grade-bench`).

`build/` holds every output and is never committed. Make it a link to a folder with room (about 20 GB for a whole
run) before the first build. The layout flow pins its thread count (THREADS = 4), so that a rebuild gives the same
layout and the same GDS. From a clean checkout, `make signoff` took 125 minutes for the five layouts in r33 (93 for four in r30), most of it the DRC decks; it signs off the release layout
and its ECO side by side, then the 90 MHz grade and the compact derivative side by side while the own checks run,
and then release 1.4's derivative, since three sign-off runs at once can outgrow 48 GB (r33 peaked at 36.9 GB).

## Tools

The sign-off command `signoff` (installed on the machine) is the project's sign-off, configured in
[signoff/milnthorpe_demod.toml](signoff/milnthorpe_demod.toml), [signoff/milnthorpe_demod_eco.toml](signoff/milnthorpe_demod_eco.toml),
[signoff/milnthorpe_demod_90.toml](signoff/milnthorpe_demod_90.toml) and
[signoff/milnthorpe_demod_compact.toml](signoff/milnthorpe_demod_compact.toml) and
[signoff/milnthorpe_demod_compact_b.toml](signoff/milnthorpe_demod_compact_b.toml); only SIGNOFF PASS there is signed off.
What a layout misses stands in [signoff/pending](signoff/pending), a row each with its figure and cause; the
project's own clock report reads a row there as open rather than failed. The tools
for synthesis, place and route, four-state simulation and equivalence, with their versions and the step each
one runs, are listed in [tools/README.rst](tools/README.rst). Open tools do the rest: Verilator for the testbench,
OpenROAD for pictures and reports, KLayout for the GDS merge, and what the sign-off command runs. The process kit
is sky130A with sky130_fd_sc_hd and its SRAM macros, from `$PDK_ROOT`.

## Contents

| Path | Content |
|---|---|
| doc/ | the specification, interface, front end, demodulator, design review, integration notes and release notes |
| rtl/ | SystemVerilog, one module per file |
| model/ | the bit-exact reference model |
| tb/, tests/ | the testbench, unit benches, own simulations and the generated vectors in tests/cases |
| constraints/ | SDC for func, shift and capture, the clk_dsp period of 1.0 and 1.1 in grade.tcl, and the 90 MHz grade's mode files, period and synthesis constraints in grade90/ |
| flow/ | the layout flow: the block's stage files and settings, and the library in flow/lib |
| scripts/ | floorplan, clock, capture, grade, report, picture and GDS scripts |
| views/ | the hand-off views of each layout, views/1.3 for the compact derivative, views/1.2 for the 90 MHz grade, views/1.1 for release 1.1 and views/1.0 for 1.0 and 1.0.1, with the SHA-256 sums of the views, netlist, SPEFs and GDS |
| eco/ | the release 1.1 ECO: RTL and bench patches, the layout script and its make includes |
| grade90/ | the 90 MHz grade's design file and make include; its layout settings are flow/grade90.tcl |
| compact/ | the compact derivative's make include; its layout settings are flow/compact.tcl and its macro placement flow/macros_rows.tcl |
| signoff/ | the sign-off configurations of the release layout, the ECO, the 90 MHz grade and the compact derivative, their common settings, the locked limits, and the pending list |
| runs/ | the run table, run records, report excerpts and the pictures |
| tools/ | everything that names the tools |
