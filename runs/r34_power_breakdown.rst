Release 1.1's power on the workload, broken down
================================================

Release 1.5 is to draw at most 72 mW on the sustained workload, 30% below
release 1.1's 103.4 mW (runs r11 and r15). Before any change, this run
breaks 1.1's figure down from sign-off's own power output and counts, from
a simulation of the same workload, the cycles in which each SRAM is
accessed. Each change of 1.5 is argued from the two.

What was run
------------

- r34: ``signoff run signoff/milnthorpe_demod_eco.toml --only power -j 4
  --out build/signoff_r34_power`` on the released 1.1 layout (GDS sum
  3245b838..., as in views/1.1). It gave 103.402 mW, as r11 and r15 did.
- ``scripts/power_breakdown.py build/signoff_r34_power`` split the figure by
  part, SRAM instance and cell class, from report.json and
  power/instances.tsv (runs/r34_power_breakdown.txt).
- ``make gating-check GATING_NETLIST=build/eco/flow/8_status_dropped.v`` ran
  the bench's workload run on 1.1's final netlist and counted, for each
  SRAM, the clk_dsp cycles, the cycles that access it (csb0 low at the
  edge) and the edges at clk0 and clk1 (runs/r34_gating_1.1.txt). The check
  fails on 1.1, as it must: every macro is clocked in every cycle on both
  ports.

Breakdown of 103.402 mW
-----------------------

.. list-table::
   :header-rows: 1

   * - Part
     - mW
     - Note
   * - Drop analysis's fixed part
     - 36.000
     - 4 mW added to each of the nine SRAMs outside the instance list;
       sign-off adds it to each instance, and no design change moves it
   * - SRAM clock edges
     - 38.418
     - 16 bank clock pins at 2.209 mW and 2 store clock pins at 1.534 mW;
       port 0 and port 1 take 19.21 mW each
   * - SRAM leakage
     - 0.151
     -
   * - Clock buffers
     - 12.280
     - 1,173 cells (sign-off's clock group, 15.568 mW, holds the clock
       buffers and gates but for 0.18 mW of buffers that drive data)
   * - Clock gates
     - 3.473
     - 1,196 sdlclkp cells, the unit gates split into leaf drivers
   * - Registers
     - 7.065
     - 7,198 cells, equal to sign-off's sequential part; the bank and
       store read registers take 0.86 mW of it
   * - Other logic
     - 6.013
     - combinational cells, leakage of the standard cells 0.001 mW

So the design sets 67.4 mW of the 103.4 mW, and 57% of that is the SRAMs'
clock edges. The kit's SRAM views charge 13.81 pJ (512x32) and 9.59 pJ
(256x32) of internal energy for each edge at clk0 or clk1, whatever csb0
and csb1 hold, so only an edge that does not arrive saves energy.

Accesses on the workload
------------------------

The workload runs 25,460 clk_dsp cycles between the falling edges that the
check counts from (318.66 us at 12.5 ns, sign-off's workload_ns):

.. list-table::
   :header-rows: 1

   * - Macro
     - Accesses
     - Share
   * - banks 0 and 1, phases 0, 1 and 3 (six macros)
     - 1,024 each (writes)
     - 4.02%
   * - banks 0 and 1, phase 2
     - 2,048 each (1,024 writes, 1,024 reads)
     - 8.04%
   * - the estimator's store
     - 256 (128 writes, 128 reads)
     - 1.01%

Port 1 is never selected. The split into reads and writes came from a
one-off count of web0 at each clk0 edge beside the check; the check itself
counts accesses only.

Expected savings, before any change
-----------------------------------

- Port 1 stopped: 8 x 2.209 + 1.534 = 19.21 mW.
- Port 0 clocked only in its access cycles: (6 x 4.02% + 2 x 8.04%) x
  2.209 + 1.01% x 1.534 = 0.90 mW left of 19.21 mW, so 18.31 mW saved.
- Nine clock gates, one a macro, each switching its clock pin in every
  cycle: about 0.12 mW at the 2.9 uW a gate that 1.1's gates take.

Together about 103.4 - 19.21 - 18.31 + 0.12 = 66.0 mW, against the 72 mW
goal; port 1 alone would give about 84 mW. The read registers (0.86 mW) and
the rest of the clock tree were left as they are: gating the read registers
again would save at most their clock-pin share of 0.86 mW and put a gated
branch on the half-cycle read path, and no other ungated group of the tree
comes near the SRAMs' 37.5 mW. The measured figures of 1.5 are in
runs/r35_low_power_layout.rst and runs/r36_low_power_signoff.rst.
