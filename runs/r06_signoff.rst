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

First whole run
---------------

A whole run on an earlier layout of the same netlist (the trial tree, timing
repair in func mode only, no port buffers) ended in SIGNOFF FAIL. Its
failing items, from report.json::

    slack  hold/shift/ss_100C_1v60     -0.34287 ns, scan_in[4] to u_ring_node.stage_data[1][5]/SCD; 3 of 23806 endpoints miss
    slack  setup/capture/ss_100C_1v60  -0.92242 ns, ring_in_valid to u_ring_node.access_data[1][4]/D; 16 of 15952 endpoints miss
    slack  hold/capture/ss_100C_1v60   -0.17758 ns, ring_in_valid to u_ring_node.stage_valid[0]/D
    clocks slew/func/tt_025C_1v80      279.84 ps (at most 150), u_resampler.delay_i[4][5]/CLK; 3775 of 7133 pins over
    electrical port_buffers            40 ports meet logic with no buffer or pad between: dsp_rst_n, m_axis_tdata[0] and 38 more
    drc    rule/npc.2                  7 markers, at (49.30, 686.93), (1739.34, 20.14) and 5 more
    rtl    registers                   2197 of 6574 registers' next states differ from the RTL
    gatesim final/test=ring            ring frame came out unasked (a check that held on the RTL alone)

Each was traced and fixed before this run:

.. list-table::
   :header-rows: 1

   * - Item
     - Cause
     - Fix
   * - shift and capture slack
     - the flow repaired timing in func mode only
     - repair times all three modes at both corners (flow/corners.tcl)
   * - clock pin slew
     - the trial tree's leaves drove up to 64 pins
     - the hand-built tree with leaf gates of at most eight registers
       (128 ps)
   * - port buffers
     - no buffer between ports and logic
     - buffer_ports before global routing
   * - npc.2
     - and2_0 has an npc notch at its west edge
     - one site of padding, filled with fill_1 before the decap
   * - rtl registers
     - the reference reading maps unpacked register arrays from memories
       under new names
     - the five units listed under [[retimed]]; the equivalence proof of
       the synthesized netlist covers them
   * - gatesim
     - a bench check expected register values after shift, which only the
       RTL keeps
     - checks run on capture pulses alone (:doc:`r04_mutants_coverage`)

Not checked: metal density (the run does not ask for it), and the inside of
the SRAM macros, which are the kit's black boxes.
