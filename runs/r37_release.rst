Release run of 1.5 from a clean checkout
========================================

r37 cloned commit 95e483d into a fresh folder, linked build/ to an empty
folder and ran ``make signoff`` at THREADS = 4. The target built, from
synthesis, the release 1.0 layout and its views, the ECO's patched copy and
the ECO layout of release 1.1, the 90 MHz grade, the compact derivatives of
releases 1.3 and 1.4, and release 1.5 from its own patched copy and
synthesis, each with its views. It signed off 1.0 and 1.1 side by side, then
the grade and 1.3's derivative side by side while the project's own checks
ran on all six layouts, then 1.4's derivative and 1.5 side by side, and last
the clock reports that read their sign-off parasitics. It took 166 minutes
on 15 cores, with a CI run beside its first 10 minutes, at a peak of 32 GB of
memory in use, and ended with every check passed but the one item of release
1.3 that stands pending::

    SIGNOFF PASS milnthorpe_demod: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF PASS milnthorpe_demod_eco: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS milnthorpe_demod_90: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF PASS milnthorpe_demod_compact: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF PASS milnthorpe_demod_compact_b: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF PASS milnthorpe_demod_low_power: 30 passed; not applicable: lock, frozen, levels, faults
    clock: 19 passed, 2 open, 0 failed                (release 1.3's derivative)
    clock: 21 passed, 0 failed                        (every other layout)
    signoff: sign-off and every own check passed on the release layout, its ECO, the 90 MHz grade, the compact derivatives of 1.3 and 1.4 and release 1.5
    signoff: open in signoff/pending:
    compact:clock_report:clk_dsp_insertion

lock is not applicable in a clone, which has no lock files beside it; r36
ran it beside the lock, and it passed. The record check held each
configuration's figures to runs/signoff.csv, 1.5's to r36's, and passed 16
of 16 on each. The six GDS files, and every sum in the six SHA256SUMS files,
came out as committed::

    e821dd902fad4d6f2d98ab3f4b89454f2c9fccc7e621191ec7f7143fab90fb54  build/flow/7_eco.gds
    3245b8381762ba38a9edce142c17738355a91f2db69499fe044a2c4a638a95e1  build/eco/flow/8_status_dropped.gds
    c73f9c9d35836e4f08454bd417a513d88ab7440e795c0e5160f9ac98b0eca842  build/grade90/flow/7_eco.gds
    0e658f114fdf07b4f6fc0167040dcbc8b6b4a79d1d0bc8be1ddacbc6abe03d55  build/compact/flow/7_eco.gds
    c01371f251e8649c3af5df63513f85a344499467029f76a229f55766a18255b2  build/compact_b/flow/7_eco.gds
    5a6f0404c3c99313ef8f994e49454204fb5f3de7513cab6a9214e2382c76cd4d  build/low_power/flow/7_eco.gds

So the two new settings of the shared scripts (cts_port1_clocks and
row_gap_blockage), at their defaults, leave releases 1.0 to 1.4 as they
were, and release 1.5 rebuilds to its own sum.

The own checks on each layout::

    grade: 6 configurations, 31 passed, 0 failed   (each layout's run of check-grade)
    occ: 70 passed, 0 failed                      (each layout, at its own period)
    reset_x 8 passed, 0 failed                    (each layout)
    bench_x: 12 passed, 0 failed                  (each layout; 1.5 on its own RTL)
    scan: 8 chains passed, 0 problems             (each layout)
    crossings: 9252 paths, 0 failed               (1.0 and 1.1)
    crossings: 9168 paths, 0 failed               (the grade)
    crossings: 8834 paths, 0 failed               (1.3 and 1.4)
    crossings: 9666 paths, 0 failed               (1.5)
    check_floorplan: PASS                         (each layout, the derivatives to their own figures)
    abstract: ..., 0 problems: pass               (each layout)
    compare: 134 items the same, 0 differences, PASS   (the grade and 1.5 against 1.1)
    gating: 9 macros, 0 failures                  (1.5's final netlist)
    gating: the gate's enable tied on and tied off were both caught, as they must be
    eco: stopped on the layout without the clear decode, as it must

The OCC runs that end "53 passed, 18 failed" are each layout's run on a
netlist with the clk_dsp controller's scan clock tied low, which must fail,
and did; the "compare: FAIL" lines are the pin comparison's failing copies.
1.5's figures came out as in r36: 65.163 mW, setup +0.569 ns, hold +0.040
ns, clk_dsp 3.466 ns at ss in func and capture.

CI beside it
------------

``bash .ci/run`` from a second clean clone of 95e483d, with HOME unset, ran
its groups side by side and ended ``43 passed, 0 failed`` in 624 s (10.4
minutes), against 457 s for 36 steps on 9e9fc98, both beside a release run.
The seven new steps are 1.5's: synthesis (65 s), placement (63 s),
equivalence of the placed netlist with its RTL (291 s), the early check
(190 s), the floorplan check (7 s), the comparison of views/1.5's abstract
with 1.1's (0 s) and the gating check on the placed netlist (4 s).
