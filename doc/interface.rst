Interface
=========

This document describes what you see at the ports of milnthorpe_demod and
through its registers. It is written so that you can build a testbench from it
without reading the RTL. The arithmetic from ADC samples to soft bits is
described in :doc:`front_end` and :doc:`demodulator`, and the Python reference
model in ``model/`` is bit-exact with the RTL. Everything else that the ports
show is specified here.

Release 1.5 clocks each SRAM only in the cycles that access it
(:doc:`specification`, section Low-power release 1.5). Nothing at the ports
changes: the ports, their timing, the register ring, the registers,
latencies, throughput and test modes are release 1.1's, as this document
gives them.

The block has three functional clock domains. The sample domain (clk_smp)
takes ADC samples, mixes one carrier to baseband, resamples it to four samples
per symbol and counts the resampled samples. The core domain (clk_dsp) takes
burst schedule words, lands each burst in a buffer bank, demodulates it and
streams soft bits to the LDPC decoder. The ring domain (clk_ring) carries
register accesses for the other two. The three clocks are asynchronous to one
another.

Ports
-----

Every input is sampled on the rising edge of its clock, and every output
changes after the rising edge of its clock. The budget is the external share
of the clock period. For an input it is the latest arrival after the clock
edge, and for an output it is the time that the receiver needs before the
next edge. Every input is driven by a sky130_fd_sc_hd__buf_4 and every output
drives 20 fF.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 8 14 38

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Budget and notes
   * - clk_smp
     - in
     - 1
     - west
     - 
     - ADC sample clock, 72 MHz (13.8889 ns)
   * - smp_rst_n
     - in
     - 1
     - west
     - async
     - sample domain reset, active low
   * - smp_i, smp_q
     - in
     - 12 each
     - west
     - clk_smp
     - 6.5 ns, two's complement
   * - smp_valid
     - in
     - 1
     - west
     - clk_smp
     - 6.5 ns
   * - m_axis_tdata
     - out
     - 32
     - east
     - clk_dsp
     - 5.0 ns
   * - m_axis_tvalid, m_axis_tlast
     - out
     - 1 each
     - east
     - clk_dsp
     - 5.0 ns
   * - m_axis_tready
     - in
     - 1
     - east
     - clk_dsp
     - 6.0 ns
   * - sched_data
     - in
     - 16
     - east
     - clk_dsp
     - 5.5 ns
   * - sched_valid
     - in
     - 1
     - east
     - clk_dsp
     - 5.5 ns
   * - sched_ready
     - out
     - 1
     - east
     - clk_dsp
     - 5.0 ns
   * - clk_dsp
     - in
     - 1
     - south
     - 
     - core clock, 80 MHz (12.5 ns)
   * - dsp_rst_n
     - in
     - 1
     - south
     - async
     - core domain reset, active low
   * - clk_ring
     - in
     - 1
     - south
     - 
     - register ring clock, 10 MHz (100 ns)
   * - ring_rst_n
     - in
     - 1
     - south
     - async
     - ring domain reset, active low
   * - ring_in_data
     - in
     - 8
     - south
     - clk_ring
     - 40 ns
   * - ring_in_valid
     - in
     - 1
     - south
     - clk_ring
     - 40 ns
   * - ring_out_data
     - out
     - 8
     - south
     - clk_ring
     - 60 ns
   * - ring_out_valid
     - out
     - 1
     - south
     - clk_ring
     - 60 ns
   * - scan_clk
     - in
     - 1
     - south
     - 
     - test clock, 25 MHz (40 ns), shift only
   * - scan_en
     - in
     - 1
     - south
     - scan_clk
     - 40% of the scan_clk period
   * - test_mode
     - in
     - 1
     - south
     - static
     - 0 in functional use
   * - scan_in
     - in
     - 8
     - south
     - scan_clk
     - 40% of the scan_clk period
   * - scan_out
     - out
     - 8
     - south
     - scan_clk
     - 40% of the scan_clk period

The stream has no tkeep, tstrb, tid, tdest or tuser. In RTL simulation the
scan chains are not yet stitched, so scan_in is unused and scan_out is held
at 0. The chains exist only in the netlist.

Clocks and resets
-----------------

