Power of releases 1.2 and 1.4 on the workload, broken down
==========================================================

Release 1.6 lays release 1.5's SRAM clock gating out again in the slots of
release 1.2 (the 90 MHz grade) and release 1.4 (the compact derivative), at
30% less power than each: at most 76.8 mW for the grade and 71.8 mW for the
compact derivative. Before any change, this run breaks both released figures
down in the way r34 broke down release 1.1's.

What was run
------------

- ``signoff run signoff/milnthorpe_demod_90.toml --only power -j 3`` and the
  same for ``milnthorpe_demod_compact_b.toml``, each with its own ``--out``,
  on the released layouts (GDS sums c73f9c9d... and c01371f2..., as in
  views/1.2 and views/1.4). They gave 109.783 mW and 102.658 mW, as r24 and
  r32 did.
- ``scripts/power_breakdown.py`` on each output folder
  (runs/r38_power_breakdown_1.2.txt and runs/r38_power_breakdown_1.4.txt).
- ``make gating-check`` on release 1.2's final netlist at 11.111 ns
  (``GRADE_FILE=constraints/grade90/grade.tcl``), for the cycle and access
  counts of the workload at the grade's period (runs/r38_gating_1.2.txt).
  The check fails there, as it must: every macro is clocked in every cycle
  on both ports.

Breakdown
---------

.. list-table::
   :header-rows: 1

   * - Part, mW
     - 1.2, 90 MHz
     - 1.4, compact
     - 1.1 (r34)
   * - Drop analysis's fixed part
     - 36.000
     - 36.000
     - 36.000
   * - SRAM clock edges
     - 43.217
     - 38.418
     - 38.418
   * - SRAM leakage
     - 0.151
     - 0.151
     - 0.151
   * - Clock buffers
     - 13.469
     - 11.667
     - 12.280
   * - Clock gates
     - 3.437
     - 3.321
     - 3.473
   * - Registers
     - 7.229
     - 7.022
     - 7.065
   * - Other logic
     - 6.278
     - 6.077
     - 6.013
   * - Total
     - 109.783
     - 102.658
     - 103.402

The SRAM clock edges of the grade are 1.1's 38.418 mW times 90/80 (43.22
mW), as expected: each macro's edge energy is fixed and the grade has 12.5%
more edges a second. The compact derivative has 1.1's netlist at 1.1's
clock, so its SRAM figure is 1.1's to the microwatt.

Workload at 11.111 ns
---------------------

The workload ran 28,380 clk_dsp cycles at 11.111 ns against 25,460 at 12.5
ns. The accesses are the same at both periods, because the bursts set them:
1,024 for bank phases 0, 1 and 3, 2,048 for phase 2 and 256 for the store.
So at 90 MHz the banks are accessed in 3.61% or 7.22% of the cycles and the
store in 0.90%, and an enable tied on would add 27,356 idle edges to a bank
of phase 0 (24,436 at 12.5 ns).

Expected figures
----------------

Release 1.5 cut 1.1's SRAM clock edges from 38.418 to 0.903 mW and added
0.12 mW of gates (r36). Scaled by frequency:

.. list-table::
   :header-rows: 1

   * - Layout
     - Before, mW
     - SRAM edges removed
     - Gated edges and gates added
     - Expected, mW
     - Goal, mW
   * - 1.6 grade, 90 MHz
     - 109.783
     - -43.217
     - +1.02, +0.13
     - 67.7
     - 76.8
   * - 1.6 compact
     - 102.658
     - -38.418
     - +0.90, +0.12
     - 65.3
     - 71.8

Clock buffers, registers and other logic are taken as unchanged. They differ
by up to 1.8 mW between layouts of the same netlist (1.1 and 1.4), so the
expected figures hold to about 2 mW.
