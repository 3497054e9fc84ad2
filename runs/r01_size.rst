Size study at the first synthesis
=================================

The whole RTL was synthesized at the slow corner (ss, 1.60 V, 100 C) against
constraints/func.sdc with TAPS at 4, 6 and 8, using ``make synth-taps-N``.
Registers keep their RTL names, so the counts include the registers that
synthesis would otherwise have merged.

.. list-table::
   :header-rows: 1

   * - TAPS
     - Cells
     - Registers
     - Area (um2)
     - Against 38,000
   * - 4
     - 31,455
     - 5,862
     - 2,789,810
     - 17% under
   * - 6
     - 34,124
     - 6,464
     - 2,822,068
     - 10% under
   * - 8
     - 37,091
     - 7,066
     - 2,856,132
     - 2.4% under

The area column includes the nine macros (2,467,020 um2). Each pair of taps
adds about 3,000 cells, mostly the 16 x 2 x 12-bit coefficient registers and
two more 12x12 multipliers in each rail.

TAPS = 8 comes nearest the planned size and is the upper end of the accepted
range, so it was set as the design's value. The planned size stays 38,000
cells for the size check, whose ceiling is 1.5 times that.

Synthesis estimated the 12.5 ns clock as met after layout at every TAPS. Its
ideal-clock report before repair named the estimator's mean divider start as
the worst path (-3.6 ns), which the first placement was to judge.