clk_dsp, clk_smp and clk_ring must run whenever the block is in use, resets
included, because each domain leaves reset on its own clock and the other
domains learn of a reset through synchronizers. Their phase relation is free.
clk_smp may run slower than its nominal rate and clk_dsp faster, but not the
other way round, because the sample FIFO relies on clk_dsp reading faster than
clk_smp writes.

A level that one domain passes to another (a run bit, a reset, the end of a
handshake) is seen there within four cycles of the receiving clock. The
tables below use that bound.

Each reset port is asserted asynchronously and released through a two-flop
synchronizer on its own clock. If a reset port rises with the recovery time
met before rising edge E1 of its clock, the domain is still in reset at E2 and
takes its first input at E3. Anything presented while the port is low, at E1
or at E2 is ignored. An
access in the first cycle after a reset ends therefore means an access at E3.

Each reset clears every register of its domain, configuration included.
While a domain is in reset its outputs are 0 (m_axis_tdata, m_axis_tvalid,
m_axis_tlast and sched_ready for the core domain, ring_out_data and
ring_out_valid for the ring domain), so none is unknown after reset. Every
reset port must stay low for at least its minimum length, with its clocks
running:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Port
     - Minimum low time
     - Reason
   * - dsp_rst_n
     - 400 ns
     - four clk_ring cycles, so that the ring domain sees it
   * - smp_rst_n
     - 400 ns
     - four clk_ring cycles, so that the ring domain sees it
   * - ring_rst_n
     - 100 ns
     - one clk_ring cycle, which clears the ring node and its requests

What each reset does to the other domains is given in `Resets`_ below.

Samples and the count
---------------------

A sample (smp_i, smp_q) is taken at every rising edge of clk_smp with smp_valid
high. smp_valid may be low in any cycle, and no sample is then taken. The
mixer and resampler are described in :doc:`front_end`. The resampler produces
at most one resampled sample for each input sample, at an average rate of
RESAMPLER_STEP / 2\ :sup:`32` resampled samples per input sample.

While smp CTRL.run is 0, the NCO phase, the resampler and the count are held
at zero and no resampled sample is produced. After run is set, all three start
together on the first input sample with smp_valid high. Resampled sample
number n, counted from 0 after run was set, has count n mod 2\ :sup:`16`. The
system must raise smp_valid for the first time after run at an instant that
the frame timer knows, because the frame timer schedules bursts on this count.
SAMPLE_COUNT reads the count of the next resampled sample, and STATUS.counting
shows that the first sample has been taken. Clearing run returns the count to
zero.

Burst schedule
--------------

Schedule words
~~~~~~~~~~~~~~

A schedule word is the count T of the nominal sampling instant of a burst's
first symbol. A word is transferred at a rising edge of clk_dsp where
sched_valid and sched_ready are both high. sched_valid and sched_data may
change at any time, and only a transfer counts.

The block holds two words: one waiting on the clk_dsp side and one armed on
the clk_smp side. A transferred word waits until the armed slot is empty, then
passes to the clk_smp side, which takes it and frees the waiting slot.
sched_ready is high when all of the following hold:

- dsp CTRL.run is 1,
- the clk_dsp side sees the clk_smp side active (out of reset, with smp
  CTRL.run set),
- the waiting slot is empty,
- the core domain is out of reset.

sched_ready is therefore low for at least one cycle after every transfer.
The clk_smp side takes a waiting word at most 16 clk_smp cycles after the
later of its transfer and the armed slot becoming empty, and only while smp
CTRL.run is 1 and it sees the core domain out of reset. The bound allows for
the previous word's handshake to close first.

Window and passed words
~~~~~~~~~~~~~~~~~~~~~~~

The burst window opens two samples before the nominal instant, at window
start W = (T - 2) mod 2\ :sup:`16`. When the clk_smp side takes a word, it
compares W with C, the count of the next resampled sample to be produced:

- if 1 <= (C - W) mod 2\ :sup:`16` <= 4096, the word has passed. It is
  dropped and counted in SCHEDULE_PASSED.
- otherwise the word is armed. W then lies 0 to 61,439 samples beyond C, so
  the frame timer can schedule up to 61,440 samples ahead.

