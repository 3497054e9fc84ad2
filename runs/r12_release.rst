Release run from a clean checkout
=================================

Release 1.0 is commit 5c1fd4a. The release run cloned that
commit into a fresh folder, linked build/ to an empty folder, and ran
``make signoff``, which synthesizes the RTL, builds the layout to the ECO
stage, the GDS and the hand-off views, runs the whole sign-off and the
project's own checks. It took 35 minutes on 15 cores (DRC 1,775 s) and
ended in SIGNOFF PASS with 31 checks passed, and with every own check
passed::

    PASS  rebuilt      9 of 9 items passed, 2 s
    PASS  slack        66 of 66 items passed, 323 s
    PASS  clocks       24 of 24 items passed, 489 s
    PASS  lvs          11 of 11 items passed, 1024 s
    PASS  drc          3 of 3 items passed, 1775 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS milnthorpe_demod: 31 passed; not applicable: frozen, levels, faults
    occ: 70 passed, 0 failed
    reset_x 8 passed, 0 failed
    scan: 8 chains passed, 0 problems
    clock: 21 passed, 0 failed
    crossings: 9252 paths, 0 failed, written to build/reports/capture_crossings.txt: pass
    check_floorplan: PASS
    signoff: sign-off and every own check passed

The record check compared the run's figures with runs/signoff.csv of run
r11 and found every one within 2%. All figures came out the same as r11's,
to the last digit: setup slack +0.99973 ns, hold slack +0.078445 ns, power
103.4 mW, 36,422 synthesized cells.

The rebuilt check compared the committed views in views/ with the ones just
built, views/SHA256SUMS among them, so the GDS of the clean build has the
SHA-256 of the committed one. The same was seen directly:

.. code-block:: text

   e821dd902fad4d6f2d98ab3f4b89454f2c9fccc7e621191ec7f7143fab90fb54  build/flow/7_eco.gds, clean checkout
   e821dd902fad4d6f2d98ab3f4b89454f2c9fccc7e621191ec7f7143fab90fb54  build/flow/7_eco.gds, working build of r11

The ECO stage again found nothing to repair.
