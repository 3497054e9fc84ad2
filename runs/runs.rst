Runs
====

Each row of the first table is one run of the flow that decided something. WNS and TNS are
setup figures at ss in func mode, hold at ff. Figures in parentheses are
before timing repair.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - r01
     - TAPS 4, 6, 8
     - synthesis
     - met by estimate
     -
     -
     -
     -
     - 389,112 (TAPS 8)
     - :doc:`r01_size`
   * - r02
     - TAPS 6
     - trial clock tree, one global route
     - +0.730 (-1.013)
     - (-1.93)
     - not run
     - 0 (final report)
     - not run
     - 417,189
     - :doc:`r02_first_placement`
   * - r05
     - TAPS 8
     - global route, failed (GRT-0116)
     - +0.437 after tree
     - 0
     - not run
     - 2,588 tracks
     - not run
     -
     - :doc:`r05_read_flops`
   * - r06
     - TAPS 8
     - GDS, whole sign-off run, SIGNOFF PASS
     - +0.976
     - 0
     - +0.044
     - 0
     - 0
     - 493,844
     - :doc:`r06_signoff`
   * - r07
     - TAPS 8
     - trials of the clock tree to the final stage
     - +0.764 (trial k)
     - 0
     - +0.076
     - 0
     - 0
     -
     - :doc:`r07_clock_tree`
   * - r09
     - TAPS 8
     - reports on the routed layout of r06's flow
     - +0.784
     - 0
     - +0.046
     - 0
     - 0
     -
     - :doc:`r09_sram_pins_read_flops`
   * - r10
     - TAPS 8
     - spares and the ECO stage, with a damaged copy
     - +0.814
     - 0
     - +0.112
     - 0
     - 0
     - 457,297 at placement
     - :doc:`r10_eco_spares`
   * - r11
     - TAPS 8
     - GDS, whole sign-off run, SIGNOFF PASS
     - +1.000
     - 0
     - +0.078
     - 0
     - 0
     - 504,702
     - :doc:`r11_signoff`
   * - r12
     - TAPS 8
     - release run from a clean checkout of 5c1fd4a (release 1.0), SIGNOFF PASS
     - +1.000
     - 0
     - +0.078
     - 0
     - 0
     - 504,702
     - :doc:`r12_release`
   * - r13
     - TAPS 8
     - hand-off review of the r11 layout: block abstract, reports on sign-off's parasitics
     - +1.000
     - 0
     - +0.078
     - 0
     - 0
     - 504,702
     - :doc:`r13_handoff_review`
   * - r14
     - TAPS 8
     - release run from a clean checkout of f89188b (release 1.0.1), SIGNOFF PASS
     - +1.000
     - 0
     - +0.078
     - 0
     - 0
     - 504,702
     - :doc:`r14_release`
   * - r15
     - TAPS 8, patched for STATUS.dropped
     - metal-only ECO of the r11 layout from spare cells, whole sign-off run of its configuration
     - +1.000
     - 0
     - +0.078
     - 0
     - 0
     - 504,702
     - :doc:`r15_eco_status_dropped`
   * - r16
     - TAPS 8 and the ECO's patched copy
     - release run from a clean checkout of 6fcfea2: both layouts SIGNOFF PASS, stopped before the own checks on a tail option
     - +1.000
     - 0
     - +0.078
     - 0
     - 0
     - 504,702
     - :doc:`r16_release`
   * - r17
     - TAPS 8 and the ECO's patched copy
     - release run from a clean checkout of 642fb1e (release 1.1), both layouts SIGNOFF PASS
     - +1.000
     - 0
     - +0.078
     - 0
     - 0
     - 504,702
     - :doc:`r16_release`
   * - r21
     - TAPS 8 and the ECO's patched copy
     - release run from a clean checkout of 909cc83, both layouts SIGNOFF PASS, before the four-state bench check
     - +1.000
     - 0
     - +0.078
     - 0
     - 0
     - 504,702
     - :doc:`r21_release`
   * - r22
     - TAPS 8 and the ECO's patched copy
     - release run from a clean checkout of 78d0829 (release 1.1.1), both layouts SIGNOFF PASS
     - +1.000
     - 0
     - +0.078
     - 0
     - 0
     - 504,702
     - :doc:`r21_release`
   * - r23
     - the 1.1 RTL at 11.111 ns: as it was, without enable flops, with a higher synthesis derate, then on 1.1's die, pins and twelve clock roots
     - placement and clock tree for each attempt, the grade routed; setup by class
     - (-0.404) +0.288 at the tree as it was; +0.750 for the grade after the final stage
     - 0
     - +0.103
     - 0
     - 0
     - 507,418 (the grade)
     - :doc:`r23_grade90_closure`
   * - r24
     - the grade's netlist, 38,078 cells
     - whole sign-off of the 90 MHz grade with --record, SIGNOFF PASS, and its own checks
     - +0.915
     - 0
     - +0.100
     - 0
     - 0
     - 507,418
     - :doc:`r24_grade90_signoff`
   * - r25
     - TAPS 8, the ECO's patched copy and the 90 MHz grade
     - release run from a clean checkout of 8e33401 (release 1.2), all three layouts SIGNOFF PASS
     - +1.000 / +0.915
     - 0
     - +0.078 / +0.100
     - 0
     - 0
     - 504,702 / 507,418
     - :doc:`r25_release`
   * - r28
     - the ECO's patched netlist, 36,476 cells, in the compact outline: eight floorplans and fifteen clock-tree attempts
     - placement, tree and global route for each, five routed to the ECO stage; the derivative routed
     - (+0.426) +0.207 for the derivative after the final stage
     - 0
     - +0.108
     - 11,036 (first rows) to 0
     - 0
     - 456,509 (the derivative, placed)
     - :doc:`r28_compact_floorplan`
   * - r29
     - the ECO's patched netlist, 36,467 cells
     - whole sign-off of the compact derivative with --record, SIGNOFF PASS, and its own checks; clk_dsp insertion open
     - +0.465
     - 0
     - +0.056
     - 0
     - 0
     - 497,157
     - :doc:`r29_compact_signoff`
   * - r30
     - TAPS 8, the ECO's patched copy, the 90 MHz grade and the compact derivative
     - release run from a clean checkout of 8c11552 (release 1.3), all four layouts SIGNOFF PASS, 93 minutes
     - +1.000 / +0.915 / +0.465
     - 0
     - +0.078 / +0.100 / +0.056
     - 0
     - 0
     - 504,702 / 507,418 / 497,157
     - :doc:`r30_release`
   * - r31
     - the ECO's patched netlist in the compact outline: the latest clk_dsp path of 1.3 broken down on sign-off's parasitics, and three tree attempts
     - tree stage for 21 settings, global route and route for five, sign-off extraction, clock and slack checks for five
     - +0.717 (func), +0.704 (capture) for the one kept
     - 0
     - +0.089
     - 0
     - 0
     - 495,713 (release 1.4)
     - :doc:`r31_compact_b_clock`
   * - r32
     - the ECO's patched netlist, 36,467 cells
     - whole sign-off of release 1.4's compact derivative with --record, SIGNOFF PASS, and its own checks; clk_dsp 3.415 ns
     - +0.704
     - 0
     - +0.089
     - 0
     - 0
     - 495,713
     - :doc:`r32_compact_b_signoff`
   * - r33
     - TAPS 8, the ECO's patched copy, the 90 MHz grade and the compact derivatives of 1.3 and 1.4
     - release run from a clean checkout of 9e9fc98 (release 1.4), all five layouts SIGNOFF PASS, 125 minutes
     - +1.000 / +0.915 / +0.465 / +0.704
     - 0
     - +0.078 / +0.100 / +0.056 / +0.089
     - 0
     - 0
     - 504,702 / 507,418 / 497,157 / 495,713
     - :doc:`r33_release`
   * - r35
     - release 1.5's patched RTL, 36,348 cells: placement, tree and route attempts on 1.1's floorplan
     - six placements to global route, 13 tree settings, five layouts routed; no swelling, the row gap kept free, clk_dsp balanced 0.3 ns under its latest branch
     - +0.370 (flow's extraction, the one kept)
     - 0
     - +0.061
     - 0 (overflow of 274 to 289% in three placements)
     - 0
     - 499,029
     - :doc:`r35_low_power_layout`
   * - r36
     - release 1.5's patched RTL, 36,339 cells
     - whole sign-off of release 1.5 with --record, SIGNOFF PASS, and its own checks; 65.163 mW, clk_dsp 3.466 ns
     - +0.569
     - 0
     - +0.040
     - 0
     - 0
     - 499,029
     - :doc:`r36_low_power_signoff`
   * - r37
     - TAPS 8, the ECO's patched copy, the 90 MHz grade, the compact derivatives of 1.3 and 1.4, and release 1.5
     - release run from a clean checkout of 95e483d (release 1.5), all six layouts SIGNOFF PASS, 166 minutes
     - +1.000 / +0.915 / +0.465 / +0.704 / +0.569
     - 0
     - +0.078 / +0.100 / +0.056 / +0.089 / +0.040
     - 0
     - 0
     - 504,702 / 507,418 / 497,157 / 495,713 / 499,029
     - :doc:`r37_release`
   * - r39
     - release 1.5's patched RTL: the 90 MHz grade's netlist (38,363 cells) and 1.5's (36,348) in the slots of 1.2 and 1.4
     - tree settings judged at the tree stage and after routing, four grade and five compact layouts routed; ECO delay buffers on the two earliest clk_dsp branches of each, the compact's far top groups split, npc spacers on the notch's side and a met3 patch
     - +0.402 / +0.678 (flow's extraction)
     - 0
     - +0.102 / +0.121
     - 0 (peak 147% and 139% in one cell)
     - 0
     - 510,879 / 498,100
     - :doc:`r39_low_power_16_layout`
   * - r40
     - release 1.6's two netlists, 38,354 and 36,339 cells
     - whole sign-off of both 1.6 layouts with --record, SIGNOFF PASS, and their own checks; 67.170 and 65.260 mW
     - +0.309 / +0.812
     - 0
     - +0.097 / +0.110
     - 0
     - 0
     - 510,890 / 498,100
     - :doc:`r40_low_power_16_signoff`
   * - r43
     - all eight layouts from a clean checkout of 02421e8
     - release run: every layout rebuilt to its committed GDS and view sums in 28.7 minutes, both 1.6 layouts signed off
     - +0.309 / +0.812 (1.6)
     - 0
     - +0.097 / +0.110 (1.6)
     - 0
     - 0
     - 510,890 / 498,100 (1.6)
     - :doc:`r43_release`
   * - r44
     - TAPS 8, the ECO's patched copy, the 90 MHz grade, the compact derivatives of 1.3 and 1.4, release 1.5 and both 1.6 layouts
     - release run from a clean checkout of ae05bbd (release 1.6's build inputs of 02421e8), all eight layouts SIGNOFF PASS, 157 minutes, peak 34.8 GB
     - +1.000 / +0.915 / +0.465 / +0.704 / +0.569 / +0.309 / +0.812
     - 0
     - +0.078 / +0.100 / +0.056 / +0.089 / +0.040 / +0.097 / +0.110
     - 0
     - 0
     - 504,702 / 507,418 / 497,157 / 495,713 / 499,029 / 510,890 / 498,100
     - :doc:`r44_release`
   * - r50
     - release 1.8's RTL at the full slot's and the grade's constraints, three slots
     - routed, ECO stage; the compact derivative's tree tried 20 ways, 12 of them routed and 7 extracted by sign-off
     - +0.719 / +0.307 / +0.505
     - 0
     - +0.034 / +0.102 / +0.099
     - 0
     - 0
     - 500,087 / 507,134 / 496,002
     - :doc:`r50_handshake_layout`
   * - r53
     - release 1.8's RTL at the full slot's constraints, compact slot
     - functional ECO on release 1.7's routed compact derivative, sign-off and own checks: SIGNOFF PASS, clk_dsp insertion 3.492 ns
     - +0.288
     - 0
     - +0.119
     - 0
     - 0
     - 503,199
     - :doc:`r53_handshake_compact_eco`

Verification runs:

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Result
     - Record
   * - r03
     - first mutant draw
     - 22 of 30 caught, one RTL reading fault fixed
     - :doc:`r03_mutants`
   * - r04
     - mutants and coverage after the second bench pass
     - 26 of 30 and 20 of 20 caught, 99.6% lines, 99.5% branches
     - :doc:`r04_mutants_coverage`
   * - r08
     - bench runs for the surviving mutants
     - 27 of 30 and 20 of 20 caught, 99.6% lines, 99.5% branches
     - :doc:`r08_mutant_runs`
   * - r18
     - block abstracts of 1.0 and 1.1 with the clock pins USE CLOCK
     - abstract check and its three failing copies on both layouts, rebuilt check 8 of 8 on both
     - :doc:`r18_abstract_clock_pins`
   * - r19
     - sign-off's bench and gate simulation of both layouts at 12.5, 11.111, 10.0 and 11.5 ns
     - 12 of 12 runs on the RTL and each netlist at every period; the old bench failed at 11.5 ns
     - :doc:`r19_grade_bench`
   * - r20
     - mutant draws with seeds 1 to 3 after tests for five data-path survivors
     - 28, 27 and 26 of 30, and 19, 15 and 18 of 20; three caught, one proved, one caught in four-state simulation only
     - :doc:`r20_mutant_draws`
   * - r26
     - clock report on sign-off's parasitics of releases 1.0, 1.1 and 1.2, against the flow's extraction
     - 21 of 21 on each layout with either extraction, clk_dsp at ss 3.376 ns on 1.0 and 1.1 (3.341 on the flow's) and 3.496 ns on the grade (3.498)
     - :doc:`r26_clock_report_parasitics`
   * - r27
     - worst paths of every mode on releases 1.1 and 1.2, and the cause of the shift slack of 1.2
     - shift setup fell from +3.433 to +2.191 ns at ss with the raw reset bound (12.5 to 11.111 ns), and 1.2's layout reads +3.576 ns at 12.5 ns
     - :doc:`r27_shift_paths`
   * - r34
     - release 1.1's power on the workload by part, from sign-off's power output, and the access share of each SRAM
     - 103.402 mW: 36 mW of the drop analysis, 38.418 mW of SRAM clock edges; banks accessed in 4.02% or 8.04% of the cycles, the store in 1.01%
     - :doc:`r34_power_breakdown`
   * - r38
     - power of releases 1.2 and 1.4 by part, and the workload's cycles and accesses at 11.111 ns
     - 109.783 and 102.658 mW, of which 43.217 and 38.418 mW SRAM clock edges; 28,380 cycles at 11.111 ns, the same accesses
     - :doc:`r38_power_breakdown`
   * - r41
     - the project's timing reports against sign-off's on release 1.5, path by path
     - the constraints were read before the parasitics; after the fix every worst figure within 4 ps of sign-off's, outputs 0.195 ns pessimistic
     - :doc:`r41_report_loading`
   * - r45
     - the negative mutant proof idle and beside twelve busy cores, before and after its counterexample search by bounded model checking
     - undecided under load before (PDR's own 60 s); after, frame 17 found in 3.0 s idle and loaded; an undecided or missed search still fails
     - :doc:`r45_mutant_proof_load`
   * - r46
     - the port report's outputs against sign-off on releases 1.5 and 1.6, path by path
     - the router's timer read a reference pin as a capture clock; after the fix every output within 1.1 ps of sign-off's
     - :doc:`r46_port_report`
   * - r47
     - release 1.7's bench on the patched RTL, its faults, coverage and mutants
     - 12 of 12 runs, coverage 99.6% of lines and 99.5% of branches, mutants 27 of 30 and 20 of 20, none on the new lines, 12 faults caught
     - :doc:`r47_burst_report_bench`
   * - r48
     - release 1.7's ECO on the routed databases of 1.5 and both 1.6 layouts, and three attempts at the clk_dsp insertion
     - 270, 248 and 265 cells added, none moved or removed, routed clean; insertion 3.504, 3.510 and 3.492 ns, each attempt later
     - :doc:`r48_burst_report_eco`
   * - r49
     - sign-off of the three 1.7 layouts with the own checks and reports on sign-off's parasitics
     - SIGNOFF PASS on all three; clock report 19 passed and 2 open on full and grade, 21 of 21 on the compact derivative
     - :doc:`r49_burst_report_signoff`
   * - r51
     - release 1.8's bench with its handshake cases, the same cases on release 1.7's RTL, and the ring node's unit test
     - 12 of 12 runs in 39.2 s; each case fails on 1.7 with its own error; the unit test passes on 1.8's ring node and fails on 1.7's with 229 errors
     - :doc:`r51_handshake_bench`
   * - r52
     - sign-off of the three 1.8 layouts with the own checks and reports on sign-off's parasitics
     - SIGNOFF PASS on all three; clock report 21 of 21 on full and grade, 19 passed and 2 open on the compact derivative (insertion 3.556 ns)
     - :doc:`r52_handshake_signoff`
