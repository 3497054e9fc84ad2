Release run of 1.3 from a clean checkout
========================================

r30 cloned commit 8c11552 into a fresh folder, linked build/ to an empty
folder and ran ``make signoff`` at THREADS = 4. The target synthesized the
RTL and built the release 1.0 layout and its views, then the ECO's patched
copy, its synthesis, the ECO layout and its views, the 90 MHz grade's
synthesis, layout and views, and the compact derivative's layout and views
from the ECO's synthesis. It signed off 1.0 and 1.1 side by side, then the
grade and the derivative side by side while the project's own checks ran on
all four layouts and the ECO's negative test ran, then the two clock reports
that read the grade's and the derivative's sign-off parasitics. It took 93
minutes on 15 cores, with a CI run beside its first 9 minutes, and a peak of
36.0 GB of memory in use, and ended with every check passed but the one item
that stands pending::

    SIGNOFF PASS milnthorpe_demod: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF PASS milnthorpe_demod_eco: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS milnthorpe_demod_90: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF PASS milnthorpe_demod_compact: 30 passed; not applicable: lock, frozen, levels, faults
    clock: 19 passed, 2 open, 0 failed                (the derivative)
    signoff: sign-off and every own check passed on the release layout, its ECO, the 90 MHz grade and the compact derivative
    signoff: open in signoff/pending:
    compact:clock_report:clk_dsp_insertion

lock is not applicable in a clone, which has no lock files beside it; r24
and r29 ran it beside the lock, and it passed. The record check held each
configuration's figures to runs/signoff.csv, the derivative's to r29's, and
passed 16 of 16 on each. The four GDS files, and every sum in the four
SHA256SUMS files, came out as committed::

    e821dd902fad4d6f2d98ab3f4b89454f2c9fccc7e621191ec7f7143fab90fb54  build/flow/7_eco.gds
    3245b8381762ba38a9edce142c17738355a91f2db69499fe044a2c4a638a95e1  build/eco/flow/8_status_dropped.gds
    c73f9c9d35836e4f08454bd417a513d88ab7440e795c0e5160f9ac98b0eca842  build/grade90/flow/7_eco.gds
    0e658f114fdf07b4f6fc0167040dcbc8b6b4a79d1d0bc8be1ddacbc6abe03d55  build/compact/flow/7_eco.gds

So the layout scripts' new settings (die height, keep-out in sites and
rows, the macro script, regions, the ring tree's mux, balance and join, the
ECO stage's clock delays) leave releases 1.0, 1.1 and 1.2 as they were.

The own checks on each layout::

    grade: 3 configurations, 16 passed, 0 failed   (each layout's run of check-grade)
    occ: 70 passed, 0 failed                      (each layout, at its own period)
    reset_x 8 passed, 0 failed                    (each layout)
    bench_x: 12 passed, 0 failed                  (each layout)
    scan: 8 chains passed, 0 problems             (each layout)
    crossings: 9252 paths, 0 failed               (1.0 and 1.1)
    crossings: 9168 paths, 0 failed               (the grade)
    crossings: 8834 paths, 0 failed               (the derivative)
    check_floorplan: PASS                         (each layout, the derivative to its own figures)
    abstract: ..., 0 problems: pass               (each layout)
    compare: 134 items the same, 0 differences, PASS   (the grade against 1.1)
    clock: 21 passed, 0 failed                    (1.0, 1.1 and the grade, on sign-off's parasitics)
    clock: 19 passed, 2 open, 0 failed            (the derivative)
    eco: stopped on the layout without the clear decode, as it must

The clock reports on sign-off's parasitics at ss:

.. list-table::
   :header-rows: 1

   * - Layout
     - clk_dsp insertion, func (capture)
     - clk_dsp skew, func (capture)
   * - 1.0
     - 3.376 ns (3.434 ns)
     - 0.456 ns (0.514 ns)
   * - 1.1
     - 3.376 ns (3.441 ns)
     - 0.456 ns (0.520 ns)
   * - 1.2, 90 MHz
     - 3.496 ns (3.496 ns)
     - 0.577 ns (0.577 ns)
   * - 1.3, compact
     - 3.733 ns (3.733 ns), open
     - 0.580 ns (0.580 ns)

CI
--

CI ran from another fresh clone of 8c11552 with HOME unset, beside the first
9 minutes of the release run: 31 passed, 0 failed in 507 s (8.5 minutes),
against 1423 s (24 minutes, 25 steps) on 8e33401. The two mutant runs bound
it (458 and 455 s from the start); the derivative's synthesis, placement,
equivalence proof (219 s), early check (142 s), floorplan check and its six
failing copies ran in their own group beside them. lock is not applicable in
the clone.
