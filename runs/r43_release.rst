Release run of 1.6
==================

r43 cloned commit 02421e8 into a fresh folder, linked build/ to an empty
folder and ran ``make layouts THREADS=4``, the first half of ``make
signoff``: the netlists, patched copies and SRAM views that several layouts
read, then all eight layouts to GDS and views, three at a time. It took 28.7
minutes on 15 cores, beside the sign-off run of the compact derivative in
/work's checkout and a CI run, and every GDS file and every sum in the eight
SHA256SUMS files came out as committed::

    e821dd90  1.0        build/flow/7_eco.gds
    3245b838  1.1        build/eco/flow/8_status_dropped.gds
    c73f9c9d  1.2        build/grade90/flow/7_eco.gds
    0e658f11  1.3        build/compact/flow/7_eco.gds
    c01371f2  1.4        build/compact_b/flow/7_eco.gds
    5a6f0404  1.5        build/low_power/flow/7_eco.gds
    29b3ce23  1.6 grade  build/low_power_90/flow/7_eco.gds
    21810db0  1.6 compact  build/low_power_compact/flow/7_eco.gds

So the four new settings of the shared scripts (cts_far_split,
cts_ring_min_drivers, npc_notch_mirrored and eco_metal_patches), at their
defaults, the ECO's delay buffer in front of a tree buffer and make's hash
files of their own leave releases 1.0 to 1.5 as they were.

It then signed off the two 1.6 layouts, each with its own configuration,
and ran their own checks and the checks on their sign-off parasitics:

    SIGNOFF PASS milnthorpe_demod_90_low_power: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF PASS milnthorpe_demod_compact_low_power: 30 passed; not applicable: lock, frozen, levels, faults
    clock: 21 passed, 0 failed                    (each; clk_dsp 3.478 and 3.481 ns at ss)
    grade: 8 configurations, 42 passed, 0 failed  (each)
    occ: 70 passed, 0 failed                      (each, at its own period)
    reset_x 8 passed, 0 failed                    (each)
    bench_x: 12 passed, 0 failed                  (each, on 1.5's RTL)
    scan: 8 chains passed, 0 problems             (each)
    crossings: 9204 paths, 0 failed               (the grade)
    crossings: 9206 paths, 0 failed               (the compact derivative)
    check_floorplan: PASS                         (each)
    abstract: ..., 0 problems: pass               (each)
    compare: 134 items the same, 0 differences, PASS   (the grade against 1.1, the compact against 1.4)
    gating: 9 macros, 0 failures                  (each final netlist)

lock is not applicable in a clone, which has no lock files beside it; the
runs of r40 ran it beside the lock, and it passed. The record check held
each configuration's figures to runs/signoff.csv within 2%, and they came
out as in r40 (67.17 and 65.26 mW). The OCC runs that end "53 passed, 18
failed" are the runs on a netlist with the clk_dsp controller's scan clock
tied low, which must fail, and did. From the clone to the last check, r43
took 70 minutes, at a peak of 39.8 GB in use with the compact derivative's
recorded run and CI beside it.

What was not run
----------------

The sign-off of releases 1.0 to 1.5 was not run again in r43: with all
eight layouts, ``make signoff`` takes about three hours on this machine, more
than was left in the session. Their GDS and view sums are the ones that r37
signed off from a clean checkout of 95e483d. The clone was cloned at
02421e8 and fast-forwarded to a1824f8 before the compact derivative's
sign-off; that commit changes only runs/signoff.csv, with the figures of
the compact derivative's recorded run, which the record check compares.

r42, a whole ``make signoff`` from a clean checkout of 210df58, built all
eight layouts to their committed sums in 26 minutes and was stopped in its
first sign-off pair, when the compact derivative's own sign-off run found
the m3.7 hole in the layout that 210df58 holds (r39): its result for that
layout could only have been a failure, and three sign-off runs at once
would have outgrown the memory.

CI beside it
------------

``bash .ci/run`` from a second clean clone of 02421e8, with HOME unset, ran
its groups side by side beside r43's builds and the compact derivative's
sign-off, and ended ``56 passed, 1 failed`` in 1291 s. The 14 new steps of
the two 1.6 layouts all passed: the grade's synthesis (217 s), both
placements, equivalence of both placed netlists (152 and 155 s), both early
checks (437 and 468 s), both floorplan checks, both pin comparisons and
both gating checks on the placed netlists, and the failing copies of the
gating check on 1.5's placed netlist (11 s). The failed step is
``negative``: the proof that the CORDIC mutant cordic1_z11_low must have a
counterexample came out undecided after 102 s (``make mutant-proof-broken``),
where r37's CI found the counterexample in 69 s; the solver's engines are
time-limited, and the machine ran about 25 threads on 15 cores then.

``bash .ci/run`` again from a third clean clone, of ed4afae (02421e8 with
the recorded figures and documents, no build input changed), with HOME unset
and nothing else running: ``57 passed, 0 failed`` in 544 s, against 43 steps
in 624 s on 95e483d beside r37. The proof found its counterexample in 56 s.
The longest steps are the function checks on the RTL and on the ECO's copy
(440 and 443 s); the 1.6 steps add about 20 minutes of CPU time but run
beside them. The failed run stays listed here: that negative step depends on
the solver finishing within its limits on a loaded machine.
