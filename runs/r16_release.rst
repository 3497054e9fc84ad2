Release runs of 1.1 from a clean checkout
=========================================

Each release run cloned the release commit into a fresh folder, linked
build/ to an empty folder, and ran ``make signoff`` at THREADS = 4. The
target builds the release 1.0 layout and its views, then the ECO's patched
copy, its synthesis, the ECO layout and its views, runs both sign-off
configurations side by side, and then the project's own checks on both
layouts and the ECO's negative test.

r16, commit 6fcfea2
-------------------

Both sign-off runs passed::

    SIGNOFF PASS milnthorpe_demod: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF PASS milnthorpe_demod_eco: 31 passed; not applicable: lock, levels, faults

The target then stopped on its next line, which printed the ends of the two
sign-off logs with ``tail -4``, an option that takes one file only::

    tail: option used in invalid context -- 4
    make: *** [Makefile:345: signoff] Error 1

So the own checks did not run in r16 itself. Commit 642fb1e prints the logs
with ``tail -n 4``. The own checks were then run by hand in the same build
(``make -k own-checks``, ``make -k eco-own-checks``, ``make test-eco-layout``),
and every one passed on both layouts. r17 repeated the whole target.

r17, commit 642fb1e (release 1.1)
---------------------------------

r17 took 49 minutes on 15 cores (DRC 2,331 s and 2,256 s, side by side) and
ended with every check passed::

    PASS  rebuilt      8 of 8 items passed, 1 s             (release layout)
    PASS  drc          3 of 3 items passed, 2331 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS milnthorpe_demod: 30 passed; not applicable: lock, frozen, levels, faults
    PASS  rebuilt      8 of 8 items passed, 1 s             (ECO layout)
    PASS  frozen       7 of 7 items passed, 570 s
    PASS  drc          3 of 3 items passed, 2256 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS milnthorpe_demod_eco: 31 passed; not applicable: lock, levels, faults

The own checks, first on the release layout and then on the ECO layout, and
the ECO's negative test::

    occ: 70 passed, 0 failed                  (and 18 failures of the broken netlist, as it must)
    reset_x 8 passed, 0 failed
    scan: 8 chains passed, 0 problems
    clock: 21 passed, 0 failed
    crossings: 9252 paths, 0 failed, written to build/reports/capture_crossings.txt: pass
    check_floorplan: PASS
    abstract: build/flow/views/milnthorpe_demod.lef, 0 problems: pass
    occ: 70 passed, 0 failed
    reset_x 8 passed, 0 failed
    scan: 8 chains passed, 0 problems
    clock: 21 passed, 0 failed
    crossings: 9252 paths, 0 failed, written to build/eco/reports/capture_crossings.txt: pass
    check_floorplan: PASS
    abstract: build/eco/flow/views/milnthorpe_demod.lef, 0 problems: pass
    eco: stopped on the layout without the clear decode, as it must
    signoff: sign-off and every own check passed on the release layout and its ECO

Both GDS files have the committed SHA-256 sums:

.. code-block:: text

   e821dd902fad4d6f2d98ab3f4b89454f2c9fccc7e621191ec7f7143fab90fb54  build/flow/7_eco.gds, release 1.0 layout
   3245b8381762ba38a9edce142c17738355a91f2db69499fe044a2c4a638a95e1  build/eco/flow/8_status_dropped.gds, release 1.1 layout

Figures
-------

The two runs gave the same figures, the same as r11 for the release layout
and r15 for the ECO layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release layout
     - ECO layout
   * - setup slack, ss (ns)
     - +0.999726
     - +0.999726
   * - hold slack, ff (ns)
     - +0.078445
     - +0.078445
   * - power (mW)
     - 103.396
     - 103.402
   * - synthesized cells
     - 36,422
     - 36,467 (patched RTL)
   * - mutants, all and control logic
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20
   * - lines and branches covered
     - 99.6%, 99.5%
     - 99.6%, 99.5%
   * - cells added, moved, removed, resized
     - 
     - 0, 0, 0, 0
   * - nets rerouted (frozen check)
     - 
     - 66
   * - GDS SHA-256
     - e821dd902fad4d6f...
     - 3245b8381762ba38...

The lock check had nothing to judge in either configuration, because the
clone stood in a folder without the locked files beside it. It passes in the
working checkout and in CI.
