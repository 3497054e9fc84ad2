Release run of 1.2 from a clean checkout
========================================

r25 cloned commit 8e33401 into a fresh folder, linked build/ to an empty
folder and ran ``make signoff`` at THREADS = 4. The target synthesized the
RTL and built the release 1.0 layout and its views, then the ECO's patched
copy, its synthesis, the ECO layout and its views, then the 90 MHz grade's
synthesis, layout and views. It signed off 1.0 and 1.1 side by side, then
the grade while the project's own checks ran on all three layouts and the
ECO's negative test ran. It took 79 minutes on 15 cores, beside a CI run,
and ended with every check passed::

    SIGNOFF PASS milnthorpe_demod: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF PASS milnthorpe_demod_eco: 31 passed; not applicable: lock, levels, faults
    PASS  rebuilt      8 of 8 items passed, 1 s                (90 MHz grade)
    PASS  bench        18 of 18 items passed, 82 s
    PASS  slack        66 of 66 items passed, 262 s
    PASS  gatesim      24 of 24 items passed, 631 s
    PASS  mutants      2 of 2 items passed, 848 s
    PASS  drc          3 of 3 items passed, 1754 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS milnthorpe_demod_90: 30 passed; not applicable: lock, frozen, levels, faults
    signoff: sign-off and every own check passed on the release layout, its ECO and the 90 MHz grade

lock is not applicable in a clone, which has no lock files beside it; r24
ran it beside the lock, and it passed. The record check held each
configuration's figures to runs/signoff.csv: the grade's to r24's, 1.0's and
1.1's to r11's and r15's. The three GDS files, and every sum in the three
SHA256SUMS files, came out as committed::

    e821dd902fad4d6f2d98ab3f4b89454f2c9fccc7e621191ec7f7143fab90fb54  build/flow/7_eco.gds
    3245b8381762ba38a9edce142c17738355a91f2db69499fe044a2c4a638a95e1  build/eco/flow/8_status_dropped.gds
    c73f9c9d35836e4f08454bd417a513d88ab7440e795c0e5160f9ac98b0eca842  build/grade90/flow/7_eco.gds

So the changed constraints (the grade file that a mode file may name), the
layout scripts (fixed die width, pin reference, ECO rounds, npc spacers) and
the sign-off configurations leave releases 1.0 and 1.1 as they were.

The own checks on each layout, each at its own period::

    grade: 3 configurations, 16 passed, 0 failed
    occ: 70 passed, 0 failed                      (12.5, 12.5 and 11.111 ns)
    reset_x 8 passed, 0 failed
    bench_x: 12 passed, 0 failed
    scan: 8 chains passed, 0 problems
    clock: 21 passed, 0 failed
    crossings: 9252 paths, 0 failed               (1.0 and 1.1)
    crossings: 9168 paths, 0 failed               (the grade)
    check_floorplan: PASS
    abstract: ..., 0 problems: pass
    grade: 1 configuration, 19 passed, 0 failed   (1.0 and 1.1)
    grade: 1 configuration, 20 passed, 0 failed   (the grade)
    compare: 134 items the same, 0 differences, PASS
    pin-compat: failed on the moved pin, the changed USE, the removed pin, the moved strap, the changed SIZE, the unparsed statement and the missing file, as it must
    eco: stopped on the layout without the clear decode, as it must

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
     - 1.2, 90 MHz
   * - Setup slack at ss
     - +0.999726 ns
     - +0.999726 ns
     - +0.914557 ns
   * - Hold slack at ff
     - +0.078445 ns
     - +0.078445 ns
     - +0.100416 ns
   * - Cells after synthesis
     - 36,422
     - 36,467
     - 38,078
   * - Power on the workload, estimate
     - 103.4 mW
     - 103.4 mW
     - 109.78 mW

CI (.ci/run) ran beside r25 from a fresh clone of 8e33401 with HOME unset:
25 passed, 0 failed, in 1,423 s. The machine's used memory peaked at 39.8 GB
while both ran, during the layout builds.
