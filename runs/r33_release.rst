Release run of 1.4 from a clean checkout
========================================

r33 cloned commit 9e9fc98 into a fresh folder, linked build/ to an empty
folder and ran ``make signoff`` at THREADS = 4. The target synthesized the
RTL and built the release 1.0 layout and its views, then the ECO's patched
copy, its synthesis, the ECO layout and its views, the 90 MHz grade's
synthesis, layout and views, and the layouts and views of the compact
derivatives of releases 1.3 and 1.4 from the ECO's synthesis. It signed off
1.0 and 1.1 side by side, then the grade and 1.3's derivative side by side
while the project's own checks ran on all five layouts and the ECO's
negative test ran, then 1.4's derivative alone while the clock reports of
the grade and of 1.3 read their sign-off parasitics, and last 1.4's clock
report. It took 125 minutes on 15 cores, with a CI run beside its first 8
minutes, and a peak of 36.9 GB of memory in use, and ended with every check
passed but the one item of release 1.3 that stands pending::

    SIGNOFF PASS milnthorpe_demod: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF PASS milnthorpe_demod_eco: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS milnthorpe_demod_90: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF PASS milnthorpe_demod_compact: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF PASS milnthorpe_demod_compact_b: 30 passed; not applicable: lock, frozen, levels, faults
    clock: 19 passed, 2 open, 0 failed                (release 1.3's derivative)
    clock: 21 passed, 0 failed                        (release 1.4's derivative)
    signoff: sign-off and every own check passed on the release layout, its ECO, the 90 MHz grade and the compact derivatives of 1.3 and 1.4
    signoff: open in signoff/pending:
    compact:clock_report:clk_dsp_insertion

lock is not applicable in a clone, which has no lock files beside it; r32
ran it beside the lock, and it passed. The record check held each
configuration's figures to runs/signoff.csv, 1.4's to r32's, and passed 16
of 16 on each. The five GDS files, and every sum in the five SHA256SUMS
files, came out as committed::

    e821dd902fad4d6f2d98ab3f4b89454f2c9fccc7e621191ec7f7143fab90fb54  build/flow/7_eco.gds
    3245b8381762ba38a9edce142c17738355a91f2db69499fe044a2c4a638a95e1  build/eco/flow/8_status_dropped.gds
    c73f9c9d35836e4f08454bd417a513d88ab7440e795c0e5160f9ac98b0eca842  build/grade90/flow/7_eco.gds
    0e658f114fdf07b4f6fc0167040dcbc8b6b4a79d1d0bc8be1ddacbc6abe03d55  build/compact/flow/7_eco.gds
    c01371f251e8649c3af5df63513f85a344499467029f76a229f55766a18255b2  build/compact_b/flow/7_eco.gds

So the tree builder's new settings (small top groups merged, a
wider-spaced rule on named clocks' top nets), at their defaults, leave
releases 1.0 to 1.3 as they were.

The own checks on each layout::

    grade: 5 configurations, 26 passed, 0 failed   (each layout's run of check-grade)
    occ: 70 passed, 0 failed                      (each layout, at its own period)
    reset_x 8 passed, 0 failed                    (each layout)
    bench_x: 12 passed, 0 failed                  (each layout)
    scan: 8 chains passed, 0 problems             (each layout)
    crossings: 9252 paths, 0 failed               (1.0 and 1.1)
    crossings: 9168 paths, 0 failed               (the grade)
    crossings: 8834 paths, 0 failed               (1.3 and 1.4)
    check_floorplan: PASS                         (each layout, the derivatives to their own figures)
    abstract: ..., 0 problems: pass               (each layout)
    compare: 134 items the same, 0 differences, PASS   (the grade against 1.1)
    clock: 21 passed, 0 failed                    (1.0, 1.1, the grade and 1.4, on sign-off's parasitics)
    clock: 19 passed, 2 open, 0 failed            (1.3)
    eco: stopped on the layout without the clear decode, as it must

The OCC runs that end "53 passed, 18 failed" are each layout's run on a
netlist with the clk_dsp controller's scan clock tied low, which must fail,
and did.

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
   * - 1.4, compact
     - 3.415 ns (3.415 ns)
     - 0.507 ns (0.507 ns)

CI
--

CI ran from another fresh clone of 9e9fc98 with HOME unset, beside the
first 8 minutes of the release run: 36 passed, 0 failed in 457 s
(7.6 minutes), against 507 s for 31 steps on 8c11552. Release 1.4's
placement (31 s), equivalence proof (221 s), early check (111 s), floorplan
check (5 s) and the comparison of its committed abstract with 1.3's (134
items the same) ran in a group of their own beside 1.3's. The equivalence
proofs and early checks of the four placed layouts set its length (about
220 s and 110 to 137 s each, from 85 to 445 s), beside the bench and mutant
groups (406 and 415 s). lock is not applicable in the clone.
