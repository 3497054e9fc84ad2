Front end
=========

The front end takes the 12-bit complex samples from the ADC on clk_smp
(72 MHz), moves one carrier to baseband, resamples it to four samples per
symbol and hands each resampled sample to the core clock through an
asynchronous FIFO. On the way it keeps the only sample count of the block and
sets the start bit on the first sample of each scheduled burst window. Every
unit except the read side of the FIFO runs on clk_smp_root and is reset by
smp_rst_sync_n.

.. list-table:: Front-end units
   :header-rows: 1
   :widths: 16 50 14 20

   * - Unit
     - Function
     - Latency (clk_smp)
     - Main resources
   * - smp_input
     - registers smp_i, smp_q and smp_valid at the west pins
     - 1
     - 25 flops
   * - nco_mixer
     - 32-bit NCO, quarter-wave table, rotation to baseband
     - 3
     - four 12 x 12 multipliers
   * - resampler
     - polyphase interpolator, 16 branches of TAPS taps, 32-bit step
     - 7
     - 2 x TAPS multipliers, 16 x TAPS coefficient words
   * - burst_timer
     - sample count, schedule word handshake, start bit
     - 1
     - 16-bit count, one armed word
   * - sample_fifo
     - 16 words of 33 bits from clk_smp to clk_dsp
     - 3 to 4 clk_dsp
     - flop storage, Gray pointers

Data formats
------------

.. list-table::
   :header-rows: 1
   :widths: 28 18 54

   * - Signal
     - Width
     - Format
   * - smp_i, smp_q, in_i, in_q
     - 12
     - two's complement, full scale -2048 to 2047
   * - nco_freq (NCO_FREQUENCY)
     - 32
     - phase step per input sample, turns x 2\ :sup:`32`
   * - mix_i, mix_q
     - 12
     - two's complement, same scale as the input
   * - step (RESAMPLER_STEP)
     - 32
     - output rate / input rate x 2\ :sup:`32`, at most 2\ :sup:`32` - 1
   * - coefficient (p, k)
     - 12
     - two's complement, 1024 is a gain of one
   * - rs_i, rs_q
     - 16
     - two's complement, 16 times the input scale, so rs[15:4] has the input's scale
   * - count
     - 16
     - count of the next resampled sample, modulo 2\ :sup:`16`
   * - FIFO word
     - 33
     - {start, I[15:0], Q[15:0]}

NCO and mixer
-------------

The phase accumulator P is 32 bits wide. Input sample n is rotated by the
phase P = n x nco_freq mod 2\ :sup:`32`, so the first sample after run is set
sees phase zero. The top ten bits of P index a 1024-entry sine that is built
from a quarter-wave table of 256 entries of 11 bits:

   T[k] = round(2047 sin(2 pi (k + 0.5) / 1024)),  k = 0 .. 255

The half-entry offset makes the quarter wave symmetric, so the second and
fourth quadrants read T at the inverted index and the third and fourth
quadrants negate the value. The cosine is the sine a quarter turn (256
entries) later. The table is computed at elaboration by an integer series in
2\ :sup:`-30` fixed point, which the model repeats step for step. Every entry
equals the rounded real value above.

With s and c the signed table values (-2047 to 2047), the mixer computes

   mix_i = sat12((i c + q s + 1024) >> 11)

   mix_q = sat12((q c - i s + 1024) >> 11)

where >> is an arithmetic shift and sat12 clips to -2048 .. 2047. A carrier at
+nco_freq (turns x 2\ :sup:`32` per sample) therefore lands at zero
frequency. The gain is 2047/2048. Full-scale inputs near 45 degrees clip.

The three stages are the table lookup, the four products (24 bits each) and
the sum with rounding and saturation.

Resampler
---------

Output timing
~~~~~~~~~~~~~

The resampler keeps a 32-bit accumulator A. For each input sample it adds the
step S. A carry out of bit 31 produces one resampled sample, so the average
output rate is S / 2\ :sup:`32` of the input rate and no input gives more than
one output. After the carry, A is below S, and the output instant precedes the
next input sample by the fraction A / S of an input period. The branch is

   p = floor(16 A / S)

computed by a four-step restoring division, two quotient bits in each of two
pipeline stages.

Filter
~~~~~~

The delay line holds the newest TAPS mixer outputs, x[0] being the newest.
Branch p gives

   rs = sat16((sum over k of c(p, k) x[k] + 32) >> 6)

The products are 24 bits, the pair sums 25 bits and the total 28 bits, so no
sum can overflow for TAPS up to 8. With coefficients that sum to 1024 a
full-scale input gives a 16-bit output at 16 times the input scale. Peaks
that the interpolation raises above that clip at -32768 and 32767.

