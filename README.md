# milnthorpe_demod

milnthorpe_demod is a burst QPSK demodulator for one MF-TDMA carrier group of a regenerative satellite payload.
It takes 12-bit complex samples at 72 Msps, mixes one carrier to baseband, resamples it to four samples per
symbol at up to 16 Msym/s, lands each 512-symbol burst in a ping-pong buffer of eight 512x32 SRAM macros,
picks the timing phase, estimates frequency and phase over the preamble, and tracks phase while it makes 8-bit
soft decisions for the LDPC decoder on a 32-bit AXI4-Stream. A register ring loads its configuration. It is
one hard block in sky130hd, placed eight times in the payload processor.

<img src="runs/low_power_layout.png" alt="Release 1.5, routed" width="480">

Release 1.5, routed: 2984.48 x 2388.16 um, the two burst-buffer banks in two rows of four, the estimator's
store east of them and the process monitor's keep-out in the northeast corner. The pictures of release 1.6's
layouts are runs/low_power_90_layout.png and runs/low_power_compact_layout.png.

## Releases

Each slot has one current release. Every release's history and figures are in
[doc/release_notes.rst](doc/release_notes.rst), the placement rules in [doc/integration.rst](doc/integration.rst).

| Slot | Current release | Commit | Sign-off | Views |
|---|---|---|---|---|
| Full slot, clk_dsp 80 MHz | 1.5, each SRAM clocked only when accessed, 65.2 mW | 95e483d | r36, r44: SIGNOFF PASS | views/1.5 |
| Full slot, clk_dsp 90 MHz | 1.6, the 90 MHz grade with 1.5's SRAM clock gating, 67.2 mW | 02421e8 | r40, r44: SIGNOFF PASS | views/1.6/grade90 |
| Compact slot, clk_dsp 80 MHz | 1.6, the compact derivative with 1.5's SRAM clock gating, 65.3 mW | 02421e8 | r40, r44: SIGNOFF PASS | views/1.6/compact |

