Release run of 1.0.1 from a clean checkout
==========================================

Release 1.0.1 is commit f89188b. The release run cloned it into a fresh
folder, linked build/ to an empty folder, and ran ``make signoff`` at
THREADS = 4. It took 40 minutes on 15 cores (DRC 2,030 s) and ended in
SIGNOFF PASS, with every own check passed, the netlist-cut OCC simulation
and the abstract check among them::

    PASS  rebuilt      8 of 8 items passed, 1 s
    PASS  slack        66 of 66 items passed, 390 s
    PASS  clocks       24 of 24 items passed, 502 s
    PASS  lvs          11 of 11 items passed, 1228 s
    PASS  drc          3 of 3 items passed, 2030 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS milnthorpe_demod: 30 passed; not applicable: lock, frozen, levels, faults
    occ: 70 passed, 0 failed
    reset_x 8 passed, 0 failed
    scan: 8 chains passed, 0 problems
    clock: 21 passed, 0 failed
    crossings: 9252 paths, 0 failed, written to build/reports/capture_crossings.txt: pass
    check_floorplan: PASS
    abstract: build/flow/views/milnthorpe_demod.lef, 0 problems: pass
    signoff: sign-off and every own check passed

The lock check had nothing to judge, because the clone stood in a folder
without the locked files beside it. It passes in the working checkout and in
CI. The OCC simulation ran on the controllers cut from the final netlist,
and its negative run, with the clk_dsp mux's scan_clk input tied low, failed
18 of its cases as it must.

The record check found every main figure within 2% of r11, and every figure
came out as in r11 and r12: setup slack +0.99973 ns, hold slack +0.078445 ns,
power 103.4 mW, 36,422 synthesized cells, cell area 504,702 um2. The GDS
has the SHA-256 of release 1.0:

.. code-block:: text

   e821dd902fad4d6f2d98ab3f4b89454f2c9fccc7e621191ec7f7143fab90fb54  build/flow/7_eco.gds, clean checkout of f89188b

The rebuilt check compared the LEF, the three Liberty views, the three SDCs
and SHA256SUMS with the ones just built. SHA256SUMS holds the netlist's,
SPEFs' and GDS's sums, so the netlist, though no longer committed, is
compared through it.