The count moves by at most one sample per clk_smp cycle, so a word whose W is
more than 16 samples from either end of the passed range has an outcome that
does not depend on the take latency. The outcome of a word nearer than that
to a boundary depends on the crossing.

The resampled sample whose count equals W carries the start bit into the core
domain, and the armed slot empties in the same cycle. Each start bit is counted
in BURSTS_MARKED. The burst is the 2048 resampled samples from W on. Timing
recovery can therefore place a first symbol that arrives from 2.5 samples
early up to, but not including, 1.5 samples late. A first symbol exactly 1.5
samples late lands one symbol late, so the schedule must keep arrivals inside
that range. These are the limits for a noiseless burst. Near either limit,
noise can move the choice to the neighbouring symbol, so the schedule must
keep arrivals inside the range with a margin for the noise level.

Landing and dropping
~~~~~~~~~~~~~~~~~~~~

The burst buffer has two banks. A bank is held from the start bit of the burst
that lands in it until its last symbol has been demodulated. Bursts are
demodulated and streamed in the order of their start bits. When a start bit
reaches the core domain:

- if a burst is landing and the new start bit is on one of its 2048 samples
  (s - s0 <= 2047 for a landing burst that started on sample s0), the start
  bit is ignored and counted in STARTS_IGNORED. The landing burst is not
  affected.
- otherwise, if neither bank is free, the burst is dropped and counted in
  BURSTS_DROPPED. A dropped burst opens no landing, so a later start bit on
  one of its samples is judged on its own.
- otherwise, the burst lands in a free bank.

A schedule word does not reserve a bank. Whether a bank is free is decided
when the start bit arrives, so a word that you send while both banks are busy
is accepted as usual. When a bank is released within a few cycles of a start
bit, the burst may land or be dropped, and the counters show which.

With m_axis_tready held high, demodulating a burst takes less than the 2560
clk_dsp cycles in which the next burst lands at 16 Msym/s, so back-to-back
bursts at that rate are never dropped. The tracker then takes at most 4.0
clk_dsp cycles for each data symbol, which the testbench measures and prints
as ``FIGURE tracker_cycles_per_symbol N``.

A burst that is landing when the clk_smp side stops (smp reset, or smp
CTRL.run cleared) or when the core domain is reset is abandoned. It produces
no beats and is not counted in any counter.

Soft-bit stream
---------------

Soft bits
~~~~~~~~~

The symbols are Gray-mapped QPSK with two bits (b1, b0) per symbol. I is +1
for b0 = 0 and -1 for b0 = 1, and Q is +1 for b1 = 0 and -1 for b1 = 1. A
preamble pattern symbol v (0 to 3) is the point (1 + j) / sqrt(2) multiplied
by j\ :sup:`v`, so v = 0, 1, 2, 3 stands for (b1, b0) = 00, 01, 11, 10.

A soft bit is an 8-bit two's complement value from -127 to 127. The value -128
never occurs. A positive value means that the bit is more likely 0. Its scale
is described in :doc:`demodulator`.

Beats
~~~~~

A burst of 512 symbols with preamble length L carries 512 - L data symbols,
symbols L to 511, in (512 - L) / 2 beats. Beat m (from 0) carries data symbols
L + 2m and L + 2m + 1:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - tdata bits
     - Content
   * - [7:0]
     - soft b0 (from I) of symbol L + 2m
   * - [15:8]
     - soft b1 (from Q) of symbol L + 2m
   * - [23:16]
     - soft b0 of symbol L + 2m + 1
   * - [31:24]
     - soft b1 of symbol L + 2m + 1

m_axis_tlast is high on the last beat of every burst and low on every other
beat. The port follows the AXI4-Stream rules: once m_axis_tvalid is high,
tvalid, tdata and tlast hold until a rising edge of clk_dsp with m_axis_tready
high. tready may be low for any length of time. The tracker then stalls once
the 8-entry output FIFO is full, and no beat is lost. Its bank stays held, so
later bursts land in the other bank and, once both are held, are dropped and
counted. Each burst whose last beat is accepted is counted in BURSTS_DONE.

Register ring
-------------

Frames
~~~~~~

