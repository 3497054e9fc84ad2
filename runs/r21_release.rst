Release runs of 1.1.1 from a clean checkout
===========================================

r21, commit 909cc83
-------------------

r21 cloned commit 909cc83 into a fresh folder, linked build/ to an empty
folder and ran ``make signoff`` at THREADS = 4, as r17 did for release 1.1.
The target synthesized the RTL, built the release 1.0 layout and its views,
then the ECO's patched copy, its synthesis, the ECO layout and its views, ran
both sign-off configurations side by side, and then the project's own checks
on both layouts and the ECO's negative test. It took 54 minutes on 15 cores,
beside ``make grade-bench`` (r19) and the seed draws of r20, and ended with
every check passed::

    PASS  bench        18 of 18 items passed, 265 s          (release layout)
    PASS  gatesim      24 of 24 items passed, 1071 s
    PASS  mutants      2 of 2 items passed, 1460 s
    PASS  drc          3 of 3 items passed, 2554 s
    PASS  rebuilt      8 of 8 items passed, 3 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS milnthorpe_demod: 30 passed; not applicable: lock, frozen, levels, faults
    PASS  rebuilt      8 of 8 items passed, 2 s              (ECO layout)
    PASS  frozen       7 of 7 items passed, 468 s
    PASS  drc          3 of 3 items passed, 2391 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS milnthorpe_demod_eco: 31 passed; not applicable: lock, levels, faults
    signoff: sign-off and every own check passed on the release layout and its ECO

lock is not applicable in a clone, which has no lock files beside it. The
rebuilt check compared the reissued abstracts of views/1.0 and views/1.1, the
Liberty views, the SDCs and the SHA256SUMS with the ones just built. Both GDS
files kept their sums::

    e821dd902fad4d6f2d98ab3f4b89454f2c9fccc7e621191ec7f7143fab90fb54  build/flow/7_eco.gds
    3245b8381762ba38a9edce142c17738355a91f2db69499fe044a2c4a638a95e1  build/eco/flow/8_status_dropped.gds

The own checks, here on the release layout, ran at the grade's period::

    grade: 3 passed, 0 failed
    occ: clk_dsp period 12.5 ns from constraints/grade.tcl
    occ: 70 passed, 0 failed
    reset_x: clk_dsp period 12.5 ns from constraints/grade.tcl
    reset_x 8 passed, 0 failed
    scan: clk_dsp period 12.5 ns from constraints/grade.tcl
    scan: 8 chains passed, 0 problems
    clock: 21 passed, 0 failed
    crossings: 9252 paths, 0 failed, written to build/reports/capture_crossings.txt: pass
    check_floorplan: PASS
    abstract: clock ports clk_dsp, clk_ring, clk_smp, scan_clk, pins by USE: CLOCK 4 SIGNAL 117 POWER 1 GROUND 1
    abstract: build/flow/views/milnthorpe_demod.lef, 0 problems: pass

The same checks passed on the ECO layout, with the netlist-cut OCC
simulation and the ECO's negative test.

.. list-table::
   :header-rows: 1

   * - Figure
     - r17 (release 1.1)
     - r21, release layout
     - r21, ECO layout
   * - Setup slack at ss
     - +0.99973 ns
     - +0.999726 ns
     - +0.999726 ns
   * - Hold slack at ff
     - +0.078445 ns
     - +0.078445 ns
     - +0.078445 ns
   * - Cells after synthesis
     - 36,422 and 36,467
     - 36,422
     - 36,467
   * - Mutants, all and control
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20
   * - Lines and branches covered
     - 99.6%, 99.5%
     - 99.62%, 99.48%
     - 99.62%, 99.48%
   * - Power on the workload (estimate)
     - 103.4 mW
     - 103.4 mW
     - 103.4 mW
   * - Nets rerouted by the ECO
     - 66
     -
     - 66

The record check held every main figure within 2% of the committed ones.

r22, commit 78d0829 (release 1.1.1)
-----------------------------------

Commit 78d0829 adds the four-state run of every bench run to the own checks
(``make bench-four-state``, on the RTL and on the ECO's patched copy) and
changes nothing else that the build reads. r22 repeated the whole target
from a clean checkout of it, beside a CI run, in 56 minutes, and ended with
every check passed::

    PASS  bench        18 of 18 items passed, 423 s          (release layout)
    PASS  gatesim      24 of 24 items passed, 1188 s
    PASS  mutants      2 of 2 items passed, 1608 s
    PASS  drc          3 of 3 items passed, 2649 s
    PASS  rebuilt      8 of 8 items passed, 0 s
    SIGNOFF PASS milnthorpe_demod: 30 passed; not applicable: lock, frozen, levels, faults
    PASS  frozen       7 of 7 items passed, 386 s            (ECO layout)
    PASS  drc          3 of 3 items passed, 2677 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS milnthorpe_demod_eco: 31 passed; not applicable: lock, levels, faults
    bench_x: 12 passed, 0 failed                              (on both layouts' sources)
    signoff: sign-off and every own check passed on the release layout and its ECO

Both GDS files kept their sums (e821dd90... and 3245b838...), and every
figure of the table above came out as in r21: setup +0.999726 ns, hold
+0.078445 ns, 27 of 30 and 20 of 20 mutants in both configurations, with
the survivors 7, 29 and 32.

