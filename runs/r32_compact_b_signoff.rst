Sign-off of release 1.4's compact derivative
============================================

r32 is the whole sign-off run of signoff/milnthorpe_demod_compact_b.toml on
release 1.4's layout (build/compact_b/flow/7_eco, flow/compact_b.tcl, the
last attempt of runs/r31_compact_b_clock.rst), with ``--record``, from the
main checkout beside the lock, at ``-j 8``. It took 22 minutes and wrote the
layout's figures into runs/signoff.csv::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      8 of 8 items passed, 0 s
    PASS  lock         2 of 2 items passed, 1 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 9 s
    PASS  structure    6 of 6 items passed, 21 s
    PASS  crossings    16 of 16 items passed, 134 s
    PASS  equiv        6 of 6 items passed, 138 s
    PASS  bench        18 of 18 items passed, 144 s
    PASS  grid         7 of 7 items passed, 164 s
    PASS  antenna      1 of 1 items passed, 173 s
    PASS  placement    4 of 4 items passed, 195 s
    PASS  parasitics   3 of 3 items passed, 222 s
    PASS  electrical   28 of 28 items passed, 224 s
    PASS  slack        66 of 66 items passed, 227 s
    PASS  corners      15 of 15 items passed, 257 s
    PASS  routing      6 of 6 items passed, 338 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  clocks       24 of 24 items passed, 350 s
    PASS  constrained  26 of 26 items passed, 350 s
    PASS  exceptions   3 of 3 items passed, 351 s
    PASS  sdc          32 of 32 items passed, 352 s
    PASS  coverage     3 of 3 items passed, 417 s
    PASS  power        5 of 5 items passed, 469 s
    PASS  macros       11 of 11 items passed, 470 s
    PASS  ir           2 of 2 items passed, 573 s
    PASS  gatesim      24 of 24 items passed, 657 s
    PASS  lvs          11 of 11 items passed, 769 s
    PASS  mutants      2 of 2 items passed, 902 s
    PASS  rtl          7 of 7 items passed, 951 s
    PASS  drc          3 of 3 items passed, 1314 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS milnthorpe_demod_compact_b: 30 passed; not applicable: frozen, levels, faults, record

The lock check compared the locked bench, models, vectors, ECO bench patch
and pending list and passed. The record check is not applicable in the run
that writes the record. The routing check held the 28 nets under the
wider-spaced rule to the LEF's own spacing, not to the rule's; the router
kept the rule (runs/r31_compact_b_clock.rst), and the layout's DRC deck run
found no marker.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (r32)
     - Release 1.3 (r29)
   * - Die
     - 2584.28 x 2067.20 um, 5,342,224 um2
     - the same
   * - Setup slack at ss: func, capture / shift
     - +0.717, +0.704 / +3.724 ns
     - +0.465, +0.465 / +4.266 ns
   * - Hold slack at ff: func and capture / shift
     - +0.089 / +0.100 ns
     - +0.101 / +0.056 ns
   * - Cells after synthesis, placed cells
     - 36,467, 42,248
     - 36,467, 42,434
   * - Cell area, placed
     - 495,713 um2
     - 497,157 um2
   * - Wire length
     - 2.571 m
     - 2.577 m
   * - Power on the workload, estimate (clock tree)
     - 102.7 mW (14.7 mW)
     - 104.0 mW
   * - Static IR drop, estimate
     - 0.075% (1.35 mV, VDD)
     - 0.070% (1.25 mV)
   * - Mutants, coverage
     - 27 of 30 and 20 of 20; 99.6% of lines and 99.5% of branches
     - the same

The shift figure is the raw dsp_rst_n's recovery into scan_clk flops,
bounded by a max delay of one clk_dsp period (runs/r27_shift_paths.rst):
with the earlier tree, scan_clk reaches those flops earlier, and the
bound's slack falls by 0.54 ns. The power falls by 1.3 mW with 186 fewer
placed cells: the clk_dsp tree is balanced with 43 delay buffers, against 99
in 1.3, and has 7 roots fewer.

Own checks and reports
----------------------

``make compact-b-own-checks SIGNOFF_CHECKS=`` before this run and, on its
parasitics, ``make compact-b-signoff-checks compact-b-reports``; ``make
occ-report`` on the final netlist; ``make check-pin-compat`` against
release 1.3's abstract:

.. list-table::
   :header-rows: 1

   * - Check or report
     - Result
   * - floorplan check
     - pass: die 5,342,224 um2 (limit 5,345,562), 1.2501:1, keep-out from
       (1838.16, 1270.24) um to the corner, 62.7% after placement repair
       (target 62%), 123 pins, 9 macros, 8 chains
   * - abstract check
     - pass: the router reached 121 of 121 signal pins
   * - pins and straps against release 1.3's abstract
     - 134 items the same, 0 differences (antenna figures aside)
   * - OCC simulation of both controllers, cut from the final netlist
     - 70 of 70 (runs/compact_b_occ_simulation.txt); the broken netlist
       fails, as it must
   * - four-state reset simulation
     - 8 of 8
   * - scan flush
     - 8 chains, 7,120 flops, passed
   * - four-state bench run
     - 12 of 12
   * - capture crossings
     - 8,834 paths, each timed by its bound, worst +1.313 ns (clk_dsp to
       clk_smp) and +3.674 ns (clk_smp to clk_dsp)
   * - grade check of the configuration and runs
     - 19 passed at 12.5 ns
   * - clock report, sign-off's parasitics
     - 21 passed, 0 open, 0 failed over ss, tt and ff. At ss, clk_dsp
       2.907 / 3.191 / 3.415 ns (min / mean / max), skew 0.507 ns, in func
       and capture; clk_smp 2.591 / 2.847 / 3.027 ns, 0.436 ns; clk_ring
       2.406 to 2.544 ns; scan_clk -0.426 / +0.383 ns about the mean
   * - port report, ss
     - worst setup +0.609 ns (m_axis_tready), worst hold +0.092 ns
       (samples)
   * - read flop report
     - half-cycle read slack at least +2.221 ns at ss (the store), hold at
       least +6.553 ns at ff; the flops stand up to 1381 um from dout0 in
       the banks and 1449 um in the store, behind up to three buffers
   * - SRAM pin report
     - clock pins 0.154 ns, other inputs 1.283 ns at ss, 126 pin groups
       passed
   * - worst paths, every mode
     - runs/r32_worst_paths.txt: setup +0.609 ns in func (m_axis_tready to
       the burst counter), hold +0.092 ns at ff

Pictures: runs/compact_b_layout.png and runs/compact_b_clk_dsp_tree.png
(``make review-pictures`` on build/compact_b/flow). The tree picture shows
the 14 trunks leaving the controller under the lower row for the two gaps,
up them into the lower channel, and on to the store, row C and the back end.