Registers are reached over a byte-wide ring that passes through every
demodulator. A frame is eight bytes on eight consecutive rising edges of
clk_ring with ring_in_valid high:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Byte
     - Content
   * - B0
     - hop count
   * - B1
     - command: bit 0 is 1 for a write, bit 1 selects the domain (0 core, 1
       sample), bits 7:2 are 0
   * - B2
     - register address
   * - B3 to B6
     - data, least significant byte first
   * - B7
     - status, sent as 0 by the host

Frames may follow one another with no idle cycle between them. The node counts
valid bytes from the first valid cycle after an idle cycle or after ring
reset, and every eighth byte ends a frame. A frame cut short (ring_in_valid
low before B7) is not executed.

Hop count and delay line
~~~~~~~~~~~~~~~~~~~~~~~~

Every byte passes through a delay line. ring_out_valid and ring_out_data are
ring_in_valid and ring_in_data delayed by exactly 12 clk_ring cycles, except
that the first byte of each frame (B0) leaves decremented by 1 (mod 256), and
that an executed frame leaves with its response in B3 to B7. This applies to
cut frames and to frames for other nodes alike. While ring_out_valid is low,
ring_out_data has no meaning.

A node executes a frame whose B0 is 0 on arrival, so the host reaches the
node k places downstream with B0 = k. An executed frame leaves with B0 = 0xFF
and no node downstream executes it again.

Execution and status
~~~~~~~~~~~~~~~~~~~~

The node decides when B7 arrives. It checks, in this order, that bits 7:2 of
B1 are 0 (else 0x83), that the target domain is out of reset (else 0x82) and
that no earlier access to that domain is still in its handshake (else 0x81).
Only then does it launch the access, through a request and acknowledge
handshake with the target domain. A frame that is not launched changes no
register. The frame leaves with one of these status values in B7:

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - B7
     - Meaning
     - When
   * - 0x80
     - ok
     - the access was done
   * - 0x81
     - busy
     - an earlier access to the same domain is still in its handshake
   * - 0x82
     - in reset
     - the target domain is in reset
   * - 0x83
     - rejected
     - B1 bits 7:2 are not 0, or the domain refused the access (unknown
       address, write to a read-only register, value refused, configuration
       locked)
   * - 0x84
     - late
     - launched, but not acknowledged before B3 left. A write may still land

For a read that ends with 0x80, B3 to B6 leave carrying the register value as
read. For a read refused by the domain (0x83 after launch), B3 to B6 leave as
0. In every other case, writes included, B3 to B6 leave as they arrived.

With all clocks at their nominal rates, an access completes well within one
frame time, so frames can follow back to back to either domain. 0x81 and 0x84
then occur only around a reset of the target domain (see `Resets`_), or when
its clock is slow or stopped, and you can provoke them that way. The request
launched with B7 reaches the domain through two flip-flops and is answered at
the third edge of the domain's clock. The node takes the answer two clk_ring
cycles after the first clk_ring edge that follows it, and must have it within
six cycles of the launch. Withdrawing the request and the answer takes the
same again, and the channel must be free by the seventh cycle for the next
frame's B7. Frames that follow back to back to a domain are therefore never
answered 0x81 while three periods of its clock fit in one clk_ring period
(33 ns at the nominal 100 ns), and a lone access can end late once three
periods of its clock exceed four clk_ring periods (133 ns). An access that
ended late completes its handshake in the background, and the domain answers
0x81 until it has.

Registers
---------

Registers are 32 bits wide. Unused bits read 0, and writes to them are
ignored except in PREAMBLE_LENGTH. Reading a defined address always succeeds. An address that is not
listed is refused (0x83) for reads and writes. A refused write changes
nothing. The domain handles one access at a time, so two ring accesses never
meet in one domain.

