# milnthorpe_demod

milnthorpe_demod is a burst QPSK demodulator for one MF-TDMA carrier group of a regenerative satellite payload.
It takes 12-bit complex samples at 72 Msps, mixes one carrier to baseband, resamples it to four samples per
symbol at up to 16 Msym/s, lands each 512-symbol burst in a ping-pong buffer of eight 512x32 SRAM macros,
picks the timing phase, estimates frequency and phase over the preamble, and tracks phase while it makes 8-bit
soft decisions for the LDPC decoder on a 32-bit AXI4-Stream. A register ring loads its configuration. It is
one hard block in sky130hd, placed eight times in the payload processor.

<img src="runs/low_power_layout.png" alt="Release 1.5, routed" width="480">

Release 1.5, routed: 2984.48 x 2388.16 um, the two burst-buffer banks in two rows of four, the estimator's
store east of them and the process monitor's keep-out in the northeast corner.

## Releases

Each slot has one current release. Every release's history and figures are in
[doc/release_notes.rst](doc/release_notes.rst), the placement rules in [doc/integration.rst](doc/integration.rst).

| Slot | Current release | Commit | Sign-off | Views |
|---|---|---|---|---|
| Full slot, clk_dsp 80 MHz | 1.5, each SRAM clocked only when accessed, 65.2 mW | 95e483d | r36, SIGNOFF PASS | views/1.5 |
| Full slot, clk_dsp 90 MHz | 1.2, the 90 MHz grade | 8e33401 | r24, SIGNOFF PASS | views/1.2 |
| Compact slot, clk_dsp 80 MHz | 1.4, the compact derivative | 9e9fc98 | r32, SIGNOFF PASS | views/1.4 |

Releases 1.5, 1.1 and 1.2 share the full slot's die, pins and met5 straps (`make check-pin-compat`: 134 of 134
items the same), so any of them can stand in it. Release 1.1 (642fb1e, r15, 103.4 mW) stays as it is and
rebuilds to its GDS sum; 1.5 has its function and draws 37% less. Release 1.3 keeps rebuilding with its one
pending item; 1.4 supersedes it. The release run r37, `make signoff` from a clean checkout of 95e483d, built all
six layouts to SIGNOFF PASS and reproduced every committed GDS and view sum ([runs/r37_release.rst](runs/r37_release.rst)).

## Targets and results

Each figure names its run; records are in [runs/](runs/runs.rst). Timing, clock and port figures are at ss on
sign-off's parasitics, hold at ff. Figures that rest on the SRAM views are estimates: the kit gives typical
views only. The specification is [doc/specification.rst](doc/specification.rst); 1.2 differs in its clk_dsp
period, 1.4 in its outline, keep-out and utilization.

