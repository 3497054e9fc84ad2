Demodulator
===========

The demodulator turns one landed burst into soft bits. Four units on clk_dsp
do the work in turn: timing_recovery picks the sample phase, freq_estimator
measures the carrier frequency and phase over the preamble, phase_tracker
derotates and decides the data symbols, and stream_out packs the soft bits
into AXI4-Stream beats. The Python model in ``model/back_end.py`` follows the
RTL bit for bit, and every width, rounding and saturation below is the one
that both use.

You call the model as ``demodulate_burst(samples, preamble_length, pattern,
loop_gain)``. ``samples`` holds the 2048 (I, Q) pairs of 16-bit integers of
one burst in landing order, ``pattern`` holds 256 symbols from 0 to 3, and
``loop_gain`` is the LOOP_GAIN register. It returns a dictionary:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Key
     - Content
   * - energies
     - four 32-bit sums, one for each sample phase
   * - phase_select
     - the chosen sample phase, 0 to 3
   * - frequency
     - the estimated frequency as a signed integer, turns a symbol x 2\ :sup:`24`
   * - phase0
     - the carrier phase at symbol 0, 0 to 2\ :sup:`24` - 1
   * - soft_scale
     - the 16-bit soft scale word
   * - soft
     - a list of (soft_i, soft_q) pairs for symbols L to 511, each from -127 to 127
   * - beats
     - the 32-bit tdata values of the burst in order

Sequence
--------

burst_writer pulses demod_start with the bank and holds the four energies.
timing_recovery registers its choice and pulses phase_valid one cycle later,
which starts freq_estimator. The estimator pulses done when its results are
ready, and done starts phase_tracker. The tracker reads the data symbols from
the same bank, hands one symbol every four cycles to stream_out, and pulses
bank_release together with the last symbol. The two read ports of the burst
buffer are never active in the same cycle, because the tracker starts only
after the estimator has finished.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Interval
     - clk_dsp cycles
   * - the read of a landing's last sample from the sample FIFO to
       demod_start, no burst waiting
     - 1
   * - demod_start to estimator done
     - 2L + 64
   * - done to the first symbol
     - 16
   * - between symbols, tready high
     - exactly 4
   * - demod_start to bank_release, tready high
     - 2L + 4(512 - L) + 76

At L = 32 a burst takes 2060 cycles, well inside the 2560 cycles in which the
next burst lands. A stall on the stream reaches the tracker only when the
output FIFO is full. The tracker then holds the symbol in its last step and
resumes with no loss.

Sample word
-----------

Every unit of the demodulator uses the upper 12 bits of each sample, I[15:4]
and Q[15:4], as two's complement numbers. A buffer word is {I[15:0], Q[15:0]},
so these are bits [31:20] and [15:4]. The energies that burst_writer sums use
the same bits.

Timing recovery
---------------

timing_recovery compares the four energies and selects the largest. Where two
or more are equal, the lowest phase wins. phase_select is registered on
demod_start and held until the next one. phase_valid is a one-cycle pulse.

Frequency estimator
-------------------

The estimator makes two passes over the preamble, then fits a line to the
phase.

Measurement pass
~~~~~~~~~~~~~~~~

The estimator reads addresses 0 to L - 1 of phase phase_select, one a cycle.
Each sample (x, y) is turned back by v quarter turns, where v is the pattern
symbol at that address. A sample with x < 0 is then negated, and the CORDIC
angle starts at a half turn. The eighth turn of the pattern point is taken off
the start angle, so a clean preamble with no carrier offset gives phase 0.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Quantity
     - Format
     - Notes
   * - stripped sample
     - 13-bit signed
     - -2048 to 2048
   * - CORDIC x, y
     - 18-bit signed
     - stripped sample x 8
   * - CORDIC angle
     - 18-bit, turns x 2\ :sup:`18`
     - start value -2\ :sup:`15`, or 2\ :sup:`17` - 2\ :sup:`15` after negation
   * - iterations
     - 14
     - two a pipeline stage, shifts are arithmetic (floor)
   * - angle table
     - round(atan(2\ :sup:`-k`) / 2pi x 2\ :sup:`18`)
     - 32768, 19344, 10221, 5188, 2604, 1303, 652, 326, 163, 81, 41, 20, 10, 5
   * - phase
     - 16-bit, turns x 2\ :sup:`16`
     - (angle + 2) >> 2, modulo 2\ :sup:`16`
   * - magnitude
     - 16-bit unsigned
     - final x, about 13.17 times the sample magnitude, at most 38,160