Core domain (B1 bit 1 = 0)
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 20 10 12 48

   * - Address
     - Name
     - Access
     - After reset
     - Content
   * - 0x00
     - CTRL
     - rw
     - 0x0
     - [0] run
   * - 0x01
     - STATUS
     - ro, w1c
     - 0x1
     - [0] idle, [1] length_error, [2] dropped (from release 1.1). Writing
       1 to bit 1 or bit 2 clears that bit. A drop in the clk_dsp cycle in
       which a write clears dropped leaves it set.
   * - 0x02
     - PREAMBLE_LENGTH
     - rw
     - 0x0
     - [8:0] L
   * - 0x03
     - LOOP_GAIN
     - rw
     - 0x0
     - [11:0] tracker gain
   * - 0x08
     - BURSTS_DONE
     - ro
     - 0x0
     - [15:0] bursts whose last beat was accepted
   * - 0x09
     - BURSTS_DROPPED
     - ro
     - 0x0
     - [15:0] start bits that found no free bank
   * - 0x0A
     - STARTS_IGNORED
     - ro
     - 0x0
     - [15:0] start bits that arrived while a burst was landing
   * - 0x0C
     - BURST_FREQUENCY
     - ro
     - 0x0
     - [23:0] frequency result of the burst last counted in BURSTS_DONE,
       [31:24] copies of bit 23 (from release 1.7)
   * - 0x0D
     - BURST_GAIN
     - ro
     - 0x0
     - [15:0] soft_scale word and [17:16] sample phase of that burst
       (from release 1.7)
   * - 0x10 to 0x1F
     - PATTERN0 to PATTERN15
     - rw
     - 0x0
     - preamble pattern, two bits a symbol

STATUS.idle is 1 once every schedule word taken has its outcome and no burst
is in the core domain, so it reads 1 after reset. A word counts from its
transfer until the sample domain passes it, or until its start bit arrives in
the core domain, where the burst is dropped, ignored or starts to land, or
until the sample domain stops. A burst counts from its landing until its last
beat is taken. STATUS.idle is therefore 0 while a word waits, is armed or
travels as a start bit through the sample FIFO, while a bank is held, and
while symbols of a burst are still in the output stream.

STATUS.dropped is set by every burst that is counted in BURSTS_DROPPED and
holds until you clear it, so you can see whether a burst was dropped since
your last clearing write without comparing counter reads. Releases 1.0 and
1.0.1 do not have dropped, and bit 2 reads 0 there. A write to STATUS is
accepted at any time. It clears length_error if bit 1 is 1 and
dropped if bit 2 is 1, and a 0 in either bit leaves that bit as it is. The
sample domain's STATUS is read-only, and a write to it is refused.

BURST_FREQUENCY and BURST_GAIN hold the figures of the burst whose last beat
was counted last in BURSTS_DONE, and change at the same clk_dsp edge as
BURSTS_DONE. If you read BURSTS_DONE, then both registers, then BURSTS_DONE
again and see the same count, the two registers belong to one burst. A read
in the cycle of an update returns the whole old word. A dropped burst
changes neither register, and the core reset (dsp_rst_n) clears both to 0,
also in the cycle of an update. Releases before 1.7 refuse addresses 0x0C and 0x0D (0x83), as
every release refuses 0x0B. BURST_FREQUENCY is scaled as the estimator's
result in :doc:`demodulator`, and BURST_GAIN's soft_scale as described there
in section Soft scale. The specification's section Burst report, release 1.7
gives the cycles of the capture.

PREAMBLE_LENGTH takes an even L from 32 to 256, with bits 31:9 at 0. A write
of any other value is refused. Every refused write to PREAMBLE_LENGTH sets
length_error, whether the value or the configuration lock refused it.
LOOP_GAIN is scaled as described in :doc:`demodulator`. PATTERNj holds pattern
symbols 16j to 16j + 15, symbol i in bits [2(i mod 16) + 1 : 2(i mod 16)].
Only the first L symbols are used.

PREAMBLE_LENGTH, LOOP_GAIN and PATTERN0 to PATTERN15 form the configuration.
Writes to them are refused while CTRL.run is 1 or STATUS.idle is 0, so every
burst is landed and demodulated with one configuration. CTRL may be written at
any time. The block must not be run with PREAMBLE_LENGTH at its reset value
of 0, and its output is then undefined.