| Target | Specification | 1.5 (run) | 1.2, 90 MHz (run) | 1.4, compact (run) |
|---|---|---|---|---|
| Setup, every clock and mode | slack at least 0 | +0.569, shift +3.469 ns (r36) | +0.915, shift +2.191 ns (r24) | +0.704, shift +3.724 ns (r32) |
| Hold, every mode | slack at least 0 | +0.072, shift +0.040 ns (r36) | +0.100 ns (r24) | +0.089 ns (r32) |
| Port budgets | inputs 6.5 / 6.0 / 5.5 / 40 ns, outputs 5.0 / 60 ns | +1.038 ns setup (m_axis_tready), +0.081 ns hold (r36 layout) | +1.093, +0.135 ns (r24) | +0.609, +0.092 ns (r32) |
| Insertion delay, port through the OCC | at most 3.5 ns | clk_dsp 3.466, clk_smp 3.201 ns (r36 layout) | 3.498, 3.456 ns (r24) | 3.415, 3.027 ns (r32) |
| Skew within clk_dsp, within clk_smp | at most 0.6 ns | 0.546, 0.420 ns (r36 layout) | 0.578, 0.553 ns (r24) | 0.507, 0.436 ns (r32) |
| Registers about the mean scan_clk arrival, shift | within 1.2 ns | -0.336 / +0.343 ns (r36 layout) | -0.300 / +0.286 ns (r24) | -0.426 / +0.383 ns (r32) |
| Die area | at most 7,127,416 um2 | 7,127,416 um2, 1.1's (r36) | 7,127,416 um2 (r24) | 5,342,224 um2, its own rule (r32) |
| Starting utilization | 45% | 45.4% after placement repair (r36 layout) | 45.4% (r24) | 62.7%, its own rule (r32) |
| Static IR drop, 4 mW a SRAM | at most 3% per rail | 0.083% (1.49 mV) (r36) | 0.079% (r24) | 0.075% (r32) |
| Tracker rate on the workload | at most 4.0 cycles per symbol | 4.000 (r36) | 4.000 (r24) | 4.000 (r32) |
| DRC, LVS, antennas, routing | clean | clean (r36) | clean (r24) | clean (r32) |
| Half-cycle SRAM read slack | above 0 | at least +3.273 ns (r36 layout) | +1.874 ns (r24) | +2.221 ns (r32) |
| SRAM pin slew, clock and other pins | 0.25 and 1.5 ns | 0.121 and 0.998 ns (r36 layout) | 0.137, 1.135 ns (r24) | 0.154, 1.283 ns (r32) |
| Mutants caught, all and control logic | 85% of 30, 70% of 20 | 90% (27), 100% (20) (r36) | 90%, 100% (r24) | 90%, 100% (r32) |
| Line and branch coverage | 90% each | 99.6%, 99.5% (r36) | 99.6%, 99.5% (r24) | 99.6%, 99.5% (r32) |
| OCC pulses, 16 trigger phases | two clean pulses | 70 of 70 on its netlist (r36 layout) | 70 of 70 (r24) | 70 of 70 (r32) |
| clk_smp and clk_dsp paths in capture | timed or cut | 9,666 pairs, worst +1.427 ns (r36 layout) | 9,168 pairs (r24) | 8,834 pairs (r32) |
| Scan flush | every chain | 8 chains (r36 layout) | 8 chains (r24) | 8 chains (r32) |
| SRAM clocked only in access cycles | no idle edge, no clk1 edge | 10,496 clk0 edges, all in access cycles, none on clk1 (r36 layout) | every cycle, both ports | every cycle, both ports |
| Power on the workload, estimate | 1.5: at most 72.0 mW | 65.2 mW, of which 36 mW the drop analysis's and 29.2 mW the design's (r36) | 109.8 mW (r24) | 102.7 mW (r32) |

Every power figure holds 36 mW that the drop analysis adds, 4 mW to each of the nine SRAMs, and that no design
change moves; the design sets the rest (1.1: 67.4 of 103.4 mW, [runs/r34_power_breakdown.rst](runs/r34_power_breakdown.rst)).

## Closed and open

Closed for release 1.5: the power goal (65.2 mW against at most 72.0 mW), every target in the table above,
and the review cases F1 to F3 and P1 to P4 ([doc/design_review.rst](doc/design_review.rst)); what each earlier
release closed is in the release notes. Open:

- Release 1.3's clk_dsp insertion delay, 3.733 ns against 3.5 ns, stays in [signoff/pending](signoff/pending)
  with its causes from run r31's breakdown: the OCC mux's 22 loads, the latest tree buffer's 0.352 pF and the
  coupling of the top clock nets. 1.4 removes them for the same slot.
- Mutant survivors, each argued in the release notes: in 1.5's draw 7, 29 (as in 1.1's) and 20, which holds the
  store selected in every cycle; its extra reads reach no output, so only the power and `make gating-check`
  see it. Survivors of other seeds' draws: 28 and 32 (r20). No mutant of sign-off's draw falls on the ECO's new
  lines; seven fault patches stand in (`make eco-bench-broken`).
