Sign-off of the compact derivative
==================================

r29 is the whole sign-off run of signoff/milnthorpe_demod_compact.toml on the
derivative's layout (build/compact/flow/7_eco, runs/r28_compact_floorplan.rst,
C15 with the ECO's delay buffer), with ``--record``, from the main checkout
beside the lock, at ``-j 8``. It took 31 minutes and wrote the
derivative's figures into runs/signoff.csv::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      8 of 8 items passed, 0 s
    PASS  lock         2 of 2 items passed, 2 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 9 s
    PASS  structure    6 of 6 items passed, 24 s
    PASS  bench        18 of 18 items passed, 107 s
    PASS  antenna      1 of 1 items passed, 107 s
    PASS  equiv        6 of 6 items passed, 135 s
    PASS  placement    4 of 4 items passed, 154 s
    PASS  crossings    16 of 16 items passed, 167 s
    PASS  parasitics   3 of 3 items passed, 199 s
    PASS  electrical   28 of 28 items passed, 200 s
    PASS  slack        66 of 66 items passed, 208 s
    PASS  corners      15 of 15 items passed, 212 s
    PASS  grid         7 of 7 items passed, 241 s
    PASS  coverage     3 of 3 items passed, 279 s
    PASS  routing      6 of 6 items passed, 387 s
    PASS  macros       11 of 11 items passed, 448 s
    PASS  clocks       24 of 24 items passed, 449 s
    PASS  constrained  26 of 26 items passed, 449 s
    PASS  sdc          32 of 32 items passed, 449 s
    PASS  exceptions   3 of 3 items passed, 449 s
    PASS  power        5 of 5 items passed, 513 s
    PASS  ir           2 of 2 items passed, 602 s
    PASS  gatesim      24 of 24 items passed, 634 s
    PASS  lvs          11 of 11 items passed, 830 s
    PASS  mutants      2 of 2 items passed, 918 s
    PASS  rtl          7 of 7 items passed, 998 s
    PASS  drc          3 of 3 items passed, 1401 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS milnthorpe_demod_compact: 30 passed; not applicable: frozen, levels, faults, record

The lock check compared the locked bench, models, vectors, ECO bench patch
and pending list and passed. The record check is not applicable in the run
that writes the record.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Compact derivative (r29)
     - Release 1.1 (r22)
   * - Die
     - 2584.28 x 2067.20 um, 5,342,224 um2
     - 2984.48 x 2388.16 um, 7,127,416 um2
   * - Setup slack at ss, func and capture / shift
     - +0.465 / +4.266 ns
     - +1.000 / +3.433 ns
   * - Hold slack at ff, func and capture / shift
     - +0.101 / +0.056 ns
     - +0.078 / +0.091 ns
   * - Cells after synthesis, placed cells
     - 36,467, 42,434
     - 36,467
   * - Cell area, placed
     - 497,157 um2
     - 504,702 um2
   * - Wire length
     - 2.577 m
     - 2.753 m
   * - Power on the workload, estimate
     - 104.0 mW
     - 103.4 mW
   * - Static IR drop, estimate
     - 0.070% (1.25 mV)
     - 0.104%
   * - Mutants, coverage
     - 27 of 30 and 20 of 20; 99.6% of lines and 99.5% of branches
     - the same

The power is 0.6% above release 1.1's: shorter wires in the smaller outline,
and a clock tree that reaches as far.

Before the ECO's delay buffer, the clock report read the clk_dsp skew on
these parasitics at 0.604 ns against 0.6 ns: u_phase_tracker.soft_q[0], which
a clock gate copy drives alone, came 25 ps before the next register (3.129
against 3.153 ns at ss). Swapping the gate copy for sdlclkp_2 or sdlclkp_1
made it earlier, not later (3.121 and 3.093 ns), so the ECO stage puts a
clkbuf_1 in front of its clock pin instead: 1 cell added, 2 nets rerouted, no
router or antenna violation. Sign-off ran again on that layout; the lines
above are of that run.

Own checks and reports
----------------------

``make compact-own-checks`` and, on this run's parasitics, ``make
compact-signoff-checks compact-reports``:

.. list-table::
   :header-rows: 1

   * - Check or report
     - Result
   * - floorplan check
     - pass: die 5,342,224 um2 (limit 5,345,562), 1.2501:1, keep-out 1622
       sites by 293 rows at the corner, 62.7% after placement repair
       (target 62%), macros unturned facing channels of 200.9, 100.26 and
       62.2 um, pins on their edges, 8 chains
   * - floorplan check on six broken copies
     - fails on each
   * - abstract check
     - pass: the router reached 121 of 121 signal pins
   * - OCC simulation of both controllers, cut from the final netlist
     - 70 of 70 (runs/compact_occ_simulation.txt)
   * - four-state reset simulation
     - 8 of 8
   * - scan flush
     - 8 chains, 7,120 flops, passed
   * - four-state bench run
     - 12 of 12
   * - capture crossings
     - 8,834 paths, each timed by its bound, worst +1.599 ns (clk_dsp to
       clk_smp) and +3.643 ns (clk_smp to clk_dsp)
   * - grade check of the derivative's configuration and runs
     - 19 passed at 12.5 ns
   * - clock report, sign-off's parasitics, ss
     - clk_dsp 3.154 / 3.403 / 3.733 ns (min / mean / max), skew 0.580 ns,
       in func and capture: the insertion open, pending; clk_smp 3.043 ns,
       0.449 ns; scan_clk -0.504 / +0.578 ns about the mean; 19 passed,
       2 open, 0 failed over ss, tt and ff
   * - port report, ss
     - worst setup +0.774 ns (m_axis_tready), worst hold +0.121 ns (samples)
   * - read flop report
     - half-cycle read slack at least +2.381 ns at ss (bank 0 phase 0), hold
       at least +6.496 ns at ff; the flops stand up to 1107 um from dout0
       in the banks and 1452 um in the store, behind up to three buffers
   * - SRAM pin report
     - clock pins 0.153 ns, other inputs 1.022 ns at ss, 126 pin groups
       passed
   * - worst paths, every mode
     - runs/r29_worst_paths.txt: setup +0.464 ns in func and capture
       (burst_writer write_data to square_i, a full adder chain)

Pictures: runs/compact_layout.png and runs/compact_clk_dsp_tree.png. The
tree picture shows the trunks running along the lane under the lower row
from the clk_dsp pin to the west gap and up it.