Sample domain (B1 bit 1 = 1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 22 8 12 46

   * - Address
     - Name
     - Access
     - After reset
     - Content
   * - 0x00
     - CTRL
     - rw
     - 0x0
     - [0] run
   * - 0x01
     - STATUS
     - ro
     - 0x0
     - [0] counting: 1 once the first sample after run is set has been
       taken, 0 while run is 0
   * - 0x02
     - NCO_FREQUENCY
     - rw
     - 0x0
     - [31:0] phase step per input sample, turns x 2\ :sup:`32`
   * - 0x03
     - RESAMPLER_STEP
     - rw
     - 0x0
     - [31:0] output to input rate, x 2\ :sup:`32`
   * - 0x08
     - SCHEDULE_PASSED
     - ro
     - 0x0
     - [15:0] schedule words dropped as passed
   * - 0x09
     - BURSTS_MARKED
     - ro
     - 0x0
     - [15:0] start bits set
   * - 0x0A
     - SAMPLE_COUNT
     - ro
     - 0x0
     - [15:0] count of the next resampled sample
   * - 0x80 + 8p + k
     - COEFFICIENT(p, k)
     - rw
     - 0x0
     - [11:0] signed tap k of branch p (p 0 to 15, k 0 to 7)

NCO_FREQUENCY, RESAMPLER_STEP and the coefficients form the sample domain's
configuration, and writes to them are refused while smp CTRL.run is 1. Taps k
at or above the build's TAPS parameter (8 by default) do not exist. They read
0, and a write to them is refused.

Counters
~~~~~~~~

The five event counters (BURSTS_DONE, BURSTS_DROPPED, STARTS_IGNORED,
SCHEDULE_PASSED, BURSTS_MARKED) are 16 bits wide, count up by one for each
event and wrap from 0xFFFF to 0. Only their domain's reset clears them. A read
returns the value at the moment of the access, so an event in the same few
cycles may or may not be included. Between resets, with no run bit cleared,
every start bit counted in BURSTS_MARKED ends in exactly one of BURSTS_DONE,
BURSTS_DROPPED and STARTS_IGNORED, or is still landing, being demodulated or
being streamed.

Configuration order
-------------------

After the resets, you configure the block in this order:

1. Write NCO_FREQUENCY, RESAMPLER_STEP and the coefficients.
2. Write PREAMBLE_LENGTH, LOOP_GAIN and the pattern.
3. Set smp CTRL.run, then start smp_valid at the instant that the frame timer
   expects.
4. Set dsp CTRL.run last. sched_ready rises once the core domain sees the
   sample domain active.

To change the core configuration, clear dsp CTRL.run, which stops new words
but not those already taken. Then wait until STATUS.idle reads 1, which it
does once the burst of every word taken has been demodulated and streamed or
has ended as passed, ignored or dropped, and write the new values. To change the sample
configuration, clear smp CTRL.run, which also clears the count, both held
words and any landing burst.

Resets
------

A reset alone
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - In its own domain
     - What the other domains see
   * - dsp_rst_n
     - Registers back to their reset values, run cleared. The waiting word,
       both banks and the output FIFO are emptied. m_axis_tvalid and
       sched_ready go low at once, so a burst being streamed ends without
       tlast.
     - The sample domain clears its armed word and keeps counting. A word
       transferred just before the reset can still be taken there as sent,
       and is then cleared as an armed word or counted as passed. The
       sample FIFO is cleared and stays empty until the core domain leaves
       reset. Frames to the core domain get 0x82. An access that the core
       domain answered just before the reset ends with its answer, or as
       late (0x84).
   * - smp_rst_n
     - Registers back to their reset values, run and the count cleared. The
       armed word is cleared and no sample is taken.
     - The core domain sees the sample domain stop. An access that the
       sample domain answered just before the reset ends with its answer,
       or as late (0x84). sched_ready goes low,
       the waiting word and its handshake are cleared, and a landing burst is
       abandoned. A word transferred before sched_ready fell is lost. Bursts
       already landed are demodulated and streamed as usual, and the core
       registers keep their values. Frames to the sample domain get 0x82.
   * - ring_rst_n
     - The delay line empties, ring_out_valid goes low and the frames inside
       the node are lost. Both requests are withdrawn, and the address, data
       and write bit of each access keep their values.
     - Nothing. The core and sample registers keep their values and traffic
       goes on. An access whose request had already reached a domain may
       still complete there, and then does so whole.

The frame timer must send its words again after a dsp or smp reset, and the
host must configure the reset domain again and set its run bit.

Around a reset of a target domain, the ring node learns of the reset through a
synchronizer. A frame whose B7 arrives within four rising edges of clk_ring
after the reset port falls gets its normal outcome, 0x84 or 0x82, and one
whose B7 arrives within four rising edges after the port rises gets 0x82 or
its normal outcome. From the fifth edge on, the outcome is fixed. A write that
lands before a reset is cleared by it, so after the reset every register of
that domain holds its reset value.

Resets together
~~~~~~~~~~~~~~~

Any two or all three resets may be asserted together, overlapping or in any
order, and released in any order. Each must meet its minimum length. Once all
are released, the block is in the same state as after a power-on reset. While
some are still low, every domain that is out of reset sees the others as
described above.

Test modes
----------

The block has three modes:

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Mode
     - test_mode
     - scan_en
     - Clocks at the registers
   * - func
     - 0
     - 0
     - clk_dsp, clk_smp and clk_ring
   * - shift
     - 1
     - 1
     - scan_clk at every register on the chains
   * - capture
     - 1
     - 0
     - two clk_dsp pulses in the core and ring domains and two clk_smp pulses
       in the sample domain

scan_en must be 0 whenever test_mode is 0, because it opens every clock gate.
test_mode is static. Change it only while all three resets are low and
scan_en is 0. In test mode the reset ports reach the registers directly,
without their synchronizers, so hold them high during shift and capture
unless a pattern tests them. The SRAMs are deselected while scan_en is 1.
There are eight scan chains, from scan_in[k] to scan_out[k], each inside one
clock domain. The layout flow stitches them and reports their lengths.

Each of clk_dsp and clk_smp has its own on-chip clock controller (OCC). In
functional mode it passes its clock straight through. In test mode the
functional clocks keep running, and each OCC works on its own clock as
follows:

- After scan_en rises, the OCC switches its output to scan_clk.
- After scan_en falls, it switches its output back to the functional side
  with the clock gate closed, then passes exactly two consecutive full
  periods of its functional clock, then closes the gate again. The pulses
  are on the fifth and sixth rising edges of the functional clock after
  scan_en falls, or one edge later, depending on the synchronizer.
- Each switch is made while both inputs of the clock multiplexer are low, so
  no pulse on the output is shorter than a half period of the clock selected.

In test mode the ring domain is clocked by the core domain's OCC output, so it
shifts on scan_clk and captures on the two clk_dsp pulses. The OCCs see
scan_en through their own synchronizers, which sets these rules for the
tester:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Rule
     - Time
   * - scan_clk stays low after scan_en falls for at least
     - 100 ns
   * - scan_en stays low for at least
     - 300 ns
   * - scan_clk stays low after scan_en rises, before the first shift edge,
       for at least
     - 200 ns

Outcomes when requests meet
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - Schedule word while both banks are busy
     - Accepted if the waiting slot is empty. The bank is chosen when the
       start bit arrives.
   * - Schedule word while both slots are full
     - sched_ready is low and the word waits at the port.
   * - Start bit while a burst lands
     - Ignored and counted in STARTS_IGNORED. The landing burst goes on.
   * - Start bit with no free bank
     - Dropped and counted in BURSTS_DROPPED.
   * - Bank released within a few cycles of a start bit
     - Order free. The burst lands or is dropped, and the counters show which.
   * - m_axis_tready low for a long time
     - The tracker stalls and no beat is lost. Later bursts that find no free
       bank are dropped and counted.
   * - Configuration write while run is 1 or the domain is not idle
     - Refused with 0x83. The register is unchanged.
   * - CTRL or STATUS write during traffic
     - Accepted.
   * - Counter read while its event happens
     - Order free. The value includes the event or not.
   * - Ring frame while an access to the same domain is in its handshake
     - 0x81, not launched.
   * - Ring frame to a domain in reset
     - 0x82, not launched.
   * - Ring frame around a reset edge of its domain
     - As given in `Resets`_.
   * - dsp CTRL.run cleared while bursts are in flight
     - Words already taken, landing and demodulation go on. Only sched_ready
       falls.
   * - smp CTRL.run cleared while bursts are in flight
     - The count returns to 0, the armed and waiting words are cleared, a
       landing burst is abandoned, and landed bursts are streamed.
   * - Schedule word whose window start is the next sample (C = W)
     - Armed, and that sample carries the start bit.