- The workload never reads phases 0, 1 and 3 of the banks, so the bench passes with one of those macros never
  clocked; only the gating check catches that (`make test-gating-check`).
- On 1.5 the project's worst-path report reads the hold of scan_in[4] into the ring node in shift at ff as
  +0.002 ns, where sign-off reads +0.290 ns for the same path (and +0.040 ns at the least in shift); the cause is
  not established, so the report's port hold figures in shift stand below sign-off's. Nearest to a limit among
  sign-off's figures: the 90 MHz grade's clk_dsp insertion, 3.498 ns.
- The placer puts some SRAM read flops far from dout0 (up to 1096 um in 1.5, 1449 um in 1.4); the half-cycle
  read slack, the target, holds.
- The compact derivatives have one off-pitch met5 strap pair at the south edge, listed apart in their pin table.
- The bench runs at 10.0 to 12.5 ns on 1.0 and 1.1, and at 12.5 ns only on 1.3 to 1.5; the unit benches at
  12.5 ns only.
- SRAM power and timing are estimates from typical-only views, which charge a deselected edge as much as an
  access. SRAM pin slews are checked by the project's report (`make sram-pins`), not by sign-off.
- No metal density check; hand-off SPEF and Liberty come from the flow's extraction (about 7% pessimistic);
  pin access rests on the abstract check's clearance test; the duplicates tool's repeats are not refactored.

## Build and test

The test command, which CI runs, is:

    bash .ci/run

It runs sign-off's lock, design, bench, coverage and mutant checks on the RTL and on the ECO's patched copy,
the own simulations and the faults each must catch, and for 1.0, 1.2, 1.3, 1.4 and 1.5 synthesis, placement,
equivalence of the placed netlist, the early sign-off check and the floorplan check, the pin comparison of the
committed abstracts, and 1.5's gating check on its placed netlist. It ends with `N passed, N failed`
(43 steps in 624 s on 95e483d, against 36 in 457 s on 9e9fc98, each beside a release run). CI does not route.

`make signoff` builds all six layouts to GDS and views, signs each off with its own configuration in
signoff/, two at a time, and runs the project's own checks on each (166 minutes for six layouts in r37, at a
peak of 32 GB). Make build/ a link to a folder with about 25 GB free first. The layout flow
pins its thread count (THREADS = 4), so a rebuild gives the same GDS.

| Command | What it does |
|---|---|
| `make bench`, `make unit-tests` | the top testbench in Verilator, the unit testbenches |
| `make low-power-gds low-power-views` | release 1.5 to GDS and views (low_power/low_power.mk) |
| `make low-power-own-checks`, `make low-power-reports` | 1.5's own checks, the gating check among them, and its timing reports |
| `make gating-check GATING_NETLIST=...` | SRAM clock edges against access cycles on the workload |
| `make gds views`, `make eco-layout eco-gds` | release 1.0, and release 1.1's metal-only ECO of it |
| `make grade90-gds`, `make compact-b-gds` | the 90 MHz grade and release 1.4 (grade90/, compact/) |
| `make check-pin-compat` | an abstract against release 1.1's: die, keep-out, pins and straps |
| `make signoff` | every layout, sign-off and own check |
| `make help`, `make help-reports` | every other target |

## Tools

The sign-off command `signoff`, installed on the machine, is the project's sign-off, configured in
[signoff/](signoff/) for each layout; only SIGNOFF PASS is signed off, and what a layout misses stands in
signoff/pending. The tools for synthesis, place and route, four-state simulation and equivalence, with their
versions and the step each runs, are in [tools/README.rst](tools/README.rst). Open tools do the rest:
Verilator for the testbench, OpenROAD for pictures and reports, KLayout for the GDS merge, and what the
sign-off command runs. The process kit is sky130A with sky130_fd_sc_hd and its SRAM macros, from `$PDK_ROOT`.
