# milnthorpe_demod

milnthorpe_demod is a burst QPSK demodulator for one MF-TDMA carrier group of a regenerative satellite payload.
It takes 12-bit complex samples at 72 Msps, mixes one carrier to baseband, resamples it to four samples per
symbol at up to 16 Msym/s, lands each 512-symbol burst in a ping-pong buffer of eight 512x32 SRAM macros,
picks the timing phase, estimates frequency and phase over the preamble, and tracks phase while it makes 8-bit
soft decisions for the LDPC decoder on a 32-bit AXI4-Stream. A register ring loads its configuration. It is
hardened once in sky130hd at 80 MHz and placed eight times.

![Routed layout](runs/layout.png)

The routed block, 2984.48 x 2388.16 um, with the two burst-buffer banks, the estimator's store east of them and
the keep-out for the process monitor in the northeast corner.

## Status

**Not signed off.** The whole sign-off run r06 on commit e0bf822 ended in SIGNOFF PASS: every check of the
sign-off command passed or had nothing to judge, and one target of the project's own scripts is missed, the clk_dsp
insertion delay. The open items stand in [signoff/pending](signoff/pending). The RTL is frozen at commit 82b7e52
with a die of 2984.48 x 2388.16 um (7,127,416 um2); see the specification, section Outline.

## Targets and results

Figures come from the whole sign-off run r06 ([runs/r06_signoff.rst](runs/r06_signoff.rst)) unless the run
column names another. Figures that rest on the SRAM views are estimates, because the kit gives those macros
typical-corner views only.

| Target | Specification | Result | Run |
|---|---|---|---|
| Setup at ss, every clock and mode | clk_dsp 12.5 ns, clk_smp 13.8889 ns, clk_ring 100 ns, scan_clk 40 ns, slack at least 0 | worst +0.976 ns (func and capture), +3.798 ns (shift) | r06 |
| Hold at ss, tt and ff, every mode | slack at least 0 | +0.044 ns (ff, func and capture), +0.081 ns (ff, shift) | r06 |
| Clock uncertainty, OCV | 0.4 ns setup, 50 ps hold, 5% derate, 10% on SRAMs | in the constraints, sdc check passes | r06 |
| Port budgets | inputs 6.5 / 6.0 / 5.5 / 40 ns, outputs 5.0 / 60 ns, scan 40% | in the constraints from the mean clock arrival, sdc and clocks checks pass | r06 |
| Skew within clk_dsp and within clk_smp at ss | at most 0.6 ns | 0.487 ns and 0.440 ns | r06, clock report |
| Insertion delay, port through the OCC, at ss | at most 3.5 ns | clk_dsp **3.805 ns (missed)**, clk_smp 3.345 ns | r06, clock report |
| Registers within 1.2 ns of the mean scan_clk arrival in shift | every register | -0.451 / +0.435 ns at ss | r06, clock report |
| Starting utilization | 45% | 45.0% at the floorplan, 45.4% after placement repair | r06 layout, floorplan check |
| Static IR drop, 4 mW for each SRAM | at most 3% per rail | 0.105% (1.88 mV), estimate | r06 |
| Tracker rate on the sustained workload | at most 4.0 clk_dsp cycles per symbol | 4.000 | r06 bench |
| Size | 38,000 cells planned, at most 1.5 times | 36,422 cells after synthesis | r06 |
| DRC, LVS, antennas, routing | clean | 0 markers, LVS clean, 0 antenna and router violations | r06 |
| Mutants caught | 85% of 30, 70% of 20 in control logic | 86.7% (26 of 30), 100% (20 of 20) | r04, r06 |
| Coverage of lines and branches | 90% each | 99.6% and 99.5% | r04, r06 |
| OCC pulses per capture over 16 trigger phases | two full-width pulses, no glitch | 70 of 70 cases pass for both OCCs | r06, own scripts |
| Paths between clk_smp and clk_dsp in capture | each timed or cut with a reason | 9,252 pairs, each timed by its bound, worst slack +1.704 ns | r06, capture report |
| Power on the workload | reported | 101.0 mW, estimate | r06 |

## Closed and open

Closed: full-size RTL at TAPS = 8 with the testbench, model and vectors; constraints for func, shift and capture;
the flow from synthesis to GDS and hand-off views; a routed layout on which every check of the sign-off command
passes; the OCC simulation, the four-state reset simulation, the scan flush through all eight chains and the
capture crossing report.

Open:

- clk_dsp insertion delay is 3.805 ns at ss against the specification's 3.5 ns. Three tree structures after the stock trial and
  one floorplan variant were tried ([runs/r02_first_placement.rst](runs/r02_first_placement.rst),
  [runs/r05_read_flops.rst](runs/r05_read_flops.rst), [runs/r06_signoff.rst](runs/r06_signoff.rst)). The
  delay is set by the slowest group inside the buffer stack, and the port buffer, OCC gate and mux take
  1.15 ns before the tree starts.
- The SRAM read flops are placed by the timing-driven placer, not within 50 um of their dout0 pins as the
  specification asks. Fixing them there overflowed global routing. The half-cycle read paths meet timing at sign-off.
- Four mutants survive (26 of 30 caught, bar 85%), each argued in
  [runs/r04_mutants_coverage.rst](runs/r04_mutants_coverage.rst).

## Using the repository

The test command, which CI runs, is:

    bash .ci/run

It runs the sign-off command's lock, design, bench, coverage and mutant checks, the unit testbenches, the OCC and
four-state reset simulations with their broken inputs, synthesis, the flow through placement, equivalence of
the placed netlist with the RTL, the early sign-off check on the placed design and the floorplan check, and ends
with a line `N passed, N failed`. It takes about ten minutes on 15 cores.

| Command | What it does |
|---|---|
| `make bench` | every testbench run in Verilator |
| `make unit-tests` | unit testbenches against the model's unit vectors |
| `make synth` | synthesis into build/synth |
| `make layout` | floorplan, scan, placement, clock tree, picture and floorplan check |
| `make route final gds views` | routing, final database, GDS and the hand-off views |
| `make signoff` | everything to GDS, the whole sign-off run and the project's own scripts |
| `make clock-report`, `make capture-crossings` | clock and capture reports on the final layout |

`build/` holds every output and is never committed. Make it a link to a folder with room (about 20 GB for a whole
run) before the first build.

## Tools

The sign-off command `signoff` (installed on the machine) is the project's sign-off, configured in
[signoff/milnthorpe_demod.toml](signoff/milnthorpe_demod.toml); only SIGNOFF PASS there is signed off. The tools
for synthesis, place and route, four-state simulation and equivalence, with their versions and the step each
one runs, are listed in [tools/README.rst](tools/README.rst). Open tools do the rest: Verilator for the testbench,
OpenROAD for pictures and reports, KLayout for the GDS merge, and what the sign-off command runs. The process kit
is sky130A with sky130_fd_sc_hd and its SRAM macros, from `$PDK_ROOT`.

## Contents

| Path | Content |
|---|---|
| doc/ | the specification, interface, front end, demodulator, design review and integration notes |
| rtl/ | SystemVerilog, one module per file |
| model/ | the bit-exact reference model |
| tb/, tests/ | the testbench, unit benches, own simulations and the generated vectors in tests/cases |
| constraints/ | SDC for func, shift and capture |
| flow/ | the layout flow |
| scripts/ | floorplan, clock, capture and GDS scripts |
| signoff/ | the sign-off configuration, the locked limits and the open items |
| runs/ | the run table, run records and the layout picture |
| tools/ | everything that names the tools |
