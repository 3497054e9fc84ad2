Clock pins in the block abstract
================================

The block abstracts of releases 1.0 and 1.1 marked every signal pin USE
SIGNAL, the clock inputs among them, so a chip-level flow could not tell the
four clock pins from data pins. The generator now reads the constraints of
every mode, takes the ports that the clocks start from, and marks those pins
USE CLOCK. The abstract check reads the constraints in a session of its own
and holds each pin's USE to them: the layout's own USE for the supply pins,
CLOCK for the clock ports and SIGNAL for the rest.

Both abstracts were built again from the unchanged layouts (build/flow/7_eco
and build/eco/flow/8_status_dropped) and copied into views/1.0 and views/1.1.
The LEF is the same for both layouts::

    abstract: clk_dsp, clk_ring, clk_smp, scan_clk marked USE CLOCK
    abstract: 121 signal pins and 2 supply pins written to build/flow/views/milnthorpe_demod.lef.new

Only four lines of the LEF changed, one for each clock pin, and with them the
LEF's line in each SHA256SUMS:

.. list-table::
   :header-rows: 1

   * - View
     - Before
     - After
   * - milnthorpe_demod.lef, pins clk_dsp, clk_ring, clk_smp, scan_clk
     - USE SIGNAL
     - USE CLOCK
   * - SHA-256 of the LEF
     - 1829d7be...
     - bf732b4d...
   * - GDS of 1.0 and 1.1, Liberty views, SDCs, netlists, SPEFs
     - as committed
     - unchanged, byte for byte

The check on each layout::

    abstract: clock ports clk_dsp, clk_ring, clk_smp, scan_clk, pins by USE: CLOCK 4 SIGNAL 117 POWER 1 GROUND 1

and on the abstract of 1.0 as first issued, which it now fails::

    abstract: FAIL pin clk_dsp is USE SIGNAL, not CLOCK
    abstract: FAIL pin clk_ring is USE SIGNAL, not CLOCK
    abstract: FAIL pin clk_smp is USE SIGNAL, not CLOCK
    abstract: FAIL pin scan_clk is USE SIGNAL, not CLOCK

``make test-check-abstract`` adds a copy whose scan_clk pin, a clock of
shift mode alone, is set back to USE SIGNAL, and sees the check fail on it
on both layouts, as well as on the obstructed keep-out and the covered pins.
With the constraints missing, the check fails instead of passing the USE
test. Sign-off's comparison of the committed views with the ones just built
passed for both configurations (``--only rebuilt``, 8 of 8 items each).

A changed generator would make a released layout's views differ from the
committed ones, which sign-off's rebuilt check compares, so the abstracts of
both releases were issued again in the same change. No broken copy with a
data pin marked CLOCK was tried.
