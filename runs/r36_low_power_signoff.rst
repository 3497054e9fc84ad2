Release 1.5: sign-off and own checks
====================================

The layout of runs/r35_low_power_layout.rst (build/low_power, GDS sum
5a6f0404... in views/1.5/SHA256SUMS) was signed off with its own
configuration, signoff/milnthorpe_demod_low_power.toml: release 1.1's modes
and constraints, the locked limits, the die-area goal of 1.1 and a goal
power_mw of at most 72.0.

Sign-off
--------

``signoff run signoff/milnthorpe_demod_low_power.toml -j 6 --record --out
build/signoff/milnthorpe_demod_low_power``, beside the lock (lock passed):
SIGNOFF PASS, 30 checks passed, N/A frozen, levels, faults and record (the
figures written to runs/signoff.csv), 43 minutes, most of it the DRC deck.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Release 1.1 (r15, r34)
   * - setup slack at ss: func and capture / shift
     - +0.569 / +3.469 ns
     - +1.000 / +3.433 ns
   * - hold slack at ff: func and capture / shift
     - +0.072 / +0.040 ns
     - +0.078 / +0.091 ns
   * - power on the workload (goal at most 72.0 mW)
     - 65.163 mW
     - 103.402 mW
   * - of which the drop analysis's 4 mW for each SRAM
     - 36.000 mW
     - 36.000 mW
   * - energy of the workload (318.66 us)
     - 20.76 uJ
     - 32.95 uJ
   * - static IR drop
     - 0.083% (1.49 mV)
     - 0.104% (1.87 mV)
   * - mutants caught, all and control logic
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20
   * - lines and branches covered
     - 99.6%, 99.5%
     - 99.6%, 99.5%
   * - cells after synthesis (sign-off's count)
     - 36,339
     - 36,476 (patched RTL)
   * - wire length
     - 2,652,410 um
     -

Power, broken down (scripts/power_breakdown.py, runs/r36_power_breakdown.txt)
------------------------------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Part, mW
     - 1.5
     - 1.1
     - Expected (r34)
   * - drop analysis's fixed part
     - 36.000
     - 36.000
     - 36.0
   * - SRAM clock edges
     - 0.903
     - 38.418
     - 0.90
   * - SRAM leakage
     - 0.151
     - 0.151
     - 0.15
   * - clock buffers
     - 11.700 (1,006 cells)
     - 12.280 (1,173)
     - 12.3
   * - clock gates
     - 3.449 (1,195, the nine SRAM gates among them)
     - 3.473 (1,196)
     - 3.6
   * - registers
     - 7.287
     - 7.065
     - 7.1
   * - other logic
     - 5.671
     - 6.013
     - 6.0
   * - total
     - 65.163
     - 103.402
     - about 66.0

The SRAMs' clock edges fell by 37.52 mW, as expected to the hundredth. The
clock tree came out 0.6 mW below 1.1's: fewer delay buffers, with clk_dsp
balanced 0.3 ns under its latest branch. The design sets 29.2 mW of 1.5's
65.2 mW, against 67.4 mW of 1.1's.

Mutants
-------

Sign-off's draw for 1.5's RTL caught 27 of 30 and 20 of 20 in control logic,
with one equivalent mutant replaced in each draw. Three survive:

- 7 (u_ring_node.access_data never reset) and 29 (u_sample_fifo's
  write_gray_delayed never reset), as in 1.1's draw (runs/r08_mutant_runs.rst).
- 20, a gating mutant: the store's select stuck at 1 in ``select &
  ~scan_en``. The store is then selected and clocked in every cycle outside
  shift; outside its writes it reads the address it holds. The estimator
  uses the read word only with word_valid, two cycles after its own fetch,
  when the word is the one that fetch read, so no output changes; sign-off's
  proof did not decide it within its time. What it changes is the power: it is the store's
  enable tied on, which ``make test-gating-check`` shows the gating check
  failing on for a bank macro (24,436 idle edges), and which would read
  25,204 idle edges on the store. The bench is locked and cannot count
  clock edges, so the gating check is the test that stands for it.

Own checks and reports
----------------------

All on the final layout and netlist, the timing ones on sign-off's
parasitics of this run (``make low-power-own-checks SIGNOFF_CHECKS=``,
``make low-power-signoff-checks``, ``make low-power-reports``):

.. list-table::
   :header-rows: 1

   * - Check or report
     - Result
   * - clock report
     - 21 passed, 0 open: clk_dsp 2.920 / 3.226 / 3.466 ns at ss (min / mean
       / max), skew 0.546 ns, in func and capture; clk_smp 3.201 ns, 0.420
       ns; scan_clk -0.336 / +0.343 ns about the mean in shift; no clk1 pin
   * - SRAM clock gating on the workload (``gating-check``)
     - pass: 9 macros, clk0 edges equal to the access cycles (1,024 six
       times, 2,048 twice, 256), no idle edge, no clk1 edge
       (runs/r36_gating_1.5.txt); both faulty netlists caught
   * - SRAM gate enables (``sram-gates``)
     - pass (runs/r36_sram_gates.txt): setup slack at least +5.334 ns at ss, hold at least +0.516 ns
       at ff, in func and capture; each clk0 driven by its gate, at 3.007 to
       3.368 ns; fails on a required slack of 20 ns
   * - half-cycle read paths (``read-flops``)
     - pass: at least +3.273 ns at ss; read flops up to 1096 um from dout0
   * - SRAM pins (``sram-pins``)
     - pass: clk0 0.121 ns, other inputs at most 0.998 ns at ss; clk1 tied
   * - ports (``port-timing``)
     - worst setup +1.038 ns (m_axis_tready), hold +0.081 ns (samples)
   * - worst paths in every mode (``worst-paths``)
     - pass, runs/r36_worst_paths.txt
   * - OCC over 16 trigger phases
     - 70 of 70, cut from the final netlist (runs/low_power_occ_simulation.txt);
       the netlist with scan_clk low at the mux caught
   * - four-state reset release
     - 8 of 8
   * - scan flush
     - 8 chains, 7,120 flops
   * - four-state bench on 1.5's RTL
     - 12 of 12
   * - capture crossings
     - 9,666 paths, 0 failed, worst +1.427 ns
   * - floorplan check
     - pass, 45.4% after placement repair
   * - abstract check
     - pass, 121 of 121 pins reached by the router
   * - pin compatibility with release 1.1 (``check-pin-compat``)
     - 134 items the same, 0 differences; its failing copies caught
   * - equivalence of the placed netlist with 1.5's RTL
     - equivalent, 9 SRAM boxes compared at their pins
   * - grade check
     - 1.5's configuration against constraints/grade.tcl: passed

The worst-path report reads the hold of scan_in[4] into the ring node's
chain in shift at ff as +0.002 ns, where sign-off's timing report gives the
same path +0.290 ns (reference pin u_dsp_regs.pattern_word[13][29], input
arrival 1.075 ns); sign-off's least hold in shift is +0.040 ns. The cause of
the difference in the project's report was not established.

Pictures: runs/low_power_layout.png and runs/low_power_clk_dsp_tree.png.

Corrections
-----------

Two statements above do not hold, as later runs showed. The gating check
as it stood could not catch mutant 20 on the store: the check counted an
access wherever csb0 was low, and csb0 follows the mutated term, so it
would have read no idle edge, and the figure of 25,204 came from no run. The
check now holds accesses to the workload's counts and fails on that mutant
(r40). Sign-off's report gives scan_in[4] into the ring node +0.040 ns at
ff, not +0.290 ns; the project's report differed by 38 ps, because it read
the constraints before the parasitics (r41).
