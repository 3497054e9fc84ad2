Sign-off of release 1.8
=======================

Each 1.8 layout of r50 ran its own configuration with ``--record``, beside
the lock (signoff/milnthorpe_demod_handshake.toml,
milnthorpe_demod_90_handshake.toml and
milnthorpe_demod_compact_handshake.toml), and then the project's own checks
and reports on sign-off's parasitics (``make
handshake-{full,90,compact}-own-checks``, ``-signoff-checks``, ``-reports``).
The full slot and the grade ran side by side beside layout trials, the
compact derivative beside CI; each took 35 to 53 minutes. The full slot's
run is of its final layout, with the ECO stage's clock delay.

.. code-block:: text

   SIGNOFF PASS milnthorpe_demod_handshake: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS milnthorpe_demod_90_handshake: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS milnthorpe_demod_compact_handshake: 30 passed; not applicable: frozen, levels, faults, record

[frozen] freezes nothing in these configurations, since each layout is made
from synthesis; the pin comparison with release 1.7's abstract stands in for
it. Excerpts of the runs and of the clock reports are in
runs/r52_signoff_excerpts.txt, the worst paths of each clock pair in
runs/r52_worst_paths_full.txt, _grade90.txt and _compact.txt.

Figures
-------

At ss on sign-off's parasitics, hold at ff. Release 1.7's figures are from
r49.

.. list-table::
   :header-rows: 1

   * - Figure
     - Full, 1.8
     - Full, 1.7
     - Grade, 1.8
     - Grade, 1.7
     - Compact, 1.8
     - Compact, 1.7
   * - Setup: func, capture / shift (ns)
     - +0.719, +0.719 / +3.435
     - +0.524, +0.432 / +3.166
     - +0.307, +0.310 / +2.745
     - +0.352, +0.291 / +2.643
     - +0.505, +0.505 / +4.745
     - +0.888, +0.314 / +4.515
   * - Hold: func, capture / shift (ns)
     - +0.064, +0.063 / +0.034
     - +0.092, +0.087 / +0.032
     - +0.102
     - +0.097
     - +0.099, +0.099 / +0.103
     - +0.119
   * - clk_dsp insertion, skew (ns)
     - 3.367, 0.517
     - 3.504, 0.557
     - 3.414, 0.590
     - 3.510, 0.462
     - 3.556, 0.589
     - 3.492, 0.493
   * - clk_smp insertion, skew (ns)
     - 3.162, 0.448
     - 3.201, 0.420
     - 3.292, 0.542
     - 3.203, 0.527
     - 3.041, 0.415
     - 3.196, 0.385
   * - Power on the workload (mW)
     - 64.28
     - 65.23
     - 66.20
     - 67.23
     - 64.13
     - 65.30
   * - Static IR drop
     - 0.090%
     - 0.083%
     - 0.085%
     - 0.074%
     - 0.067%
     - 0.068%
   * - Cell area (um2)
     - 500,087
     -
     - 507,134
     -
     - 496,002
     -

Every run: bench 18 of 18, coverage 99.34% of lines and 99.16% of branches,
mutants 28 of 30 and 20 of 20 (survivors 20 and 28; mutant 7, which
survived on 1.5 and 1.7, is caught), DRC, LVS, antennas and routing clean,
4.000 cycles a symbol. The lines that coverage misses include burst_writer's
two saturation branches of the words counter, which no run reaches.

Own checks
----------

On each of the three layouts, with the checks that must fail seen to fail::

    clock: 21 passed, 0 failed                     (full and grade)
    clock: 19 passed, 2 open, 0 failed             (compact: clk_dsp insertion in func and capture, pending)
    occ: 70 passed, 0 failed                       (the faulty OCC's run: 53 passed, 18 failed)
    reset_x 8 passed, 0 failed
    bench_x: 12 passed, 0 failed
    scan: 8 chains passed, 0 problems              (7,208 scan flops)
    check_floorplan: PASS
    abstract: ..., 0 problems: pass                (the router reached 121 of 121 signal pins)
    compare: 134 items the same, 0 differences, PASS   (against views/1.7/full, grade90 and compact)
    gating: 9 macros, 0 failures                   (10,496 clk0 edges in 25,692 cycles, none on clk1)
    crossings: 9,667, 9,210 and 9,275 paths, 0 failed, worst +1.514, +1.296 and +1.549 ns

Reports
-------

From ``make handshake-*-reports`` on sign-off's parasitics:

.. list-table::
   :header-rows: 1

   * - Report
     - Full
     - Grade
     - Compact
   * - Half-cycle SRAM read, least setup (ns)
     - +2.751
     - +2.078
     - +1.861
   * - Read flops, farthest from dout0 (um)
     - 1,299
     - 1,190
     - 1,427
   * - SRAM pin slew, clock / other (ns)
     - 0.121 / 1.124
     - 0.121 / 1.447
     - 0.124 / 1.378
   * - SRAM gate enables, least setup / hold (ns)
     - +4.925 / +0.418
     - +3.167 / +0.465
     - +4.290 / +0.810
   * - Ports, least setup / hold (ns)
     - +0.803 (m_axis_tready) / +0.064
     - +0.308 (sched_data) / +0.151
     - +0.760 (m_axis_tready) / +0.100

GDS
---

The sums of the signed-off GDS files, which the SHA256SUMS of views/1.8/
also give. ``make handshake-{full,90,compact}-gds`` at a690323, whose build
inputs are those of 3e4aa0c, found every stage up to date::

    bf212d52  build/handshake/full/flow/7_eco.gds
    2a2d7a64  build/handshake/grade90/flow/7_eco.gds
    0ae14362  build/handshake/compact/flow/7_eco.gds

What was not run
----------------

``make signoff`` was not run as one command from a clean checkout; each 1.8
layout was built, signed off and checked on its own, and releases 1.0 and 1.2
to 1.6 were not rebuilt in this run.
