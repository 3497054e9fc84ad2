# milnthorpe_demod

milnthorpe_demod is a burst QPSK demodulator for one MF-TDMA carrier group of a regenerative satellite payload.
It takes 12-bit complex samples at 72 Msps, mixes one carrier to baseband, resamples it to four samples per
symbol at up to 16 Msym/s, lands each 512-symbol burst in a ping-pong buffer of eight 512x32 SRAM macros,
picks the timing phase, estimates frequency and phase over the preamble, and tracks phase while it makes 8-bit
soft decisions for the LDPC decoder on a 32-bit AXI4-Stream. A register ring loads its configuration and reads
each burst's frequency and gain back. It is one hard block in sky130hd, placed eight times in the payload
processor.

<img src="runs/handshake_full_layout.png" alt="Release 1.8, full slot" width="480">

Release 1.8 in the full slot, 2984.48 x 2388.16 um: the eight burst-buffer macros in two rows, the estimator's
store to the east, the front end in the west and the core logic in the south strip. The other two 1.8 layouts
are runs/handshake_90_layout.png and runs/handshake_compact_layout.png.

## Releases

Each slot has one current release. Every release's history and figures are in
[doc/release_notes.rst](doc/release_notes.rst), the placement rules in [doc/integration.rst](doc/integration.rst).

| Slot | Current release | Commit | Sign-off | Views |
|---|---|---|---|---|
| Full slot, clk_dsp 80 MHz | 1.8, release 1.7's function with the handshakes mended, 64.28 mW | 3e4aa0c | r52: SIGNOFF PASS | views/1.8/full |
| Full slot, clk_dsp 90 MHz | 1.8, the same at the grade's clock, 66.20 mW | 3e4aa0c | r52: SIGNOFF PASS | views/1.8/grade90 |
| Compact slot, clk_dsp 80 MHz | 1.8, the same as an ECO on release 1.7's compact derivative, 65.34 mW | f309b80 | r53: SIGNOFF PASS | views/1.8/compact |

Release 1.8 supersedes release 1.7 in all three slots. It mends four faults that every earlier release has: a
configuration written while a schedule word was still waiting, armed or on its way as a start bit (STATUS.idle
read 1 too early), and three handshakes whose held data a reset of the holding side cleared while the other
side could still take them. The full slot and the grade are made again from synthesis with the settings of the
layout that 1.7 was built on; the compact derivative is a functional ECO on release 1.7's routed compact
derivative, whose clock tree it keeps (handshake/eco.tcl, runs/r53_handshake_compact_eco.rst). Each keeps release
1.7's die, pins and met5 straps (`make check-pin-compat` against 1.7's abstract: 134 of 134 items the same).
Releases 1.0 and 1.2 to 1.6 stay as they are and build with `make signoff`, and release 1.7's compact derivative
builds there as the base of 1.8's. Release 1.1's metal-only ECO (eco/layout.mk, eco/status_dropped.tcl) and
release 1.7's full and grade ECOs (eco/burst_report/) stay in the tree for their releases, outside `make signoff`
and CI; they build at commit f399b59. The compact layout of 1.8 made from synthesis (flow/handshake_compact.tcl,
runs r50 and r52) stays in the tree, outside the build and CI; it builds with `make handshake-compact-*` at commit
35f7889.

## Targets and results

Each figure names its run: r52 for the full slot and the grade, r53 for the compact derivative; records are in
[runs/](runs/runs.rst). Timing, clock and port figures are at ss on
sign-off's parasitics, hold at ff. Figures that rest on the SRAM views are estimates: the kit gives typical
views only. The specification is [doc/specification.rst](doc/specification.rst); the grade differs in its
clk_dsp period, the compact derivative in its outline, keep-out and utilization.

