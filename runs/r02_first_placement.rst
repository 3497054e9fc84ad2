First placement and trial clock tree
====================================

The TAPS = 6 netlist (34,124 cells) was taken through floorplan, scan
swapping, first placement, stitching, timing-driven placement and a trial
clock tree with ``make layout``. The die was 2966.54 x 2374.56 um, and
utilization by the specification's definition (standard cells with scan
flops plus macros, over the core outside the keep-out) was 45.0% at the
floorplan and 45.3% after placement repair.

Placed timing at ss in func mode, with scan flops, OCV and uncertainty and
ideal clocks, before timing repair:

.. list-table::
   :header-rows: 1

   * - Clock
     - Worst slack
     - Limit (5% of period)
     - Worst path
   * - clk_dsp
     - -1.013 ns
     - -0.63 ns
     - u_burst_writer.energy2[9] to u_timing_recovery.phase_select[1]
   * - clk_smp
     - +0.399 ns
     - -0.69 ns
     - u_smp_regs.step[2] to u_resampler.stage2_remainder[10]
   * - clk_ring
     - +37.16 ns
     -
     - ring output port

The clk_dsp miss was about 30 cells of comparator logic: two 32-bit compares,
a 32-bit select and a third compare in one cycle. The pair compares are now
registered before the final compare (commit "Set TAPS = 8, pipeline timing
recovery ..."), which costs one cycle of the estimator's start and nothing of
the tracker's rate.

The trial tree gave these figures at ss (late arrival with the 5% derate):

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion delay
     - Limit
     - Arrival spread
     - Limit
   * - clk_dsp
     - 4.848 ns
     - 3.5 ns
     - 0.183 ns
     - 0.6 ns
   * - clk_smp
     - 3.728 ns
     - 3.5 ns
     - 0.076 ns
     - 0.6 ns

Every clk_dsp sink lay within about 2 mm of the pin, so distance is not the
cause. The tree had about ten levels of buffers at 0.36 to 0.44 ns each after
1.0 ns of port buffer, OCC clock gate and mux, and the latest sinks were the
OCC's own registers, which are clocked ahead of the OCC and should not be
balanced with the rest. After the trial tree and timing repair, with the SDC
read again so that port budgets count from the mean clock arrival, setup
slack was +1.369 ns on clk_dsp and +0.730 ns on clk_smp.

Global routing of this database completed without overflow in its final
report, with a hot spot of 132% at the port-1 corner of bank 0's east column
(about x = 1352 to 1380 um, y = 869 to 897 um).

Not run on this database: shift and capture timing, hold, the fast corner and
the equivalence of the placed netlist.