The stages after the division are: shift the delay line and select the
branch's coefficients, multiply (2 x TAPS products in one stage), add pairs,
then add the pair sums, round and saturate. The selected coefficients are
registered, so the 16-to-1 branch multiplexer and the multiplier never share
a cycle.

Coefficients
~~~~~~~~~~~~

The 16 x TAPS coefficient words are clk_smp registers inside the resampler,
cleared by reset. They are written one word at a time through the coef_*
port when coef_write is high. A write to tap k >= TAPS is ignored and that
tap reads 0. coef_rdata is a combinational read of word (coef_phase,
coef_tap). Write the coefficients only while smp CTRL.run is 0, because the
register block refuses the write otherwise.

Branch p should interpolate a delay of TAPS/2 - 1 + (p + 0.5)/16 input
samples, the middle of the range of A / S that selects it. The model's
design_coefficients(taps, cutoff) returns such a set, a Blackman-windowed sinc
with each branch scaled to a gain of 1024 and rounded to 12 bits. The default
cutoff of 0.45 cycles per input sample suits a step of 64/72 of the input
rate, where the output is four samples a symbol at 16 Msym/s.

Run bit and count
-----------------

While smp CTRL.run is 0, the NCO phase, the resampler's accumulator and
delay line, and the count are held at zero, and no resampled sample is
produced. The pipeline valid bits are cleared as well, so a sample in flight
when run falls is lost. After run is set, the NCO, the resampler and the count
start together on the first input sample with smp_valid high.

burst_timer counts every resampled sample that it writes into the FIFO.
Resampled sample n, counted from 0 after run was set, has count n mod
2\ :sup:`16`, and the count output always shows the count of the next sample.
Only smp_rst_n and clearing run clear it. smp_active is run registered once,
and the clk_dsp side sees it through its own synchronizer.

Schedule words
--------------

Handshake
~~~~~~~~~

burst_timer is the slave of a four-phase handshake from burst_writer.
sched_request is synchronized by a sync_2ff. burst_timer takes the word when
it sees the request high, its acknowledge low, the armed slot empty, run set
and dsp_active_at_smp high. It then raises sched_acknowledge and holds it
until it sees the request low. A reset of the clk_smp domain returns the
acknowledge to 0. sched_word must be stable while the request is high.

Decision
~~~~~~~~

For a word T the window starts at W = (T - 2) mod 2\ :sup:`16`. With C the
count of the next resampled sample in the cycle that the word is taken, and
d = (C - W) mod 2\ :sup:`16`:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - d
     - Outcome
   * - 1 to 4096
     - passed. The word is dropped and passed_pulse is high for one cycle.
   * - 0
     - armed. The next sample (count C) gets the start bit. If that sample
       is produced in the same cycle as the take, it is marked at once.
   * - 4097 to 65535
     - armed. The sample with count W gets the start bit 65536 - d samples
       after C, which is at most 61,439 samples later.

A marked sample is written with bit 32 of the FIFO word set, marked_pulse is
high for one cycle and the armed slot empties in the same cycle, so the next
word can be taken. The longest lead from the next sample to the window start
is therefore 61,439 samples, and the frame timer can schedule up to 61,440
samples ahead of the count.

Clearing
~~~~~~~~

The armed word is dropped when run falls or dsp_active_at_smp falls (a reset
of the core domain). No sample is then marked for it, and the frame timer must
send the word again. burst_timer takes no word while either is low.

Sample FIFO
-----------

The FIFO holds 16 words of 33 bits in flops. The write side pushes a word
when write is high and the FIFO is not full. The read side shows the oldest
word on rdata whenever empty is low (first-word fall-through) and pops it at
a rising edge of clk_dsp with read high. The pointers are five bits, passed
between the clocks in Gray code through one sync_2ff per bit, each reset by
the receiving side's reset.

Rates and depth
~~~~~~~~~~~~~~~

The write side carries at most 64 Msps (four samples a symbol at 16 Msym/s)
and the read side can pop at 80 MHz, so the reader must pop whenever empty is
low and the FIFO then never fills. A word becomes visible at most four
clk_dsp cycles (50 ns) after the edge that writes it, which is 3.2 words at
64 Msps. The write side sees a pop at most three clk_smp cycles (42 ns) later,
another 2.7 words. At most about 6 of the 16 words are therefore in use. A
write to a full FIFO is dropped.

Resets
~~~~~~

Each side has a flop that is 0 in its own reset and 1 after it, and each
level is synchronized into the other side. While the other side is seen in
reset, a side holds its pointers at zero. The write side also drops writes,
and the read side reports empty. A reset of either side therefore clears the
whole FIFO. A reset must last long enough for the other side to see it, which
the minimum reset length in the interface description (400 ns) covers many
times over.

