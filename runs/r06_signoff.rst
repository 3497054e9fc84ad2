Whole sign-off run on the routed layout
=======================================

``signoff run signoff/milnthorpe_demod.toml -j 8 --record`` ran on the layout
built by ``make layout route final gds views`` from commit e0bf822 (RTL of
commit 82b7e52, TAPS = 8, hand-built clock trees, repair in all three modes at
both corners). It took 43 minutes, most of it the KLayout DRC deck
(2,581 s), and ended in SIGNOFF PASS with 29 checks passed and five not
applicable. runs/signoff.csv holds its figures.

Closing lines of the run::

    PASS  slack        66 of 66 items passed, 568 s
    PASS  clocks       24 of 24 items passed, 794 s
    PASS  ir           2 of 2 items passed, 838 s
    PASS  gatesim      24 of 24 items passed, 840 s
    PASS  mutants      2 of 2 items passed, 1136 s
    PASS  rtl          6 of 6 items passed
            note: not a full proof: 678 of 21950 compare points rest on 20000 random cycles
    PASS  lvs          11 of 11 items passed, 1479 s
    PASS  drc          3 of 3 items passed, 2581 s
            note: density was not checked
    SIGNOFF PASS milnthorpe_demod: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - setup slack, func and capture
     - +0.976 ns
     - +3.428 ns
     - +4.125 ns
   * - setup slack, shift
     - +3.798 ns
     - +7.569 ns
     - +9.185 ns
   * - hold slack, func and capture
     - +0.351 ns
     - +0.134 ns
     - +0.044 ns
   * - hold slack, shift
     - +0.518 ns
     - +0.194 ns
     - +0.081 ns

Other figures: 36,422 synthesized cells, 42,216 placed cells,
493,844 um2 of cell area, 2.73 m of signal wire with 412,799 vias, no router
or DRC violation, clock pin slew 128 ps at the typical corner, port
registers within 0.42 ns of their clock's mean arrival, power 101.0 mW on
the workload and a static drop of 0.105% (1.88 mV). Power and drop are
estimates, since the SRAMs have typical views only and take 4 mW each for
the drop analysis.

The project's own scripts on the same layout (``make -k own-checks``): the
OCC simulation 70 of 70, the four-state reset simulation 8 of 8, the scan
flush through all eight chains of the final netlist, the capture crossing
report (9,252 register pairs between clk_smp and clk_dsp, each timed by its
12.5 ns bound, worst slack +1.704 ns) and the floorplan check passed. The
clock report failed on clk_dsp:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Clock
     - Insertion min / mean / max
     - Skew
     - Result
   * - func and capture, ss
     - clk_dsp
     - 3.319 / 3.587 / 3.805 ns (limit 3.5)
     - 0.487 ns (limit 0.6)
     - fail
   * - func and capture, ss
     - clk_smp
     - 2.905 / 3.130 / 3.345 ns
     - 0.440 ns
     - pass
   * - shift, ss
     - scan_clk
     - 3.009 / 3.460 / 3.895 ns
     - -0.451 / +0.435 ns about the mean (window 1.2)
     - pass
   * - every mode, ff
     - every clock
     - at most 1.336 ns
     - at most 0.164 ns
     - pass

The latest clk_dsp sink, u_phase_tracker.real_part[8], sits behind three
clkbuf_4 balancing buffers (about 0.73 ns) that the tree adds to bring its
branch up to the slowest group, which lies inside the buffer stack. The
earliest sink already arrives at 3.319 ns, because the port buffer, the OCC
clock gate and its multiplexer take 1.15 ns before the first tree buffer.
This target stays open in signoff/pending with its figure. The floorplan
variant of r05's trial did not lower it (3.821 ns), so the next attempt is in
the tree: a larger multiplexer cell in the OCC (about 0.1 ns) and groups
balanced to a lower target with the slow branches inside the stack
restructured.

Not checked: metal density (the run does not ask for it), and the inside of
the SRAM macros, which are the kit's black boxes.
