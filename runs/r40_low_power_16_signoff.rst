Sign-off of release 1.6
=======================

Both layouts of release 1.6 were signed off with their own configurations,
each with the locked limits, its slot's die-area goal and its power goal,
and with ``--record``, in /work's checkout beside the lock:

- ``signoff run signoff/milnthorpe_demod_90_low_power.toml --record -j 6``
  on the grade's layout with its two ECO delay buffers (GDS 29b3ce23...);
- ``signoff run signoff/milnthorpe_demod_compact_low_power.toml --record -j 6``
  on the compact derivative's final layout (GDS 21810db0...).

Both ended in SIGNOFF PASS with 30 checks passed; frozen, levels and faults
do not apply, and the record check wrote the figures to runs/signoff.csv::

    SIGNOFF PASS milnthorpe_demod_90_low_power: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS milnthorpe_demod_compact_low_power: 30 passed; not applicable: frozen, levels, faults, record

Earlier runs of each configuration on earlier layouts are part of the
layouts' history (r39): the grade's first layout and the compact
derivative's first passed sign-off but missed the clock targets in the
project's clock report; the compact derivative's next three failed
sign-off's DRC on one spacing each, twice npc.2 at an and2_0 placed
mirrored in x and once m3.7 at a met3 hole that the router left. The fifth
layout, with the spacers on the notch's side and a met3 patch over the
hole, passed.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.6 grade, 90 MHz
     - 1.6 compact
   * - Setup slack at ss: func / capture / shift
     - +0.636 / +0.309 / +3.165 ns
     - +0.888 / +0.812 / +4.721 ns
   * - Hold slack at ff, every mode
     - +0.097 ns
     - +0.118 (func), +0.110 ns (capture, shift)
   * - Power on the workload, estimate
     - 67.170 mW (goal 76.8)
     - 65.260 mW (goal 71.8)
   * - Energy of the workload
     - 21.21 uJ (315.8 us)
     - 20.80 uJ (318.7 us)
   * - Static IR drop, 4 mW a SRAM
     - 0.074% (1.33 mV)
     - 0.068% (1.23 mV)
   * - Mutants, all and control
     - 27 of 30, 20 of 20 (survivors 7, 20, 29)
     - 27 of 30, 20 of 20 (survivors 7, 20, 29)
   * - Coverage, lines and branches
     - 99.6%, 99.5%
     - 99.6%, 99.5%
   * - Die area
     - 7,127,416 um2
     - 5,342,224 um2

Power, measured against expected (r38):

.. list-table::
   :header-rows: 1

   * - mW
     - 1.6 grade
     - expected
     - 1.6 compact
     - expected
   * - Total
     - 67.170
     - 67.7
     - 65.260
     - 65.3
   * - SRAM clock edges
     - 0.911
     - 1.02
     - 0.903
     - 0.90
   * - Clock buffers
     - 12.982
     - 13.469
     - 11.615
     - 11.667
   * - Clock gates
     - 3.580
     - 3.437 + 0.13
     - 3.301
     - 3.321 + 0.12
   * - Registers
     - 7.352
     - 7.229
     - 7.211
     - 7.022
   * - Other logic
     - 6.191
     - 6.278
     - 6.076
     - 6.077

The saving is 42.61 mW on the grade (109.783 to 67.170 mW, 39%) and
37.40 mW on the compact derivative (102.658 to 65.260 mW, 36%) on the compact derivative. The breakdowns are
runs/r40_power_breakdown_grade90.txt and runs/r40_power_breakdown_compact.txt.

Own checks and reports
----------------------

Each on the layout's final netlist and, where it times, on the sign-off
parasitics of the run above:

.. list-table::
   :header-rows: 1

   * - Check or report
     - 1.6 grade
     - 1.6 compact
   * - clock report
     - 21 passed: clk_dsp 3.036 to 3.478 ns, skew 0.442 ns, in func and capture; clk_smp 3.203 / 0.527 ns; scan_clk -0.456 / +0.337 ns
     - 21 passed: clk_dsp 2.994 to 3.481 ns, skew 0.488 ns, in func and capture; clk_smp 3.196 / 0.385 ns; scan_clk -0.319 / +0.317 ns
   * - gating check (final netlist, its period)
     - 9 macros, 10,496 clk0 edges in 28,380 cycles, accesses as the workload's table, no clk1 edge
     - 9 macros, 10,496 clk0 edges in 25,460 cycles, accesses as the workload's table, no clk1 edge
   * - gating check's failing copies
     - enable on (27,356 idle edges), enable off (1,024 missed), store select at 1 (28,380 accesses, 256 expected): all caught
     - enable on (24,436), enable off (1,024), store select at 1 (25,460 against 256): all caught
   * - SRAM gate enables
     - at least +2.605 ns setup at ss, +0.476 ns hold at ff
     - at least +5.514 ns setup at ss, +0.768 ns hold at ff
   * - read flops, half-cycle read slack
     - at least +1.982 ns (bank 0 phase 3); flops up to 1204 um from dout0
     - at least +2.550 ns (the store); flops up to 1420 um from dout0
   * - SRAM pins
     - clk0 0.123 ns, others at most 1.209 ns
     - clk0 0.114 ns, others at most 1.248 ns
   * - ports
     - +0.808 ns setup (m_axis_tready), +0.133 ns hold (samples)
     - +1.109 ns setup (m_axis_tready), +0.156 ns hold (samples)
   * - worst paths, every mode and corner
     - 505 paths, every worst figure within 4 ps of sign-off's (runs/r40_worst_paths_grade90.txt)
     - 501 paths, every worst figure within 4 ps of sign-off's (runs/r40_worst_paths_compact.txt)
   * - OCC, reset, scan flush, four-state bench
     - 70 of 70, 8 of 8, 8 chains, 12 of 12
     - 70 of 70, 8 of 8, 8 chains, 12 of 12
   * - capture crossings
     - 9,204 paths, worst +1.476 ns
     - 9,206 paths, worst +1.263 ns
   * - floorplan, abstract, grade checks
     - pass, 0 problems, 8 configurations 42 passed
     - pass, 0 problems, 8 configurations 42 passed
   * - pin comparison
     - with views/1.1: 134 the same, 0 differences
     - with views/1.4: 134 the same, 0 differences

The gating check's failing copies ran with ``make test-gating-check`` on
each final netlist, at 11.111 ns for the grade and 12.5 ns for the compact
derivative. The store's select held at 1 reads as many accesses as cycles,
so the check fails on the accesses line; the edge counts alone show nothing
there, since csb0 and the gate's enable follow the same term.

Pictures: runs/low_power_90_layout.png, runs/low_power_90_clk_dsp_tree.png,
runs/low_power_compact_layout.png and runs/low_power_compact_clk_dsp_tree.png.

Not run here: sign-off's bench and gate simulation at other clk_dsp periods
(``make grade-bench``) on either layout.
