Release run of 1.6 with every layout signed off
===============================================

r44 cloned commit ae05bbd into a fresh folder, linked build/ to an empty
folder and ran ``make signoff THREADS=4``. ae05bbd holds the build inputs
of 02421e8, which r43 built, and adds only records and documents. The
target built all eight layouts from synthesis to GDS and views, three at a
time, then signed each off with its own configuration, two at a time, and
ran the project's own checks on every layout. It took 157 minutes on 15
cores, against 166 minutes for six layouts in r37, at a peak of 34.8 GB in
use (free's used memory, sampled every 30 s, with the CI run below beside
the builds), against 32 GB in r37. It ended with every check passed but the
one item of release 1.3 that stands pending::

    SIGNOFF PASS milnthorpe_demod: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF PASS milnthorpe_demod_eco: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS milnthorpe_demod_90: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF PASS milnthorpe_demod_compact: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF PASS milnthorpe_demod_compact_b: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF PASS milnthorpe_demod_low_power: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF PASS milnthorpe_demod_90_low_power: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF PASS milnthorpe_demod_compact_low_power: 30 passed; not applicable: lock, frozen, levels, faults
    signoff: sign-off and every own check passed on the release layout, its ECO, the 90 MHz grade, the compact derivatives of 1.3 and 1.4, release 1.5 and release 1.6's grade and compact derivative
    signoff: open in signoff/pending:
    compact:clock_report:clk_dsp_insertion

lock is not applicable in a clone, which has no lock files beside it; the
recorded runs (r11, r15, r24, r29, r32, r36 and r40) ran it beside the
lock, and it passed. The record check held each configuration's figures to
runs/signoff.csv and passed 16 of 16 on each.

Time by phase
-------------

=========================================================  ==========
Phase                                                      Minutes
=========================================================  ==========
netlists, patched copies, SRAM views, eight layouts        0 to 15.5
1.0 and its ECO (1.1) signed off side by side              15 to 44
1.2 and 1.3 signed off, own checks on all eight layouts    44 to 80
1.4 and 1.5 signed off, checks on 1.2's and 1.3's
sign-off parasitics                                        81 to 114
1.6 grade and 1.6 compact signed off, then the checks
that read their sign-off parasitics                        114 to 157
=========================================================  ==========

The builds took 15.5 minutes here, against 28.7 minutes in r43, which ran
beside a sign-off run. In each sign-off run DRC is the last check to end,
24 to 41 minutes after the run starts, and LVS ends after 14 to 23 minutes.

Sums
----

Every GDS file, and every sum in the eight SHA256SUMS files (12 each),
came out as committed; each layout's build/.../handoff/SHA256SUMS is the
same file as the committed one in views/::

    e821dd90  1.0          build/flow/7_eco.gds                   views/1.0
    3245b838  1.1          build/eco/flow/8_status_dropped.gds    views/1.1
    c73f9c9d  1.2          build/grade90/flow/7_eco.gds           views/1.2
    0e658f11  1.3          build/compact/flow/7_eco.gds           views/1.3
    c01371f2  1.4          build/compact_b/flow/7_eco.gds         views/1.4
    5a6f0404  1.5          build/low_power/flow/7_eco.gds         views/1.5
    29b3ce23  1.6 grade    build/low_power_90/flow/7_eco.gds      views/1.6/grade90
    21810db0  1.6 compact  build/low_power_compact/flow/7_eco.gds views/1.6/compact

Sign-off's figures
------------------

From each run's figures line, and the clock report on each layout's
sign-off parasitics at ss in func:

============  =========  =========  ==========  ==========  ======================
Layout        Power mW   Setup ns   Hold ns     Period ns   clk_dsp ns, skew
============  =========  =========  ==========  ==========  ======================
1.0           103.4      +0.99973   +0.078445   12.5        3.376, 0.456
1.1 (ECO)     103.4      +0.99973   +0.078445   12.5        3.376, 0.456
1.2           109.78     +0.91456   +0.10042    11.111      3.496, 0.577
1.3           104.02     +0.4647    +0.055505   12.5        3.733, 0.580 (pending)
1.4           102.66     +0.70381   +0.088522   12.5        3.415, 0.507
1.5           65.163     +0.56935   +0.039911   12.5        3.466, 0.546
1.6 grade     67.17      +0.30946   +0.096593   11.111      3.478, 0.442
1.6 compact   65.26      +0.81196   +0.10954    12.5        3.481, 0.488
============  =========  =========  ==========  ==========  ======================

Each is the figure of the layout's recorded run, as the record check
requires.

Own checks
----------

On each of the eight layouts::

    clock: 21 passed, 0 failed                    (seven layouts)
    clock: 19 passed, 2 open, 0 failed            (1.3: clk_dsp insertion, pending)
    grade: 8 configurations, 42 passed, 0 failed
    occ: 70 passed, 0 failed                      (each at its own period)
    occ: the faulty OCC (scan_clk_low.v) was caught   (each; its run ends "53 passed, 18 failed")
    reset_x 8 passed, 0 failed
    bench_x: 12 passed, 0 failed                  (1.5 and 1.6 on 1.5's RTL)
    scan: 8 chains passed, 0 problems
    check_floorplan: PASS                         (the derivatives to their own figures)
    abstract: ..., 0 problems: pass               (the router reached 121 of 121 signal pins)

Capture crossings, all with 0 failed::

    1.0, 1.1      9,252 paths
    1.2           9,168 paths
    1.3, 1.4      8,834 paths
    1.5           9,666 paths, worst +1.427 ns
    1.6 grade     9,204 paths, worst +1.476 ns
    1.6 compact   9,206 paths, worst +1.263 ns

Pin compatibility and gating::

    compare: 134 items the same, 0 differences, PASS   (1.2, 1.5 and the 1.6 grade against views/1.1, the 1.6 compact against views/1.4)
    pin-compat: failed on the moved pin, the changed USE, the removed pin, the moved strap, the changed SIZE, the unparsed statement and the missing file, as it must
    gating: 9 macros, 0 failures                  (1.5 and both 1.6 final netlists)
    gating: the gate's enable tied on and tied off and the store's select held at 1 were all caught, as they must be
    eco: stopped on the layout without the clear decode, as it must

The lines that end in FAIL in the log are the failing copies of the
checks (faulty OCC netlists, broken floorplans, moved pins, broken gating
copies), each of which must fail and did.

CI beside it
------------

``bash .ci/run`` from a second clean clone of ae05bbd, with HOME unset,
ran beside r44's builds and ended ``57 passed, 0 failed`` in 541 s (9.0
minutes), against 624 s for 43 steps beside r37. The longest steps are
the function checks on the RTL and on the ECO's copy (393 and 400 s) and
the proofs that the faults are caught (324 and 291 s); the 1.6 steps run
beside them. The negative proof found its counterexample this time; its
failure under load in r43 stays listed.

What was not run
----------------

Nothing of ``make signoff`` was left out. The layout pictures and excerpts
of r36, r40 and earlier runs stand: r44 made the same layouts.
