Release 1.8's compact derivative as an ECO on release 1.7's
============================================================

The compact derivative made again from synthesis (r50, signed off in r52)
read a clk_dsp insertion delay of 3.556 ns at ss against 3.5 ns, which
release 1.7's compact derivative met (3.492 ns, r49). This run applies
release 1.8's change as a functional ECO on release 1.7's routed compact
database, whose clock tree it keeps, and signs the result off in the slot's
own configuration (signoff/milnthorpe_demod_compact_handshake.toml). The
layout's build inputs are those of commit f309b80.

The base
--------

``make burst-report-compact-layout`` made release 1.7's compact derivative
again at commit 35f7889: release 1.6's compact layout, which the build holds,
and 1.7's ECO on it (1695 s of routing and repair, 265 cells added, none
moved). ``make burst-report-compact-views`` then gave every hand-off file of
views/1.7/compact/SHA256SUMS the same sum, the GDS, the netlist, the three
Liberty and three SPEF views among them.

The patch
---------

``make handshake-compact-patch`` (scripts/eco_diff.py on the base's final
netlist and 1.8's synthesized netlist, 8,192 random patterns) took three
passes:

.. list-table::
   :header-rows: 1

   * - Pass
     - What the script did
     - Result
   * - 1
     - registers matched by name without the flop kind that synthesis
       appends (a register that loses its reset changes kind from
       ``$_DFFE_PP0P_`` to ``$_DFFE_PP_``)
     - 7 new registers and a new clock gate, 58 registers with a new next
       state, 561 cone cells to copy (160 a22oi_1 and 96 a22o_1 of the read
       multiplexer among them)
   * - 2
     - the three spare flops that 1.7's ECO made into BURST_FREQUENCY[0],
       [2] and BURST_GAIN's soft_scale[8] found by their next state, reset
       and clock gate (spare_31, spare_14 and spare_13)
     - 4 new registers, no new gate, the same 58 registers and 561 cells
   * - 3
     - a cut at the base's idle (handshake/idle_cut.v and .json): the base
       nets equal to both banks free, _02436_, and its complement, _01553_,
       give their two loads to three gates that add the words count and
       the output stream
     - no register with a new next state; 166 reset pins to tie, 2 loads
       on the cut, 4 new registers on clock roots, 20 cells to copy or make
       (the cut's 3 and 17 of the new registers' logic); synthesis adds 23
       cells for the change

The 58 registers of the first two passes were the configuration registers
and read data of dsp_regs, whose next state reads STATUS.idle through the
configuration lock and the refused write; behind the cut they take the new
idle from the base's own logic.

The ECO
-------

``make handshake-compact-layout`` (handshake/eco.tcl, settings
handshake/compact.tcl, THREADS = 4) ran twice. The first run, with repair
aiming at 0 ns and the sweep of release 1.7's script, removed the reset
buffer load_slew4394, whose loads had all lost their reset; the [frozen]
placement check of the configuration keeps every cell of the base, and the
sweep now keeps such cells. Its capture setup read +0.031 ns on the flow's
extraction, on the words counter's path from sched_valid. The second run,
with repair aiming at 0.1 ns, is the layout signed off:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - New registers and their leaf nets (mean arrival of the net's
       registers at ss on the base's extraction, against the clock's mean)
     - sched_passed on clk_smp_leaf_44641 (4.313 against 4.321 ns);
       words_open[0], [1], [2] on clk_dsp_leaf_24433, _14432, _84439
       (4.610, 4.607, 4.549 against 4.572 ns), each stitched into a chain
       of its clock
   * - Ties for the 166 reset pins
     - 55 conb_1, each for the pins within 25 um, at most eight
   * - Cells added, removed, resized, moved
     - 119, 0, 0, 0: 4 registers, 55 ties, the cut's 3 gates, 17 cells of
       logic, 4 isolation buffers, 36 buffers and inverters of repair
   * - Cells left without loads, kept
     - 1, load_slew4394
   * - Nets routed again by the stage
     - 181 (sign-off counts 878 whose wires differ from the base's)
   * - Setup at ss on the flow's extraction, before and after
     - func +0.678 to +0.340 ns, capture +0.070 to +0.074 ns
   * - Router and antenna violations
     - 0 and 0
   * - Stage time
     - 151 s

The new wires run along the channel south of the middle macro row, from the
east edge's sched_valid and the output stream to the words counter in the
west (runs/handshake_compact_cells.png).

Sign-off
--------

Before the full run, ``signoff run ... --only parasitics`` into its own
folder and the clock report on those parasitics gave clk_dsp 3.492 ns and
21 of 21. The full run, ``signoff run
signoff/milnthorpe_demod_compact_handshake.toml -j 8 --record``, took 37
minutes beside the own checks:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 226 s
   PASS  frozen       9 of 9 items passed, 446 s
   PASS  rtl          7 of 7 items passed, 1672 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS milnthorpe_demod_compact_handshake: 31 passed; not applicable: levels, faults, record

Every check is in runs/r53_signoff_excerpts.txt with the clock report's rows
at ss; the worst paths of each clock pair are in
runs/r53_worst_paths_compact.txt.

At ss on sign-off's parasitics, hold at ff:

.. list-table::
   :header-rows: 1

   * - Figure
     - Compact, 1.8 (this run)
     - Compact, 1.8 from synthesis (r52)
     - Compact, 1.7 (r49)
   * - Setup: func, capture / shift (ns)
     - +0.288, +0.285 / +4.513
     - +0.505, +0.505 / +4.745
     - +0.888, +0.314 / +4.515
   * - Hold, least of every mode (ns)
     - +0.119
     - +0.099
     - +0.119
   * - clk_dsp insertion, skew (ns)
     - 3.492, 0.493
     - 3.556, 0.589
     - 3.492, 0.493
   * - clk_smp insertion, skew (ns)
     - 3.196, 0.382
     - 3.041, 0.415
     - 3.196, 0.385
   * - scan_clk about its mean, shift (ns)
     - -0.324 / +0.321
     - -0.372 / +0.518
     - -0.327 / +0.322
   * - Power on the workload (mW)
     - 65.34
     - 64.13
     - 65.30
   * - Static IR drop
     - 0.068% (1.23 mV)
     - 0.067%
     - 0.068%
   * - Tracker rate on the workload (cycles per symbol)
     - 4.000
     - 4.000
     - 4.000
   * - Coverage, lines and branches
     - 99.34%, 99.16%
     - 99.34%, 99.16%
     - 99.6%, 99.5%
   * - Mutants, all and control logic
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
     - 27 of 30, 20 of 20

The worst setup path in func and capture is the words counter's, from
sched_valid (5.5 ns input delay) to words_open[1] through the counter's two
full adders; the port report gives it +0.289 ns. The ECO's power is
release 1.7's with the ties and new registers; the layout made from
synthesis drew 1.2 mW less.

Own checks and reports
----------------------

``make handshake-compact-own-checks``, ``-signoff-checks`` and
``-reports``:

.. list-table::
   :header-rows: 1

   * - Check or report
     - Result
   * - Clock report on sign-off's parasitics
     - 21 passed, 0 failed; clk_dsp latest
       u_freq_estimator.mean_quotient[4] at 3.492 ns
   * - Pins and straps against release 1.7's abstract
     - 134 items the same, 0 differences; the check's four altered copies
       each fail
   * - Abstract
     - 121 of 121 signal pins reached, 0 problems
   * - Scan
     - 8 chains passed, 0 problems
   * - Floorplan check on the final layout
     - PASS
   * - OCC pulses, 16 trigger phases
     - 70 passed on the final netlist; the faulty controller caught (53
       passed, 18 failed)
   * - Four-state reset and bench on the final netlist
     - 8 of 8, and 12 of 12
   * - clk_smp and clk_dsp paths in capture
     - 9,273 paths, 0 failed, worst +1.248 ns
   * - SRAM clock gating on the workload
     - 9 macros, 0 failures, 10,496 clk0 edges, none on clk1
   * - Grade file
     - 19 passed, 0 failed
   * - Half-cycle SRAM reads, SRAM pin slews, SRAM gate enables
     - at least +2.551 ns; 0.114 and 1.257 ns (limits 0.25 and 1.5);
       +5.416 setup, +0.759 hold
   * - Port budgets
     - worst setup +0.289 ns (sched_valid), hold +0.156 ns (smp_i)

Not run
-------

- The project's equivalence target, which proves the synthesized and placed
  netlists against the RTL, was run once on the ECO's netlist and gave no
  verdict: it pairs registers by the stage files of synthesis, and 1,100 of
  the ECO's registers (gate copies, the base's names, the spare flops) found
  no partner. The target is not kept for this layout; sign-off's equiv and
  rtl checks above prove the ECO's netlist against 1.8's synthesized
  netlist and RTL.
- CI does not build this layout, which needs release 1.6's compact layout
  and 1.7's ECO on it; it compares the committed abstract with release
  1.7's.
- ``make signoff`` was not run as one command with this layout in it.