In each iteration k the vector turns clockwise when y >= 0 (x += y >> k,
y -= x >> k, angle += table[k]) and counter-clockwise otherwise. The result
for address a is written to address a of the 256 x 32 store (u_store) as
{phase[15:0], magnitude[15:0]}.

Fit pass
~~~~~~~~

The estimator reads the store back in address order. The first phase is kept
as the reference phi0. Each later phase adds its difference from the previous
one, taken as a 16-bit signed number, to the unwrapped phase u, so u starts at
0 and the carrier may move by up to half a turn between symbols. The sums are
exact.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Sum
     - Format
     - Definition
   * - u(k)
     - 24-bit signed
     - unwrapped phase of symbol k less phi0, turns x 2\ :sup:`16`
   * - P
     - 32-bit signed
     - sum of u(k), the running prefix sum P(k) at the end
   * - B
     - 40-bit signed
     - sum of the prefix sums P(k) over k = 0 to L - 1
   * - M
     - 24-bit unsigned
     - sum of the magnitudes
   * - W
     - 42-bit signed
     - (L + 1) P - 2B, which equals the sum of (2k - L + 1) u(k)
   * - D
     - 23-bit unsigned
     - L(L\ :sup:`2` - 1) / 3, summed as 2(2i - 1)\ :sup:`2` for i = 1 to L/2 during the first pass

The slope and the mean follow from the centred form of the least-squares fit.
Both divisions round half away from zero.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Result
     - Formula
   * - frequency
     - round(W x 2\ :sup:`9` / D), saturated to +-(2\ :sup:`23` - 1)
   * - mean
     - round(P x 2\ :sup:`8` / L)
   * - phase0
     - (phi0 x 2\ :sup:`8` + mean - floor(frequency x (L - 1) / 2)) modulo 2\ :sup:`24`

The divisions use three restoring dividers of one bit a cycle, for 24, 31 and
28 quotient bits, which run side by side. A shift-and-add multiplier forms
(L + 1) P and frequency x (L - 1).

Soft scale
~~~~~~~~~~

soft_scale is a small floating-point gain that makes a clean constellation
point give a soft value of about 55, whatever the signal level.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Content
   * - [15:12]
     - exponent E, 0 to 15
   * - [11:0]
     - mantissa G, unsigned, 2048 to 4095 unless E = 15

The gain is G / 2\ :sup:`E + 9`. The estimator forms the truncated quotient
Q = floor(L x 2\ :sup:`34` / M). If M = 0 or Q >= 2\ :sup:`27`, the word is E = 0
and G = 4095. If Q < 2\ :sup:`11`, it is E = 15 and G = Q. Otherwise, with t the
position of the highest set bit of Q, E = 26 - t and G = Q >> (t - 11).

Phase tracker
-------------

The tracker is a first-order decision-directed loop. Its phase accumulator
theta holds the predicted carrier phase of the symbol being decided, in turns
x 2\ :sup:`24`. It starts at phase0 + L x frequency (modulo 2\ :sup:`24`), which
takes ten cycles of shift and add. Each symbol then passes four steps, and
each step holds at most one 12 x 12 multiply and an adder.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Step
     - Name
     - Operation
   * - 0
     - derotate
     - four products x c, y s, y c and x s, each registered alone so that the sum is left in redundant form
   * - 1
     - decide
     - finishes the sums, saturates, decides, forms the error and adds frequency to theta
   * - 2
     - update
     - adds loop_gain x error to theta, and forms the soft products
   * - 3
     - lookup
     - cosine and sine of the new theta, and the soft bits into the output register

Formats
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Quantity
     - Format
     - Definition
   * - table index
     - 8-bit
     - (theta + 2\ :sup:`15`) >> 16, 256 steps a turn
   * - c, s
     - 12-bit signed
     - round(2047 cos), round(2047 sin) from a 65-entry quarter-wave table
   * - real part r
     - 12-bit signed
     - (x c + y s) >> 11, saturated to +-2047
   * - imaginary part i
     - 12-bit signed
     - (y c - x s) >> 11, saturated to +-2047
   * - decisions
     - +-1
     - +1 where the part is >= 0
   * - error e
     - 12-bit signed
     - dr x i - di x r, saturated to +-2047
   * - theta update
     - 24-bit
     - theta + frequency + loop_gain x e, modulo 2\ :sup:`24`
   * - soft value
     - 8-bit signed
     - (part x G + 2\ :sup:`E + 8`) >> (E + 9), saturated to +-127

