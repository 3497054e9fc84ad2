Mutant draws with seeds 1 to 3
==============================

Sign-off draws its 30 mutants, and 20 more in control logic, from each
expression's own text, so the same draw comes back at every run. Draws with
other seeds (``signoff run signoff/milnthorpe_demod.toml --only
design,bench,coverage,mutants --seed N``) had left five data-path survivors
without a test: seed 1 mutants 7, 8 and 28, seed 2 mutant 29 and seed 3
mutant 32. Each was reproduced as a patch of a copy of the RTL and run
through the bench.

.. list-table::
   :header-rows: 1
   :widths: 14 34 30 22

   * - Mutant
     - Why the bench missed it
     - Answer
     - Seen in
   * - seed 1, 7: dsp_regs reloads the response status in every cycle
     - The status then follows the configuration lock after the access.
       Only a change of STATUS.idle between the access and the ring's pick-up
       of the status, about 24 clk_dsp cycles later, shows it, and no run
       made one.
     - reset_smp: with core run clear a burst is landing, a PATTERN15 write
       is sent, and a sample-domain reset 100 ns after its B7 abandons the
       landing. The write must come back refused (0x83) and PATTERN15 must
       read 0.
     - ``ring write dsp 0x1f: status 80, expected 83``
   * - seed 1, 8: no mark when a word is taken on the sample of its own
       window start
     - No run took a word in the cycle in which the sample with its count
       arrives.
     - run_bits: a second word, one sample after the first burst's start,
       waits behind it and is taken in the cycle after the first marks,
       which carries a sample (the generator checks this with the model).
     - ``schedule word 165c not taken in 400 cycles``
   * - seed 1, 28: CORDIC stage 0, middle_z bit 11 stuck at 0
     - Stage 0 loads z with 0x18000 or 0x38000 only, and adding or
       subtracting 0x8000 never sets bit 11.
     - Proved to change no output of freq_estimator: a miter with every
       input free and every register from zero, the store macro cut at its
       pins, decided by ABC's dprove (``make mutant-proofs``, 18 s). The
       same change in stage 1 is found different (``make
       mutant-proof-broken``).
     - ``Networks are equivalent``
   * - seed 2, 29: bit 9 of one factor of the Q square cleared
     - It moves only the preamble energies, and no burst's phase choice was
       near enough to a tie to flip.
     - offsets: a ninth burst, a near tie of phases 1 and 2 that phase 1
       wins by under 1% of its energy (the generator asserts this).
     - ``beat 1792: got 3dd4cdd3 ..., expected 34c7bbd3``
   * - seed 3, 32: bit 11 of the coefficient read index inverted
     - The index bit is always 0, so the mutant reads every coefficient out
       of range, which gives X. Verilator evaluates the index in the 11
       bits that the vector needs and drops bit 11, so in its runs the
       mutant behaves as the RTL does.
     - ``make bench-four-state`` runs every run of the bench in the
       four-state simulator as an own check (12 of 12 pass in 15 s). No
       Verilator run can see the mutant, and it is not equivalent, so it
       stays a survivor in sign-off's count.
     - ``ring read smp 0x80: 00000xxx, expected 00000000`` in the four-state
       ring run

The four caught mutants are kept as fault patches in tests/cases/bench_broken.
``make bench-broken-mutants`` sees the first three fail their Verilator runs,
and ``make bench-four-state-broken`` sees the fourth fail the four-state ring
run, while the Verilator ring run passes with it.

Draws with the new bench
------------------------

The seed draws were run on commit 909cc83, whose bench is that of release 1.1.1, each
with ``-j 3`` (13 to 22 minutes, beside other runs). The default draw is
sign-off's own, from the release runs r21 and r22, where the ECO configuration drew
the same mutants and also caught 27 of 30 and 20 of 20.

.. list-table::
   :header-rows: 1

   * - Draw
     - Before
     - All modules
     - Control logic
     - Survivors, all
     - Survivors, control
   * - default (r21, r22)
     - 27 of 30, 20 of 20
     - 27 of 30
     - 20 of 20
     - 7, 29, 32 (argued in r08)
     - none
   * - seed 1
     - 26 of 30, 19 of 20
     - 28 of 30
     - 19 of 20
     - 15, 28
     - 106
   * - seed 2
     - 26 of 30, 15 of 20
     - 27 of 30
     - 15 of 20
     - 1, 16, 17
     - 96, 97, 101, 102, 106
   * - seed 3
     - 26 of 30, 18 of 20
     - 26 of 30
     - 18 of 20
     - 5, 10, 23, 32
     - 96, 109

Coverage stayed at 99.62% of lines and 99.48% of branches in every draw.
Seed 1 mutant 28 stays a survivor in sign-off's count, because its own proof
does not decide it in its time. The other survivors of the seed draws are
not taken up here. Release 1.1 judged them equivalent, visible only in test
mode, or in need of a clock outside the specification, without a record of
each, and that is not repeated here.