| Target | Specification | 1.8 full, 80 MHz | 1.8 grade, 90 MHz | 1.8 compact |
|---|---|---|---|---|
| Setup, every clock and mode | slack at least 0 | +0.719, shift +3.435 ns | +0.307, shift +2.745 ns | +0.285, shift +4.513 ns |
| Hold, every mode | slack at least 0 | +0.063, shift +0.034 ns | +0.102 ns | +0.119 ns |
| Port budgets | inputs 6.5 / 6.0 / 5.5 / 40 ns, outputs 5.0 / 60 ns | +0.803 setup (m_axis_tready), +0.064 hold ns | +0.308 (sched_data), +0.151 ns | +0.289 (sched_valid), +0.156 ns |
| Insertion delay, port through the OCC | at most 3.5 ns | clk_dsp 3.367, clk_smp 3.162 ns | 3.414, 3.292 ns | 3.492, 3.196 ns |
| Skew within clk_dsp, within clk_smp | at most 0.6 ns | 0.517, 0.448 ns | 0.590, 0.542 ns | 0.493, 0.382 ns |
| Registers about the mean scan_clk arrival, shift | within 1.2 ns | -0.324 / +0.314 ns | -0.334 / +0.320 ns | -0.324 / +0.321 ns |
| Die, pins and straps | release 1.7's | 134 of 134 | 134 of 134 | 134 of 134 |
| Static IR drop, 4 mW a SRAM | at most 3% per rail | 0.090% (1.63 mV) | 0.085% (1.52 mV) | 0.068% (1.23 mV) |
| Tracker rate on the workload | at most 4.0 cycles per symbol | 4.000 | 4.000 | 4.000 |
| DRC, LVS, antennas, routing | clean | clean | clean | clean |
| Half-cycle SRAM read slack | above 0 | at least +2.751 ns | at least +2.078 ns | at least +2.551 ns |
| SRAM pin slew, clock and other pins | 0.25 and 1.5 ns | 0.121 and 1.124 ns | 0.121 and 1.447 ns | 0.114 and 1.257 ns |
| SRAM gate enables | slack above 0 | +4.925 setup, +0.418 hold ns | +3.167, +0.465 ns | +5.416, +0.759 ns |
| Mutants caught, all and control logic | 85% of 30, 70% of 20 | 93% (28), 100% (20) | 93%, 100% | 93%, 100% |
| Line and branch coverage | 90% each | 99.3%, 99.2% | 99.3%, 99.2% | 99.3%, 99.2% |
| OCC pulses, 16 trigger phases | two clean pulses | 70 of 70 on its netlist | 70 of 70 | 70 of 70 |
| clk_smp and clk_dsp paths in capture | timed or cut | 9,667 pairs, worst +1.514 ns | 9,210 pairs, worst +1.296 ns | 9,273 pairs, worst +1.248 ns |
| Scan flush | every chain | 8 chains, 7,208 flops | 8 chains | 8 chains |
| SRAM clocked only in access cycles | no idle edge, no clk1 edge, the workload's accesses | 10,496 clk0 edges in 25,692 cycles, none on clk1 | 10,496, none on clk1 | 10,496, none on clk1 |
| Power on the workload, estimate | at most 72.0 / 76.8 / 71.8 mW | 64.28 mW (1.7: 65.23) | 66.20 mW (1.7: 67.23) | 65.34 mW (1.7: 65.30) |

Every power figure holds 36 mW that the drop analysis adds, 4 mW to each of the nine SRAMs, and that no design
change moves ([runs/r34_power_breakdown.rst](runs/r34_power_breakdown.rst)).

## Closed and open

Closed for release 1.8: the handshake mend with a bench case for each fault that fails on release 1.7's RTL
and a unit test of the ring node (r51), all three layouts with SIGNOFF PASS in their own configurations (r52 for
the full slot and the grade, r53 for the compact derivative), every target in the table above, and the
interface, demodulator and sign-off wording of doc/interface.rst, doc/demodulator.rst and
signoff/milnthorpe_demod.common.toml. Open:

- The project's equivalence target gives no verdict on the compact derivative's ECO netlist (1,100 registers
  without a partner by the synthesis stage files), so it is not kept for that layout; sign-off's equiv and rtl
  checks prove the netlist (r53). CI does not build the compact derivative, which needs release 1.6's compact
  layout and 1.7's ECO on it; it compares the committed abstract with 1.7's.
- Release 1.7's release run was never made; its full and grade ECOs leave `make signoff` with this release, and
  its compact derivative is built there only as the base of 1.8's. Review case M1 of
  [doc/design_review.rst](doc/design_review.rst) stays open with it. `make signoff` for release 1.8, ten
  layouts from a clean checkout, has not been run as one command either: each 1.8 layout was built and signed
  off on its own (r50, r52, r53).
- Release 1.3's clk_dsp insertion delay, 3.733 ns against 3.5 ns, stays in [signoff/pending](signoff/pending);
  so do release 1.7's two, 3.504 and 3.510 ns. 1.4 and 1.8 take those slots.
- Mutant survivors of sign-off's draw: 20 and 28 on the 1.8 RTL. Mutant 20 holds the store selected in every
  cycle; its extra reads reach no output, and the gating check catches it on a copy of the RTL (`make
  test-gating-check`).
- Bench weaknesses (r51): the words counter's two saturation branches are never reached (coverage misses
  burst_writer lines 144 and 147 of the copy); the cycles in which a start bit crosses the sample FIFO, and words
  that end as passed, ignored or dropped after run is cleared, have no case of their own; some of the new
  checks pass on release 1.7 as well. The twelve runs take 39.2 s together, against sign-off's guidance of 40 s.
- The four-state bench (`make bench-four-state`) plays each run's first case, not the cases chained after it
  with `+then=`, so neither 1.7's nor 1.8's own cases.