Release 1.6 supersedes 1.2 (109.8 mW) in the 90 MHz slot and 1.4 (102.7 mW) in the compact slot; both stay as
they are and rebuild to their GDS sums, as do 1.0, 1.1, 1.3 and 1.5. Each layout has the die, pins and met5
straps of the release it replaces (`make check-pin-compat`: the grade and 1.5 against views/1.1, the compact
derivative against views/1.4, 134 of 134 items the same each), so a floorplan made for that release takes it as
it is. The release run r44, `make signoff` from a clean checkout of ae05bbd (02421e8's build inputs), rebuilt
all eight layouts to every committed GDS and view sum and signed off each of them with its own checks: SIGNOFF
PASS for all eight configurations ([runs/r44_release.rst](runs/r44_release.rst)).

## Targets and results

Each figure names its run; records are in [runs/](runs/runs.rst). Timing, clock and port figures are at ss on
sign-off's parasitics, hold at ff. Figures that rest on the SRAM views are estimates: the kit gives typical
views only. The specification is [doc/specification.rst](doc/specification.rst); the grade differs in its
clk_dsp period, the compact derivative in its outline, keep-out and utilization.

| Target | Specification | 1.5 (r36) | 1.6 grade, 90 MHz (r40) | 1.6 compact (r40) |
|---|---|---|---|---|
| Setup, every clock and mode | slack at least 0 | +0.569, shift +3.469 ns | +0.309, shift +3.165 ns | +0.812, shift +4.721 ns |
| Hold, every mode | slack at least 0 | +0.072, shift +0.040 ns | +0.097 ns | +0.110 ns |
| Port budgets | inputs 6.5 / 6.0 / 5.5 / 40 ns, outputs 5.0 / 60 ns | +1.223 ns setup (m_axis_tready), +0.073 ns hold (r41) | +0.808, +0.133 ns | +1.109, +0.156 ns |
| Insertion delay, port through the OCC | at most 3.5 ns | clk_dsp 3.466, clk_smp 3.201 ns | 3.478, 3.203 ns | 3.481, 3.196 ns |
| Skew within clk_dsp, within clk_smp | at most 0.6 ns | 0.546, 0.420 ns | 0.442, 0.527 ns | 0.488, 0.385 ns |
| Registers about the mean scan_clk arrival, shift | within 1.2 ns | -0.336 / +0.343 ns | -0.456 / +0.337 ns | -0.319 / +0.317 ns |
| Die area | at most 7,127,416 um2 | 7,127,416 um2, 1.1's | 7,127,416 um2, 1.1's | 5,342,224 um2, 1.4's |
| Starting utilization | 45% | 45.4% after placement repair | 45.5% | 62.7%, the compact rule |
| Static IR drop, 4 mW a SRAM | at most 3% per rail | 0.083% (1.49 mV) | 0.074% (1.33 mV) | 0.068% (1.23 mV) |
| Tracker rate on the workload | at most 4.0 cycles per symbol | 4.000 | 4.000 | 4.000 |
| DRC, LVS, antennas, routing | clean | clean | clean | clean |
| Half-cycle SRAM read slack | above 0 | at least +3.273 ns | at least +1.982 ns | at least +2.550 ns |
| SRAM pin slew, clock and other pins | 0.25 and 1.5 ns | 0.121 and 0.998 ns | 0.123 and 1.209 ns | 0.114 and 1.248 ns |
| SRAM gate enables | slack above 0 | +5.334 setup, +0.516 hold ns | +2.605, +0.476 ns | +5.514, +0.768 ns |
| Mutants caught, all and control logic | 85% of 30, 70% of 20 | 90% (27), 100% (20) | 90%, 100% | 90%, 100% |
| Line and branch coverage | 90% each | 99.6%, 99.5% | 99.6%, 99.5% | 99.6%, 99.5% |
| OCC pulses, 16 trigger phases | two clean pulses | 70 of 70 on its netlist | 70 of 70 | 70 of 70 |
| clk_smp and clk_dsp paths in capture | timed or cut | 9,666 pairs, worst +1.427 ns | 9,204 pairs, worst +1.476 ns | 9,206 pairs, worst +1.263 ns |
| Scan flush | every chain | 8 chains | 8 chains | 8 chains |
| SRAM clocked only in access cycles | no idle edge, no clk1 edge, the workload's accesses | 10,496 clk0 edges, none on clk1 | 10,496 in 28,380 cycles, none on clk1 | 10,496 in 25,460 cycles, none on clk1 |
| Power on the workload, estimate | 1.5: at most 72.0; 1.6: 76.8 and 71.8 mW | 65.2 mW (29.2 mW the design's) | 67.2 mW (31.2 mW the design's) | 65.3 mW (29.3 mW the design's) |

Every power figure holds 36 mW that the drop analysis adds, 4 mW to each of the nine SRAMs, and that no design
change moves; the design sets the rest ([runs/r34_power_breakdown.rst](runs/r34_power_breakdown.rst),
[runs/r38_power_breakdown.rst](runs/r38_power_breakdown.rst)). Clock and port figures of 1.5 other than the
port row come from the reports of r36; the port row is r41's, with the reports corrected.

## Closed and open

Closed for release 1.6: the power goals of both layouts, every target in the table above, the review cases
H1 to H3 and Q1 to Q5 ([doc/design_review.rst](doc/design_review.rst)), and the release run r44 with every
layout signed off; what each earlier release closed is in the release notes. Open:

- Release 1.3's clk_dsp insertion delay, 3.733 ns against 3.5 ns, stays in [signoff/pending](signoff/pending)
  with its causes from run r31's breakdown. 1.4 and now 1.6 take the slot.
- Mutant survivors of sign-off's draw: 7 and 29 on every layout of 1.1's function, and 20 on 1.5 and both 1.6
  layouts, which holds the store selected in every cycle. Its extra reads reach no output, so the locked bench
  cannot see it; the gating check now catches it on a copy of the RTL (`make test-gating-check`). Survivors of
  other seeds' draws: 28 and 32 (r20). No mutant of sign-off's draw falls on the ECO's new lines; seven fault
  patches stand in (`make eco-bench-broken`).
- The workload never reads phases 0, 1 and 3 of the banks, so the bench passes with one of those macros never
  clocked; the gating check catches it.
- The project's port report reads output ports about 0.195 ns below sign-off (m_axis_tdata on 1.5: +2.084
  against +2.279 ns): the place-and-route tool's timer takes a reference pin's early arrival for an output
  delay. Its input figures, and every worst path of the worst-path report, agree with sign-off's within 4 ps
  since the reports read sign-off's parasitics first (r41); the earlier +0.002 ns against "+0.290 ns" on
  scan_in[4] was that loading order, and sign-off's figure for the path is +0.040 ns.
- Nearest to a limit: the 1.6 grade's clk_dsp insertion, 3.478 ns (the 1.6 compact derivative's 3.481 ns). The 1.6 layouts hold their
  clock targets with an ECO delay buffer in front of the two earliest clk_dsp branches (r39).