A write reset clears the write pointer at once, so several of its Gray bits
change together and the read side can capture a pointer that was never
written. The read side therefore passes the synchronized write pointer
through one more flop, and the falling write-alive level then arrives no
later than any such pointer, so empty stays high.

Timing constraints
~~~~~~~~~~~~~~~~~~

The read data path runs from the clk_smp storage flops through the read
multiplexer into the core domain without a synchronizer. A word is stable for
at least three clk_dsp cycles before its pointer reaches the read side, so
bound this path with a maximum data-path delay of one clk_dsp period
(12.5 ns) in place of a false path. Bound each Gray pointer bit to the first
synchronizer flop in the same way, so that the bits keep their order.

Clock gating
------------

Every register group with an enable is clocked through a clock_gate with
SCE on scan_en.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Unit
     - Gates
     - Enable
   * - resampler, coefficients
     - 16 x TAPS
     - coef_write for that word
   * - resampler, delay line
     - 1
     - a sample leaves the divider, or run has just fallen
   * - resampler, coefficient select, products, pair sums, outputs
     - 4
     - an output is in that stage
   * - burst_timer, armed window
     - 1
     - a word is armed
   * - sample_fifo, storage
     - 16
     - a push to that word

The pipeline registers of the mixer and the resampler's divider load every
cycle, because smp_valid is high in most cycles and a gate would save little.

Reference model
---------------

model/front_end.py is bit-exact with the RTL. It gives the sample sequence,
not the cycle timing.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Call
     - Result
   * - FrontEnd(taps, coefficients, nco_frequency, resampler_step)
     - coefficients[p][k] are 16 x taps ints. The state is that just after run is set.
   * - FrontEnd.push(i, q)
     - takes one input sample with smp_valid high, returns a list of 0 or 1 (rs_i, rs_q)
   * - FrontEnd.count
     - count of the next resampled sample
   * - schedule_decision(count_next, word)
     - "passed" or "armed"
   * - window_start(word)
     - (word - 2) mod 2\ :sup:`16`
   * - NcoMixer, Resampler
     - the two stages alone, with the same push()
   * - design_coefficients(taps, cutoff=0.45)
     - a 16 x taps coefficient set as described under Coefficients

Verification
------------

Each unit has a testbench in tests/units/. The vectors in tests/cases/units/
are written by tests/units/gen_front_end_cases.py from the model, and a
testbench reads them from the folder given as +cases=DIR. The clock gates
were simulated with the PDK's functional cell models.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Testbench
     - Cases
     - Result
   * - tb_nco_mixer
     - smp_input and nco_mixer, three frequencies, random smp_valid gaps,
       full-scale and clipping inputs, 7704 samples
     - bit-exact
   * - tb_resampler
     - TAPS 4, 6 and 8, four runs each with a restart, steps from
       2\ :sup:`30` to 2\ :sup:`32` - 1, designed and random full-scale
       coefficients, coefficient read-back
     - bit-exact
   * - tb_burst_timer
     - words at d = -2 to 3, at d = 4096 and 4097 (the longest lead), across
       the count wrap, words taken while samples flow, a second word held
       while the slot is full, dsp_active_at_smp low, run cleared, reset
     - pass
   * - tb_sample_fifo
     - 72 and 80 MHz clocks, a steady stream, a stalled reader, a write
       reset, a read reset and both together in mid-traffic
     - pass

Each testbench was seen to fail on a changed design (a rounding constant, a
quotient bit, the passed window, the read-side clear). The testbenches also
run in Verilator. Metastability is not modelled, so the extra pointer stage
of the FIFO is checked only by the argument above.

Synthesis of the resampler
--------------------------

The resampler was synthesized alone at ss_100C_1v60 with a clk_smp period of
13.8889 ns, 0.4 ns of uncertainty and 1 ns of input and output delay. The
slack is the synthesis estimate with wires, clock tree and port buffers.
Synthesis trades spare time for area, so that slack stays small. A build for
speed leaves more than 5 ns by ideal clocks, at about 1.7 times the cells.

.. list-table::
   :header-rows: 1
   :widths: 12 16 16 18 18 20

   * - TAPS
     - Cells
     - Registers
     - Area (um\ :sup:`2`)
     - Slack (ns)
     - Slack for speed (ns)
   * - 4
     - 6623
     - 1389
     - 73,155
     - +0.04
     - +6.07
   * - 6
     - 9249
     - 1991
     - 105,211
     - +0.08
     - +5.47
   * - 8
     - 11,945
     - 2593
     - 137,250
     - +0.05
     - +5.70

The coefficient words take 192 x TAPS flops, about 60% of the registers at
TAPS = 6. The latest paths are the accumulator, the first division stage and
the multipliers.
