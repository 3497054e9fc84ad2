Bench and own simulations at other clk_dsp periods
==================================================

The next speed grade runs clk_dsp at 90 MHz (11.111 ns), pin-compatible
with release 1.1, and holds the bench, its vectors and the ECO bench patch
unchanged. The bench of release 1.1 did not hold at other periods. Its
reset_dsp run compared the first-beat latencies of two bursts whose last
input samples shared a clk_dsp phase at 12.5 ns only. Run from commit
c573b0d with ``tests/run_bench.py +test=reset_dsp --period-ns P``:

.. list-table::
   :header-rows: 1

   * - clk_dsp
     - Reference
     - Compared burst
     - Result
   * - 12.5 ns
     - 3816.126 ns
     - 3816.122 ns
     - pass
   * - 11.111 ns
     - 3402.324 ns
     - 3406.828 ns
     - pass, 4.5 ns apart against a window of 5.556 ns
   * - 11.5 ns
     - 3517.126 ns
     - 3524.622 ns
     - ``ERROR first beat 3524.622 ns after the last input sample, expected 3517.126 ns``

The ECO bench patch found a drop meeting a clearing write by taking the three
clocks to repeat every 300 ns, which they do with clk_dsp at 12.5 ns only,
and it assumed clk_smp at 15 ns. It also scaled ``$realtime`` inside one
expression, which Verilator evaluates in whole nanoseconds.

Fix
---

- The bench stretches the low phase of clk_smp before the edge that takes
  the last input sample of a compared burst, so that the sample is taken at
  exactly the reference burst's clk_dsp phase, on the 1 ps grid. It fails if
  the phases differ. The window stays at half a clk_dsp period.
- Burst 7 of reset_dsp follows burst 6 without a core reset between them and
  is compared too. ``make bench-broken`` holds back the first beat after each
  core reset by one clk_dsp cycle (tests/cases/bench_broken/
  first_beat_late_after_reset.patch) and sees reset_dsp fail at 12.5 and at
  11.111 ns (``first beat 3816.126 ns after the last input sample, expected
  3828.626 ns``).
- The reset during the estimator's fit pass is placed in clk_dsp cycles
  after the last sample, not in samples, so that it lands inside the fit
  pass at every period in the range. Placed in samples it drifted out of the
  pass towards 10.0 ns.
- The ECO bench places the clk_ring edge that takes B7 a quarter period
  after a clk_dsp rising edge and the clk_smp edge that takes the dropped
  start ahead of it, both by stretching a low phase, with clk_smp at its
  specified 13.888 ns. Each of 12 settings moves the drop half a period
  later. A read and a clearing write at one setting land alike, and the bench
  checks each edge against its place to the picosecond. It fails unless the
  reads pass the drop exactly once with settings on both sides, the step is
  below the period, and the write leaves STATUS.dropped at 1 from the first
  missing setting on and at 0 one setting before.
  ``make eco-bench-meet-broken`` moves the sweep 100 ns earlier and sees the
  ring run fail (``reads at settings 0 to 11 do not pass the drop once``).
- The bench prints the clk_dsp period it runs, which is twice the half
  period rounded to 1 ps (11.112 ns for 11.111 ns), and the bench runner
  fails when that differs from the period it asked for.

Runs
----

``make grade-bench`` at commit 7fc2e12 (52 minutes, two runs side by side) ran sign-off's bench and gate
simulation checks (``--only bench,gatesim``) on each layout with
configurations that differ from the release ones only in the clk_dsp
period of the design file. The gate simulation runs every run on the
synthesized netlist and the final netlist from three random starts and from
all ones.

.. list-table::
   :header-rows: 1

   * - Layout
     - clk_dsp
     - RTL runs
     - Synthesized netlist
     - Final netlist
     - Latency, reference and both compared bursts
   * - 1.0
     - 12.5 ns
     - 12 of 12
     - 12 of 12
     - 12 of 12
     - 3816.126 ns
   * - 1.0
     - 11.111 ns (11.112 applied)
     - 12 of 12
     - 12 of 12
     - 12 of 12
     - 3402.324 ns
   * - 1.0
     - 10.0 ns
     - 12 of 12
     - 12 of 12
     - 12 of 12
     - 3077.376 ns
   * - 1.0
     - 11.5 ns
     - 12 of 12
     - 12 of 12
     - 12 of 12
     - 3517.126 ns
   * - 1.1 (ECO), drop meeting at setting 5
     - 12.5 ns
     - 12 of 12
     - 12 of 12
     - 12 of 12
     - 3816.126 ns
   * - 1.1 (ECO), drop meeting at setting 6
     - 11.111 ns (11.112 applied)
     - 12 of 12
     - 12 of 12
     - 12 of 12
     - 3402.324 ns
   * - 1.1 (ECO), drop meeting at setting 7
     - 10.0 ns
     - 12 of 12
     - 12 of 12
     - 12 of 12
     - 3077.376 ns
   * - 1.1 (ECO), drop meeting at setting 5
     - 11.5 ns
     - 12 of 12
     - 12 of 12
     - 12 of 12
     - 3517.126 ns

Own simulations
---------------

The OCC simulation, the scan flush and the four-state reset simulation read
the period from constraints/grade.tcl and print it. In the release run r21
they ran at 12.5 ns. In a copy whose grade was set to 11.111 ns they ran at
that period on the final netlist of release 1.0::

    occ: clk_dsp period 11.111 ns from constraints/grade.tcl
    occ: 70 passed, 0 failed                 (RTL, and again cut from the final netlist)
    reset_x clk_dsp period 11.1110 ns
    reset_x 8 passed, 0 failed
    scan: simulating 8 chains at 11.111 ns
    scan: 8 chains passed, 0 problems
    grade: FAIL design.json: clk_dsp period_ns 12.5, the grade is 11.111
    grade: FAIL eco/design.json: clk_dsp period_ns 12.5, the grade is 11.111
    grade: FAIL signoff/milnthorpe_demod.limits.toml: clk_dsp period_ns 12.5, the grade is 11.111

The grade check failed there, as it must, because the design files still
gave 12.5 ns. Each runner fails when its bench prints another period than it
asked for, and each bench stops when the period is not given. The unit
testbenches in tests/units keep clk_dsp at 12.5 ns.

With the grade variable in the constraints, write_sdc gives the same
constraints in every mode as before, and the layouts rebuilt from a clean
checkout of 570dd58 reproduced every sum in views/1.0/SHA256SUMS and
views/1.1/SHA256SUMS, the GDS files among them.

Not run: the bench at periods below 10.0 ns or above 12.5 ns, and the unit
testbenches at any period but 12.5 ns.