The shifts are arithmetic. soft_i comes from the real part and gives bit b0,
soft_q comes from the imaginary part and gives bit b1. The soft scale is
applied outside the loop, so it does not change the loop gain.

Loop gain
~~~~~~~~~

LOOP_GAIN is an unsigned 12-bit number that multiplies the error directly,
and the product is in units of 2\ :sup:`-24` turn. The error grows with the
signal, so the fraction K of a phase error that is corrected in one symbol
depends on the symbol magnitude A (in units of I[15:4]):

   K = 2pi x sqrt(2) x LOOP_GAIN x A / 2\ :sup:`24`, about LOOP_GAIN x A / 1.888e6

To get K = 0.05 at A = 1000 you set LOOP_GAIN to 94. A gain of 0 holds the
phase on the estimated frequency alone. The loop is stable for K below 2 and
settles without overshoot for K below 1. A smaller K averages more noise, but
a first-order loop keeps a steady phase offset equal to the residual
frequency error divided by K, so K should not be so small that this offset
approaches the decision margin.

Stream output
-------------

stream_out pairs the symbols into beats as given in :doc:`interface`, and
keeps eight beats in a FIFO of flops. It raises symbol_ready while the FIFO
has a free entry, so it never drops a symbol. m_axis_tvalid, m_axis_tdata
and m_axis_tlast come from the FIFO's registers alone and never depend on
m_axis_tready in the same cycle. m_axis_tlast is set on the beat that holds
symbol 511.

Clock gating
------------

freq_estimator and phase_tracker each clock their registers through their
own clock_gate, with SCE on scan_en. The estimator's gate is enabled while
it is busy, on start and on done. The tracker's gate is also enabled while
its output register holds a symbol and on bank_release. The estimator's read
register after u_store and the macro itself take the ungated clock.
timing_recovery (three flops) and stream_out have no scan_en port and are not
gated.

Reset
-----

dsp_rst_sync_n clears every control register of the four units, the output
FIFO included, so a burst in progress is abandoned and gives no further
symbols or beats. The datapath registers have no reset, because a valid bit
or the unit's state qualifies each of them. The first demod_start after the
reset ends is processed as usual.

Unit bench
----------

The unit bench ``tests/units/back_end_tb.sv`` connects the four units to a
model of the burst buffer with a read latency of three cycles. It runs two
bursts, the second in the other bank and started as soon as the first is
released, and checks each unit's results against the model: phase_select,
the three estimator outputs, every soft pair, every beat and tlast. With
tready high it checks that the symbols come exactly four cycles apart and
that the burst finishes within 2L + 4(512 - L) + 100 cycles. With tready low
90% of the time it checks that nothing is lost. It also checks that tdata
holds while tvalid waits for tready and that the two read ports are never
active together. Further runs reset the units in the middle of the
estimator's pass or of the tracking, check that every output is idle in
reset, and then run the next case. A second timing_recovery is given 200 sets
of energies drawn from a few values, so that most of them hold ties.

``tests/units/gen_back_end_cases.py`` writes the vectors into
``tests/cases/units/`` from synthetic bursts with a three-tap pulse and
Gaussian noise. ``tests/units/run_back_end.py`` builds the bench with Verilator
and runs each case followed by the next, with tready high, with stalls and
with a reset, 24 runs in all.

.. list-table::
   :header-rows: 1
   :widths: 20 8 14 10 12 8 8

   * - Case
     - L
     - Offset (turns a symbol)
     - Es/N0 (dB)
     - Amplitude
     - Gain
     - Phase
   * - short_preamble
     - 32
     - 0.010
     - 10
     - 1000
     - 94
     - 1
   * - long_preamble
     - 256
     - -0.010
     - 10
     - 1000
     - 94
     - 2
   * - clean_fast
     - 64
     - 0.012
     - 60
     - 800
     - 120
     - 3
   * - small_signal
     - 100
     - -0.004
     - 12
     - 60
     - 2000
     - 0
   * - full_scale
     - 48
     - 0.002
     - 20
     - 2040
     - 50
     - 1
   * - silent
     - 40
     - 0
     - none
     - 0
     - 100
     - 0
