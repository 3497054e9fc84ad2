Sign-off of the 90 MHz grade
============================

r24 is the whole sign-off run of signoff/milnthorpe_demod_90.toml on the
grade's layout (build/grade90/flow/7_eco, runs/r23_grade90_closure.rst),
with ``--record``, from the main checkout beside the lock, at ``-j 8``. It
took 40 minutes, most of them in the DRC decks, and wrote the grade's
figures into runs/signoff.csv::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      8 of 8 items passed, 1 s
    PASS  lock         2 of 2 items passed, 1 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 11 s
    PASS  structure    6 of 6 items passed, 39 s
    PASS  bench        18 of 18 items passed, 153 s
    PASS  equiv        6 of 6 items passed, 154 s
    PASS  crossings    16 of 16 items passed, 280 s
    PASS  antenna      1 of 1 items passed, 306 s
    PASS  placement    4 of 4 items passed, 387 s
    PASS  parasitics   3 of 3 items passed, 432 s
    PASS  electrical   28 of 28 items passed, 434 s
    PASS  slack        66 of 66 items passed, 441 s
    PASS  grid         7 of 7 items passed, 453 s
    PASS  routing      6 of 6 items passed, 499 s
    PASS  corners      15 of 15 items passed, 566 s
    PASS  coverage     3 of 3 items passed, 628 s
    PASS  macros       11 of 11 items passed, 672 s
    PASS  constrained  26 of 26 items passed, 716 s
    PASS  clocks       24 of 24 items passed, 716 s
    PASS  exceptions   3 of 3 items passed, 716 s
    PASS  sdc          32 of 32 items passed, 716 s
    PASS  power        5 of 5 items passed, 741 s
    PASS  gatesim      24 of 24 items passed, 905 s
    PASS  ir           2 of 2 items passed, 943 s
    PASS  mutants      2 of 2 items passed, 1204 s
    PASS  rtl          7 of 7 items passed, 1284 s
    PASS  lvs          11 of 11 items passed, 1374 s
    PASS  drc          3 of 3 items passed, 2417 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS milnthorpe_demod_90: 30 passed; not applicable: frozen, levels, faults, record

The lock check compared the locked bench, models, vectors, ECO bench patch
and pending list and passed. The record check is not applicable in the run
that writes the record.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 90 MHz grade (r24)
     - Release 1.1 (r22)
   * - clk_dsp period
     - 11.111 ns
     - 12.5 ns
   * - Setup slack at ss, func and capture
     - +0.914557 ns
     - +0.999726 ns
   * - Setup slack at ss, shift
     - +2.190526 ns
     - +3.433221 ns
   * - Hold slack at ff, every mode
     - +0.100416 ns
     - +0.078445 ns
   * - Cells after synthesis
     - 38,078
     - 36,467
   * - Cells placed, fill aside
     - 45,354
     - 42,877
   * - Cell area
     - 507,418 um2
     - 504,702 um2
   * - Wire length
     - 2.672 m
     - 2.753 m
   * - Power on the workload, estimate
     - 109.78 mW (clock 16.85 mW, SRAMs 79.37 mW)
     - 103.40 mW (clock 15.57 mW, SRAMs 74.57 mW)
   * - Energy of the workload, estimate
     - 34.67 uJ over 315.8 us
     - 32.95 uJ over 318.7 us
   * - Static IR drop, estimate
     - 0.079% (1.42 mV)
     - 0.104% (1.87 mV)
   * - Tracker cycles per symbol
     - 4.000
     - 4.000
   * - Mutants, all and control
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20
   * - Die area
     - 7,127,416 um2
     - 7,127,416 um2

The cell count is 1,611 cells (4.4%) above release 1.1's. Synthesis of the
same RTL at 11.111 ns with the release's settings gave 37,028 cells (561
more, for faster adders and multipliers); without enable flops, the enables
of 627 registers became gates ahead of plain flops, and with the higher
synthesis derate the count came to 38,078. The power rises 6.2% for the
12.5% faster clock, because the SRAMs and the sample-rate logic, on clk_smp,
do not speed up.

Own checks on the grade's layout
--------------------------------

``make grade90-own-checks`` and ``make grade90-reports``, with every
simulation at the grade's period::

    grade: 3 configurations, 16 passed, 0 failed
    occ: clk_dsp period 11.111 ns from constraints/grade90/grade.tcl
    occ: 70 passed, 0 failed
    reset_x: clk_dsp period 11.111 ns from constraints/grade90/grade.tcl
    reset_x 8 passed, 0 failed
    bench_x: clk_dsp period 11.111 ns from /work/main/constraints/grade90/grade.tcl
    bench_x: 12 passed, 0 failed
    scan: 8 chains passed, 0 problems
    clock: 21 passed, 0 failed
    crossings: 9168 paths, 0 failed, written to build/grade90/reports/capture_crossings.txt: pass
    check_floorplan: PASS
    abstract: build/grade90/flow/views/milnthorpe_demod.lef, 0 problems: pass
    grade: 1 configuration, 20 passed, 0 failed
    compare: build/grade90/flow/views/milnthorpe_demod.lef against views/1.1/milnthorpe_demod.lef
    compare: 134 items the same, 0 differences, PASS
    pin-compat: failed on the moved pin, the changed USE, the removed pin, the moved strap, the changed SIZE, the unparsed statement and the missing file, as it must
    sram: 126 pin groups, 0 failed, written to build/grade90/reports/sram_pins.txt: pass
    read: 9 macros, 0 failed, written to build/grade90/reports/read_flops.txt: pass

The capture crossing report first failed every pair of the grade as
untimed: it followed only ``source`` lines of the shared form, and the
grade's mode file reaches the shared one through the folder above. It now
follows both forms, and the 9,168 pairs are each timed by their bound,
worst +1.221 ns from clk_dsp to clk_smp.

- Clock report on the flow's extraction at ss: clk_dsp insertion 2.920 /
  3.201 / 3.498 ns with 0.578 ns of skew, clk_smp 2.903 / 3.221 / 3.456 ns
  with 0.553 ns, scan_clk spread -0.300 / +0.286 ns in shift.
- Port timing on sign-off's parasitics: worst setup +1.093 ns
  (m_axis_tready), worst hold +0.135 ns (samples); see doc/integration.rst,
  section At 90 MHz.
- Read flops: worst half-cycle read slack +1.874 ns at ss (bank 0, phase 3),
  hold at least +5.882 ns at ff.
- SRAM pins: at most 0.137 ns at clk0 and 1.135 ns at din0 at ss.
- OCC simulation cut from the final netlist: runs/grade90_occ_simulation.txt,
  with capture pulses 5.556 ns high and 5.555 ns low.
- Worst paths on sign-off's parasitics: runs/r24_worst_paths.txt. The worst
  clk_dsp setup path is the cordic stage z[5] to z[6] at +0.914 ns.
- The layout: runs/grade90_layout.png, and the clk_dsp tree over it in
  runs/grade90_clk_dsp_tree.png.
- The placed netlist is proved equal to the patched RTL with scan_en at 0
  and the scan outputs left out (``make grade90-equivalence``, EQUIVALENT).