- The placer puts some SRAM read flops far from dout0 (up to 1204 um on the 1.6 grade, 1420 um on the 1.6
  compact derivative); the half-cycle read slack, the target, holds.
- The compact derivatives have one off-pitch met5 strap pair at the south edge, listed apart in their pin table.
- CI's negative proof that a CORDIC mutant has a counterexample (`make mutant-proof-broken`) came out undecided
  once, on a machine running about 25 threads on 15 cores, and passed on an idle one (r43): it depends on the
  solver finishing within its limits.
- The bench runs at 10.0 to 12.5 ns on 1.0 and 1.1, at 11.111 ns on the grades and at 12.5 ns on the other
  layouts; the unit benches at 12.5 ns only.
- SRAM power and timing are estimates from typical-only views, which charge a deselected edge as much as an
  access. SRAM pin slews are checked by the project's report (`make sram-pins`), not by sign-off.
- No metal density check; hand-off SPEF and Liberty come from the flow's extraction (about 7% pessimistic);
  pin access rests on the abstract check's clearance test; the duplicates tool's repeats are not refactored.

## Build and test

The test command, which CI runs, is:

    bash .ci/run

It runs sign-off's lock, design, bench, coverage and mutant checks on the RTL and on the ECO's patched copy,
the own simulations and the faults each must catch, and for 1.0, 1.2 to 1.5 and both 1.6 layouts synthesis,
placement, equivalence of the placed netlist, the early sign-off check and the floorplan check, the pin
comparison of the committed abstracts, and the gating check on the placed netlists of 1.5 and 1.6 with its
failing copies. It ends with `N passed, N failed` (57 of 57 in 541 s on ae05bbd beside r44's builds; 56 of 57 in
1291 s on 02421e8 on a loaded machine in r43, where the solver left one negative proof undecided). CI does not
route.

`make signoff` builds all eight layouts to GDS and views, three at a time, signs each off with its own
configuration in signoff/, two at a time, and runs the project's own checks on each: 157 minutes on 15 cores
in r44, at a peak of 34.8 GB in use, the builds 15.5 minutes of it (r37: 166 minutes for six layouts, 32 GB).
Make build/ a link to a folder with about 35 GB free first. The layout flow pins its thread count (THREADS = 4), so a
rebuild gives the same GDS.

| Command | What it does |
|---|---|
| `make bench`, `make unit-tests` | the top testbench in Verilator, the unit testbenches |
| `make low-power-90-gds low-power-90-views` | release 1.6's 90 MHz grade to GDS and views (low_power_slots/) |
| `make low-power-compact-gds low-power-compact-views` | release 1.6's compact derivative to GDS and views |
| `make low-power-90-own-checks`, `make low-power-90-reports` | the grade's own checks, the gating check among them, and its timing reports (likewise `low-power-compact-*`) |
| `make low-power-gds low-power-views` | release 1.5 to GDS and views (low_power/low_power.mk) |
| `make gating-check GATING_NETLIST=...` | SRAM clock edges and accesses on the workload |
| `make gds views`, `make eco-layout eco-gds` | release 1.0, and release 1.1's metal-only ECO of it |
| `make grade90-gds`, `make compact-b-gds` | releases 1.2 and 1.4 (grade90/, compact/) |
| `make check-pin-compat` | an abstract against a released one: die, keep-out, pins and straps |
| `make signoff` | every layout, sign-off and own check |
| `make help`, `make help-reports` | every other target |

## Tools

The sign-off command `signoff`, installed on the machine, is the project's sign-off, configured in
[signoff/](signoff/) for each layout; only SIGNOFF PASS is signed off, and what a layout misses stands in
signoff/pending. The tools for synthesis, place and route, four-state simulation and equivalence, with their
versions and the step each runs, are in [tools/README.rst](tools/README.rst). Open tools do the rest:
Verilator for the testbench, OpenROAD for pictures and reports, KLayout for the GDS merge, and what the
sign-off command runs. The process kit is sky130A with sky130_fd_sc_hd and its SRAM macros, from `$PDK_ROOT`.