- The workload never reads phases 0, 1 and 3 of the banks, so the bench passes with one of those macros never
  clocked; the gating check catches it.
- The placer puts some SRAM read flops far from dout0 (up to 1,299 um on the full slot); the half-cycle read
  slack, the target, holds.
- The compact derivative has one off-pitch met5 strap pair at the south edge, listed apart in its pin table.
- The bench runs at 10.0 to 12.5 ns on 1.0 and 1.1, at 11.111 ns on the grades and at 12.5 ns on the other
  layouts; the unit benches at 12.5 ns only.
- SRAM power and timing are estimates from typical-only views, which charge a deselected edge as much as an
  access. SRAM pin slews are checked by the project's report (`make sram-pins`), not by sign-off.
- No metal density check; hand-off SPEF and Liberty come from the flow's extraction (about 7% pessimistic);
  pin access rests on the abstract check's clearance test; the duplicates tool's repeats are not refactored.

## Build and test

The test command, which CI runs, is:

    bash .ci/run

It runs sign-off's lock, design, bench, coverage and mutant checks on the RTL and on the patched copies of 1.1,
1.7 and 1.8, the own simulations and the faults each must catch, and for 1.0, 1.2 to 1.6 and the 1.8 full and
grade layouts synthesis, placement, equivalence of the placed netlist, the early sign-off check and the floorplan
check, the pin comparison of the committed abstracts (the 1.8 compact derivative's among them), and the gating
check on the placed netlists of 1.5, 1.6 and 1.8. For 1.7 and 1.8 it synthesizes the patched RTL at both
constraint sets and proves each netlist against it, and for 1.8 it runs the handshake cases on release 1.7's
RTL, where each must fail, and the ring node's unit test on both. The 1.8 compact derivative, an ECO on release
1.7's routed layout, is not built by CI. It ends with `N passed, N failed`: 88 of 88 in 1225 s on 04dc67d, from a
clean clone with HOME unset on an idle machine (1.7: 65 of 65 in 806 s on d00737b). The longest steps are
sign-off's function checks on the RTL and on the patched copies, 806 to 864 s.

`make signoff` builds the ten layouts of releases 1.0, 1.2 to 1.6 and 1.8 to GDS and views, with release 1.7's
compact derivative as the base of 1.8's, three at a time,
signs each off with its own configuration in signoff/, two at a time, and runs the project's own checks on
each (r44, for eight layouts: 157 minutes on 15 cores at a peak of 34.8 GB). Make build/ a link to a folder
with about 40 GB free first. The layout flow pins its thread count (THREADS = 4), so a rebuild gives the same
GDS; release 1.7's compact derivative, rebuilt as the base of 1.8's, gave every committed sum of views/1.7/compact
(r53).

| Command | What it does |
|---|---|
| `make bench`, `make unit-tests` | the top testbench in Verilator, the unit testbenches |
| `make handshake-bench`, `make handshake-bench-before` | 1.8's bench on its patched copy, and its handshake cases on 1.7's RTL, where each must fail |
| `make handshake-unit`, `make handshake-unit-before` | the ring node's hold across a ring reset, on 1.8's and on 1.7's ring node |
| `make handshake-full-gds handshake-full-views` | release 1.8's full-slot layout to GDS and views (handshake/); likewise `handshake-90-*` |
| `make handshake-compact-gds handshake-compact-views` | release 1.8's compact derivative, the ECO on release 1.7's, to GDS and views; `handshake-compact-patch` writes the ECO's patch |
| `make handshake-full-own-checks`, `-signoff-checks`, `-reports`, `-pictures` | its own checks, clock report, timing reports and pictures |
| `make burst-report-bench`, `make burst-report-bench-broken` | 1.7's bench on its patched copy, and its twelve faults |
| `make low-power-gds`, `make low-power-90-gds`, `make low-power-compact-gds` | releases 1.5 and 1.6 (low_power/, low_power_slots/) |
| `make gds views`, `make grade90-gds`, `make compact-b-gds` | releases 1.0, 1.2 and 1.4 (grade90/, compact/) |
| `make check-pin-compat` | an abstract against a released one: die, keep-out, pins and straps |
| `make signoff` | every layout of the build, sign-off and own check |
| `make help`, `make help-reports` | every other target |

## Tools

The sign-off command `signoff`, installed on the machine, is the project's sign-off, configured in
[signoff/](signoff/) for each layout; only SIGNOFF PASS is signed off, and what a layout misses stands in
signoff/pending. The tools for synthesis, place and route, four-state simulation and equivalence, with their
versions and the step each runs, are in [tools/README.rst](tools/README.rst). Open tools do the rest:
Verilator for the testbench, OpenROAD for pictures and reports, KLayout for the GDS merge, and what the
sign-off command runs. The process kit is sky130A with sky130_fd_sc_hd and its SRAM macros, from `$PDK_ROOT`.
