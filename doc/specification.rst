Specification
=============

milnthorpe_demod is a burst QPSK demodulator for one MF-TDMA carrier group of
a regenerative satellite payload. It takes 12-bit complex samples at 72 Msps,
brings one carrier to four samples per symbol, stores each burst, estimates
its timing, frequency and phase, and tracks the phase while it makes soft
decisions for the LDPC decoder. The block is hardened once in sky130hd at
80 MHz, signed off at ss_100C_1v60, and placed eight times in the payload
processor.

This document gives the structure, the floorplan and the budgets. What you see
at the ports and registers is specified in :doc:`interface`. The arithmetic of
the units is described in :doc:`front_end` and :doc:`demodulator`.

Function and rates
------------------

An NCO mixer brings the selected carrier to baseband, and a polyphase
resampler with 16 phases and TAPS taps a branch (6 planned, 4 to 8 accepted,
8 set at the first synthesis)
produces four samples per symbol at up to 16 Msym/s, which is at most 64
Msps. An asynchronous FIFO carries the resampled samples and a start bit into
the core clock.

A burst is 512 symbols, of which the first L (even, 32 to 256) are a known
preamble. It lands as 2048 resampled samples in one bank of a ping-pong burst
buffer, so that one burst can land while the previous one is demodulated.
Timing recovery picks the sample phase with the most energy over the preamble.
The frequency estimator strips the preamble modulation, takes phase and
magnitude by CORDIC, unwraps the phase and fits a least-squares slope and
intercept. A derotator and a first-order LMS phase tracker then decide each
data symbol, one every four clk_dsp cycles (20 Msym/s peak), and give 8-bit
soft bits. The stream carries two symbols in each 32-bit beat.

The design is about 38,000 cells (0.42 mm\ :sup:`2` after scan insertion) and
nine SRAM macros. TAPS moves the size most, and it is set at the first
synthesis to come nearest that estimate.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Unit
     - Clock
     - Function
   * - smp_input
     - clk_smp
     - registers the samples at the west pins
   * - nco_mixer
     - clk_smp
     - 32-bit NCO, quarter-wave table, complex multiply to baseband
   * - resampler
     - clk_smp
     - 16-phase polyphase filter with ring-loaded coefficients, at most one
       output for each input
   * - burst_timer
     - clk_smp
     - keeps the sample count, takes schedule words, marks the first sample of
       each burst window
   * - sample_fifo
     - both
     - 16 words of 33 bits ({start, I, Q}), Gray pointers, flop storage
   * - burst_writer
     - clk_dsp
     - holds the waiting schedule word, lands bursts in a free bank, sums the
       energy of the four sample phases over the preamble
   * - burst_buffer
     - clk_dsp
     - two banks of four 512x32 macros, one macro for each sample phase
   * - timing_recovery
     - clk_dsp
     - picks the phase with peak preamble energy
   * - freq_estimator
     - clk_dsp
     - CORDIC over the preamble, phase store in a 256x32 macro, unwrap and
       least-squares fit
   * - phase_tracker
     - clk_dsp
     - derotate, decide and error, update, sine and cosine lookup, one symbol
       every four cycles
   * - stream_out
     - clk_dsp
     - packs two symbols a beat into an 8-entry FIFO, AXI4-Stream master
   * - dsp_regs, smp_regs
     - own domain
     - configuration and status, written only through the ring handshake
   * - ring_node
     - clk_ring
     - register ring node with a 12-byte delay line and one handshake to each
       register domain
   * - occ (two instances)
     - own clock
     - on-chip clock controllers for clk_dsp and clk_smp

Configuration lives in the domain that uses it, so the only crossings of the
ring are the two register handshakes. In particular the resampler
coefficients are clk_smp registers, and their fan-out to the 2 x TAPS
multipliers stays inside one clock.

Only burst_timer counts samples, and only smp_rst_n and the sample run bit
clear the count. A schedule word crosses to clk_smp through a handshake, and
the start of the window travels with the sample as the FIFO's start bit, so
the core domain counts nothing. This keeps every burst on the right samples
whatever the order and timing of the two domains' resets.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 36 36 8 20

   * - Instance
     - Macro
     - Count
     - Size (um)
   * - u_burst_buffer.g_bank[b].g_phase[p].u_ram
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - 8
     - 683.1 x 416.54
   * - u_freq_estimator.u_store
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - 1
     - 479.78 x 397.5

Macro p of bank b holds sample phase p of a burst at the symbol's address, as
the word {I[15:0], Q[15:0]}. Only port 0 is used. Port 1 is deselected (csb1
high, addr1 at 0). In releases 1.0 to 1.4 clk1 is tied to the port-0 clock;
in release 1.5 it is tied low, and port 0 is clocked only in the cycles that
access the macro (`SRAM clock gating`_). check_setup stays clean either way:
a clk1 held low leaves no register unclocked and no path unconstrained (the
early check of release 1.5, run r35). While scan_en is high, the wrapper
holds csb0 high.

Read data leaves a macro after the falling edge of its clock, so each macro
has half a cycle to reach its read register. Each macro therefore has its own
read flops on an ungated clock, one for each bit that is read (24 of the 32
in each burst buffer macro, all 32 in the store). The placer puts them for
timing, and the target is the half-cycle read path's slack at ss in func and
capture mode, which must be positive for every macro (see `SRAM read`_). A
read is in its register two rising edges after the address, and the buffer's
read ports give data three cycles after the read request. dout0 may drive
27.6 fF, and a read flop with a short wire is about 14 fF.

The kit has typical views only for these macros, so every figure that rests on
them is an estimate, and the constraints derate their delays by 10% each
way.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 26 18 42

   * - Clock
     - Source and pin
     - Period
     - Registers
   * - clk_dsp
     - chip PLL, south edge
     - 12.5 ns
     - writer, buffer, estimator, tracker, stream, dsp_regs
   * - clk_smp
     - ADC, west edge
     - 13.8889 ns
     - input, mixer, resampler, burst_timer, FIFO write side, smp_regs
   * - clk_ring
     - register ring, south edge
     - 100 ns
     - ring_node
   * - scan_clk
     - test controller, south edge
     - 40 ns
     - every register, in shift only

The three functional clocks are asynchronous to one another. Each domain has
its own active-low reset, asserted asynchronously and released through a
two-flop synchronizer (reset_sync) that test mode bypasses. Each reset clears
every register in its domain, configuration included. The domains pass
control to one another only as levels, through two-flop synchronizers reset
by the receiving domain, and pass data only while a handshake or the FIFO
holds it stable:

- the sample domain's active level (out of reset and running) into clk_dsp,
- the core domain's out-of-reset level into clk_smp,
- both out-of-reset levels into clk_ring,
- the request and acknowledge of the two register handshakes and of the
  schedule handshake,
- the FIFO's Gray pointers, and each side's out-of-reset level into the other
  side's FIFO control, so that a reset of either side clears the whole FIFO.

The data that a handshake presents have no reset: the ring node's access
fields, each register block's read data and status, the schedule word and
burst_timer's passed flag. Each stays as given until the side that holds it
starts its next transfer. A reset of that side withdraws only its request or
acknowledge, so the other side, which can still take the data for a cycle
of its own clock, takes them whole.

The minimum reset lengths and what each reset does to the other domains are
given in :doc:`interface`, sections Clocks and resets and Resets.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 12 12 18 58

   * - Mode
     - test_mode
     - scan_en
     - Clocks timed
   * - func
     - 0
     - 0
     - clk_dsp, clk_smp, clk_ring
   * - shift
     - 1
     - 1 (an input)
     - scan_clk at every register, and clk_dsp and clk_smp only at the OCCs' own
       flops, stopped at each OCC's multiplexer by case analysis
   * - capture
     - 1
     - 0
     - clk_dsp and clk_smp through their OCCs, with the ring domain on the
       clk_dsp OCC's output

Each OCC is a clock gate on the functional clock followed by a clock
multiplexer that selects scan_clk in shift. It synchronizes scan_en into its
functional clock, switches the multiplexer only while both of its inputs are
low, and after scan_en falls opens the gate for exactly two functional cycles.
The functional clocks run during shift, so the OCCs' own synchronizer and
sequencer always have a clock. The OCC flops are not on the scan chains.

In test mode the ring domain is clocked by the clk_dsp OCC's output instead
of clk_ring, because scan_clk does not run in capture and the ring logic
would otherwise never be captured. It shifts on scan_clk and captures on the
two clk_dsp pulses. This also puts the ring flops on the same scan_clk branch
as the core flops.

There are eight scan chains (scan_in[7:0] to scan_out[7:0]), shared out by flop
count. A chain stays inside one clock domain, and the ring domain shares the
core chains' clock in test mode, so no lockup latch is needed. No chain ends
on the first stage of a synchronizer. Every unit enable uses a
sky130_fd_sc_hd__sdlclkp clock gate whose SCE is tied to scan_en.

In shift, scan_en and the chains make every register a port register. Every
register must therefore lie within 1.2 ns of the mean scan_clk arrival at each
corner (3% of 40 ns, the window that sign-off applies with macros present).
scan_clk reaches the two OCC multiplexers through one buffer with matched
branches. Paths between clk_smp and clk_dsp in capture are each timed or cut
with a written reason in the capture-mode crossing report.

The sequence that the tester follows (scan_en and scan_clk timing, reset
ports in test mode) is given in :doc:`interface`, section Test modes.

Floorplan
---------

The floorplan is set by the clk_dsp tree. The clk_dsp pin is on the south edge
and the insertion delay may be at most 3.5 ns, which leaves room for about
2 mm of trunk and branches (see `Clock budget`_). Every clk_dsp sink that
matters must therefore lie within about 2 mm (Manhattan) of that pin, so the
burst buffer sits low in the die with its channels opening south.

::

        west                                                      east
   +--------+-----------------------------------------+--------------+
   |        |  grid, fill and decap                   |   keep-out   |
   |        |                                         |   (process   |
   | front  +--------------------+--------------------+   monitor)   |
   | end    | bank 0             | bank 1             +--------------+
   |        |  [M] chan [M]      |  [M] chan [M]      |  estimator   |
   |        |  [M] chan [M]      |  [M] chan [M]      |  macro,      |
   |        |                    |                    |  back end,   |
   |        | FIFO, writer, occ_dsp, ring, handshakes |  east pins   |
   +--------+---------------------^-------------------+--------------+
     west pins                  clk_dsp                    south

Outline
~~~~~~~

Utilization is the standard-cell area of the scan-inserted netlist plus the
macro area, over the core outside the keep-out. The starting utilization is
45%. The plan's estimate gave the first outline, and the floorplan script
solves it again from the netlist that it reads.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Quantity
     - Plan estimate
     - Frozen outline
   * - standard cells after scan insertion
     - 0.42 mm\ :sup:`2`
     - 0.430 mm\ :sup:`2` (TAPS = 8)
   * - macros (8 x 0.2845 + 0.1907 mm\ :sup:`2`)
     - 2.467 mm\ :sup:`2`
     - 2.467 mm\ :sup:`2`
   * - core outside the keep-out at 45%
     - 6.416 mm\ :sup:`2`
     - 6.437 mm\ :sup:`2`
   * - die at 1.25:1 with a 10 um core margin
     - 2979 x 2383 um
     - 2984.48 x 2388.16 um (7,127,416 um\ :sup:`2`)
   * - keep-out, northeast, a quarter of the die width by a third of its
       height, on the site and row grid
     - 745 x 794 um
     - from x = 2238.36 um and y = 1591.20 um to the corner

The outline was fixed at RTL freeze, on the netlist of commit 82b7e52
(TAPS = 8). Placement with repair buffers reaches 45.4% by the same
definition. From RTL freeze on, an RTL change needs a reason from a report,
a review or a failing test.

The keep-out reserves room for this channel's process monitor and its sense
lines. It holds no cell, no signal and no met1 to met4 power. The met5 straps
cross it.

Burst buffer
~~~~~~~~~~~~

Each bank is a cluster of two columns of two macros. The macros are turned a
quarter turn, so that each is 416.54 um wide and 683.1 um tall, and the
column's port-0 edge (din0, dout0, wmask0) faces a vertical channel between
the two columns. The west column is turned R90 and the east column MXR90, its
mirror image, so that in both the control pins (clk0, csb0, web0, addr0) are
at the macro's south end next to the channel.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Dimension
     - Value
   * - channel between the columns of a bank
     - 140 um
   * - gap between the two macros of a column
     - 60.5 um
   * - gap between the two clusters
     - 60 um
   * - cluster (2 x 416.54 + 140 by 2 x 683.1 + 60.5)
     - 973 x 1427 um
   * - pair of clusters (2 x 973 + 60)
     - 2006 x 1427 um
   * - south strip under the clusters, inside the core
     - 120 um
   * - west and east regions beside the pair, at the plan's width
     - 476 um each
   * - top of the clusters (10 + 120 + 1427)
     - y = 1557 um
   * - margin from the top of bank 1 to the keep-out
     - 32 um

The gap within a column is 60.5 um rather than 60 um so that the upper macro
sits 13 met5 pitches (743.6 um) above the lower one and both meet the straps
in the same way. The pair is centred east to west, bank 0 west and bank 1
east. The channels open to the south. Each holds the bank's address and
write drivers and some of its macros' read flops, and the bank's read
multiplexer sits at the channel's mouth. The farthest read flops, beside the
upper end of the dout0 pins of the upper macros, are about 1.92 mm from the
clk_dsp pin (517 um across and 1403 um up).

Every macro edge carries pins, so every macro keeps a lane of at least 15 um to
the core edge, the keep-out and its neighbours, the tied port-1 pins
included. A lane narrower than 14 um gets a placement blockage, because its
rows would get no tap cells. All gaps above are at least 32 um wide.

Note that clk1 is tied to the port-0 clock at the far (north) end of each
macro. The clk1 pins of the upper macros are about 2.5 mm from the clk_dsp
pin, beyond the 2 mm reach. Port 1 launches and captures nothing, so these
pins are left out of the balanced tree and out of the skew and insertion
figures.

Regions
~~~~~~~

- South strip: burst_writer between the two channel mouths, occ_dsp within
  200 um of the clk_dsp pin, ring_node and the register handshakes. The
  clk_dsp pin is in the middle of the south edge, in line with the 60 um gap
  between the banks.
- Front end, in the lower part of the west region: smp_input at the west pins,
  which sit low on the west edge, then nco_mixer, resampler and burst_timer,
  with occ_smp beside the clk_smp pin. The FIFO storage sits at the west end
  of the south strip.
- Back end, in the east region below the keep-out: freq_estimator,
  phase_tracker and stream_out, next to the east pins, which sit low on the
  east edge. The estimator macro is turned like the east bank columns,
  because unturned it is 479.78 um wide and would leave no lanes in the
  476 um region. Turned, it keeps a 15 um lane to the core edge and about
  63 um to bank 1. It sits above the back-end logic, which is sized from its
  cell area, with its control pins at its south end. This keeps its clock pin
  and the logic within the 2 mm reach, which at the east edge ends about
  520 um above the south edge.
- The area north of the clusters carries no data flow and holds the grid,
  fill and decap.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 66 20

   * - Edge
     - Ports
     - Count
   * - west, low
     - smp_i, smp_q, smp_valid, clk_smp, smp_rst_n
     - 27
   * - east, low, below the keep-out
     - m_axis_tdata, m_axis_tvalid, m_axis_tlast, m_axis_tready, sched_data,
       sched_valid, sched_ready
     - 53
   * - south
     - clk_dsp (middle), dsp_rst_n, clk_ring, ring_rst_n, ring_in_data,
       ring_in_valid, ring_out_data, ring_out_valid, scan_clk, scan_en,
       test_mode, scan_in, scan_out
     - 41

Layers and power grid
~~~~~~~~~~~~~~~~~~~~~

Signals route on met1 to met4. The grid is met1 rails, met4 stripes in the
standard-cell areas, and met5 horizontal straps over the whole die, which also
cross the macros and reach their met4 supply rings. Because every macro is
turned, its ring segments run east to west, and only a strap laid exactly
over one can reach it. The straps (pairs on a 57.2 um pitch) are therefore
laid on the phase of the macros' lower ring segments, which is also why the
gap within a column is 60.5 um. The supply for the drop analysis enters over
the met5 block pins. Each rail may drop 3% (54 mV of
1.8 V), with 4 mW for each SRAM.

Budgets
-------

Clock budget
~~~~~~~~~~~~

Insertion delay is at most 3.5 ns from the port through the OCC, and skew at
most 0.6 ns, within clk_dsp and within clk_smp. At ss, the port buffer, the
OCC (a clock gate and a multiplexer that add one stage each) and the leaf
driver take about 2 ns, which leaves about 1.5 ns for the trunk and branches.
That covers about 2 mm of buffered wire from the south pin, which sets the
reach used in the floorplan. To keep the far sinks short, the unit clock
gates are the leaf drivers and the SRAM read flops take no unit clock gate. A
trial clock tree on the first placed design measures the insertion delay and
skew before the outline is fixed.

clk_smp has the same limits. Its pin is low on the west edge and the front
end sits in the lower part of the west region, so its reach is about 1.2 mm.

Port registers must lie within 0.5 ns of their clock's mean arrival, which is
sign-off's window with macros present.

Tracker stage
~~~~~~~~~~~~~

The LMS recurrence is fixed at four clk_dsp cycles a symbol (derotate, decide
and error, update, sine and cosine lookup), with each stage at most a 12x12
multiply and an adder. The logic budget of one stage at ss is:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - ns
   * - clock period
     - 12.5
   * - setup uncertainty
     - -0.4
   * - clock to Q of the launching flop
     - -0.7
   * - setup of the capturing scan flop
     - -0.4
   * - 5% OCV on the data path and the unshared clock path
     - -0.8
   * - logic
     - 10.2

A 12x12 product with one addend is 13 rows, which a tree of full adders
reduces in five levels. At about 1.2 ns a full adder at ss, with the partial
products and a prefix adder, that is about 9.2 ns and fits. The derotation
sum I cos + Q sin as one tree is 24 rows and seven levels, about 2.4 ns more,
and does not fit. The derotate stage therefore leaves each component in
redundant form, as its two separate products, and the decide stage finishes
the sum. The update has its own multiplier.

The resampler multiplies in one stage and adds the TAPS products in the
following stages, so each of its stages fits the 13.8889 ns period with more
room than the tracker.

SRAM read
~~~~~~~~~

Each burst buffer read has half a cycle, 6.25 ns, from the falling edge to its
read register.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - ns
   * - half period
     - 6.25
   * - clock to dout0, typical view plus 10% (0.53 x 1.1)
     - -0.58
   * - wire of about 50 um
     - -0.05
   * - setup of the read flop
     - -0.3
   * - setup uncertainty
     - -0.4
   * - skew between macro and read flop on one branch
     - -0.1
   * - slack
     - 4.8

The slack is an estimate from the typical view, and the table assumes a
read flop within 50 um of its pins. On the released layout the placer puts
the read flops up to 1159 um from dout0, behind up to four buffers, and the
worst macro (bank 0, phase 0) keeps +2.047 ns of slack at ss in func and
capture mode, from ``make read-flops`` on run r11's layout. Pinning the flops
beside their pins overflowed global routing in the channels (runs/r05), so the
slack, not the distance, is the target.

Burst timing
~~~~~~~~~~~~

At 16 Msym/s a burst of 2048 resampled samples lands in 32 us, which is 2560
clk_dsp cycles. Demodulating a burst takes about 2L cycles for the two
estimator passes over the preamble, 4(512 - L) cycles in the tracker, and a
budget of under 100 cycles of pipeline, division and hand-over, which is at
most 2148 - 2L cycles. The RTL takes 76 cycles of overhead, as listed in
:doc:`demodulator`. At the shortest preamble (L = 32) the budget is 2084
cycles, 476 cycles (19%) inside the landing time, so with the stream ready a
bank is always released before the next-but-one burst starts. The FIFO is
written at most once per clk_smp cycle and read once per clk_dsp cycle, so it
never fills.

Ports
~~~~~

Every port budget is the external share of its clock period. The values are
listed per port in :doc:`interface`, section Ports, and by group in
`Sign-off targets`_. Three output budgets are not in the statement of work
and are derived here. sched_ready takes the stream's output budget because it
leaves by the same edge on the same clock. The next node's input budget lets
its ring input arrive up to 40 ns after the clock edge, so the ring output
must be valid by then, which leaves 60 ns of the 100 ns period outside the
block. scan_out takes the tester's share, like scan_in. Resets are asynchronous and
bounded by set_max_delay to one clk_dsp period.

Sign-off targets
----------------

Rows marked limits in the last column are the specification's limits, which
the sign-off command checks. The other rows are checked by the project's own
scripts and simulations. Setup and hold are signed off in all three modes at
the slow corner, and hold also at the fast corner, with extracted parasitics
and 5% OCV.

.. list-table::
   :header-rows: 1
   :widths: 44 30 26

   * - Target
     - Value
     - Checked by
   * - clk_dsp period, all three modes
     - 12.5 ns
     - limits
   * - clk_smp period, all three modes
     - 13.8889 ns
     - limits
   * - clk_ring period, func only
     - 100 ns
     - limits
   * - scan_clk period, shift only
     - 40 ns
     - limits
   * - uncertainty, hold and setup
     - 0.05 ns and 0.4 ns
     - limits
   * - input budgets (samples, tready, schedule, ring)
     - 6.5, 6.0, 5.5, 40 ns
     - limits
   * - output budgets (stream and sched_ready, ring)
     - 5.0, 60 ns
     - limits
   * - scan_in, scan_en and scan_out budgets
     - 40% of the shift period
     - limits
   * - port driver and load
     - buf_4, 20 fF
     - limits
   * - routing layers, signal and supply
     - met1 to met4, met5
     - limits
   * - static IR drop per rail
     - 3%, with 4 mW a SRAM
     - limits
   * - cells, ceiling of the size check
     - 76,000
     - limits
   * - die area, the outline fixed at RTL freeze
     - at most 7,127,416 um2
     - limits (goal)
   * - tracker cycles per data symbol
     - at most 4.0
     - limits, from the testbench's sustained workload
   * - skew within clk_dsp and within clk_smp
     - 0.6 ns
     - skew script
   * - insertion delay, port through the OCC
     - 3.5 ns
     - insertion-delay script
   * - half-cycle read path slack of every SRAM macro, ss, func and capture
     - above 0
     - read flop report
   * - slew at the SRAM clock pins, and at their other inputs
     - 0.25 ns, and 1.5 ns
     - SRAM pin report
   * - utilization at the start
     - 45%
     - floorplan check script
   * - keep-out, pin sides, macro orientation, chains, layers
     - as in `Floorplan`_
     - floorplan check script
   * - two clean pulses per capture, no glitch at a mode change
     - 16 trigger-to-clock phases
     - OCC simulation
   * - every clk_smp to clk_dsp path in capture
     - timed or cut with a reason
     - capture-mode crossing report

The cell ceiling is for the size check only, and the planned size stays at
38,000 cells. The outline and the keep-out join the specification's limits at
RTL freeze. Figures that rest on the SRAM views (the read slack, the macro
timing arcs and their power in the drop analysis) are estimates from
typical-only views.

Speed grade at 90 MHz
---------------------

Release 1.2 is a faster grade of release 1.1 for payload processors that run
clk_dsp at 90 MHz from the chip PLL. It is laid out again from synthesis at
its own clock, on the outline, pins and straps of release 1.1, so that both
grades fit the same slot. Releases 1.0 and 1.1 stay as they are. What the
grade does not change stays as above. Release 1.6 lays the grade out again
with release 1.5's SRAM clock gating and supersedes 1.2 for the slot
(`Low-power release 1.6`_).

- clk_dsp is 11.111 ns in func and capture, and the clk_dsp OCC gives its
  capture pulses at that rate. clk_smp, clk_ring and scan_clk keep their
  periods. Each crossing bound follows the faster clock of its pair, so the
  bounds between clk_dsp and the other two clocks are 11.111 ns.
- The period is set in constraints/grade90/grade.tcl. The grade's mode files
  in constraints/grade90 source the shared ones with it, and synthesis builds
  for a late derate 5% above the layout's (constraints/grade90/synth.sdc).
  The specification's limit on the clk_dsp period, 12.5 ns, is the longest
  that the statement of work allows; the grade's own sign-off configuration
  holds the period to at most 11.111 ns as a goal.
- Setup and hold are signed off in all three modes at ss with OCV, and hold
  also at ff, with the uncertainty and derates above.
- The port budgets keep their nanoseconds. The parts outside keep their
  delays when the core clock speeds up, so the block's share of each
  clk_dsp port path shrinks by 1.389 ns.
- The insertion delay stays at most 3.5 ns at ss from the port through the
  OCC, the skew at most 0.6 ns within clk_dsp and within clk_smp, and the
  scan_clk window as above.
- The half-cycle read path of each burst-buffer macro keeps a slack above 0
  at ss, now within a half period of 5.556 ns.
- The die (2984.48 x 2388.16 um), keep-out, pins (names, layers, rectangles
  and USE) and met5 strap pins are those of release 1.1's abstract.
  ``make check-pin-compat`` compares the two abstracts. The macros stand
  where they stand in release 1.1.
- The function is that of release 1.1, STATUS.dropped included. The tracker
  stays at 4 cycles per symbol, and the LMS recurrence at four cycles with
  at most a 12x12 multiply and an adder per stage, as in `Tracker stage`_.
- The static IR drop stays at most 3% per rail with 4 mW a SRAM. The power
  on the workload at 90 MHz and the cell count are reported beside release
  1.1's.

Compact derivative
------------------

Release 1.3 is a derivative of release 1.1 for a new slot of the payload
processor, in an outline of at most three quarters of release 1.0's area.
The eight demodulators on the chip make each square millimetre of the block
eight on the chip. It is laid out again from the synthesis of release 1.1's
RTL, with a floorplan derived anew for the smaller outline. Releases 1.0,
1.1 and 1.2 stay as they are. Release 1.4 lays the same slot out again with
its clk_dsp tree rebuilt, and supersedes release 1.3 for the slot (`Release
1.4`_ below); the rest of this section holds for both. Release 1.6 lays the
slot out again with release 1.5's SRAM clock gating and supersedes 1.4
(`Low-power release 1.6`_).

Its own figures
~~~~~~~~~~~~~~~

Three figures of the statement of work's floorplan are the derivative's
own, because a new slot is the point of it. None is looser than the
statement of work's: the outline is smaller, the keep-out larger, and the
utilization follows from the two.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Figure
     - Statement of work (releases 1.0 to 1.2)
     - Derivative (release 1.3)
   * - Outline
     - 1.25:1, sized for 45% starting utilization: 2984.48 x 2388.16 um,
       7,127,416 um\ :sup:`2`
     - 1.25:1 on the site and row grid, at most 5,345,562 um\ :sup:`2`
       (three quarters): the largest such die, 5574 sites by 752 rows inside
       the margins, 2584.28 x 2067.20 um, 5,342,224 um\ :sup:`2`, 1.2501:1
   * - Keep-out
     - northeast, a quarter of the width by a third of the height
     - northeast, 746.12 x 796.96 um (1622 sites by 293 rows), the size of
       release 1.0's keep-out as its abstract draws it, because the process
       monitor and its sense lines do not shrink: 28.9% of the width by
       38.5% of the height, from x = 1838.16 um and y = 1270.24 um to the
       corner
   * - Starting utilization
     - 45%
     - follows from the two above: 0.431 mm\ :sup:`2` of cells after scan
       insertion and 2.467 mm\ :sup:`2` of macros in the 4.666 mm\ :sup:`2`
       of core outside the keep-out, 62.1%

The floorplan check holds the derivative to these figures, from its own
settings (flow/compact.tcl): die area, aspect ratio, grid, keep-out size and
position, utilization within 5 points of 62%, pin edges and macro
orientations.

The rest stays as in release 1.1: the function with STATUS.dropped (the
ECO's patched RTL and bench), clk_dsp at 12.5 ns, clk_smp at 13.8889 ns,
clk_ring at 100 ns and scan_clk at 40 ns in the three modes, and every
target of `Budgets`_, the port budgets, the clock limits, the half-cycle
SRAM reads, the SRAM pin slews, the static IR drop and the tracker rate
among them. The pins stand on the edges that the statement of work gives,
but move with the outline, so the derivative is not pin-compatible with
release 1.1. Signals route on met1 to met4, and met5 carries the grid and
the strap pins. Spare-cell clusters stand on the same 140 um grid as in
release 1.0.

Why the stack is arranged anew
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The turned stack of `Burst buffer`_ is 2006 x 1427 um. West of a 746 um
keep-out in a die 2584 um wide only 1823 um remain, and below the keep-out
only 1244 um of height, so the stack fits neither beside nor under it.
Turned macros are 683 um tall, two of them 1427 um, so a turned cluster can
stand only west of the keep-out, and one cluster of four is all that fits
there. The banks therefore lie unturned, 683.1 um wide and 416.54 um tall,
in rows:

- Rows A and B, three banks each below the keep-out's lower edge. Row A is
  mirrored (MX), so that the port-0 edges (din0, dout0, wmask0) of both rows
  face a 200 um read channel between them, with each macro's control pins
  (clk0, csb0, web0, addr0) at its west end next to the channel.
- Row C, two banks upright (R0) west of the keep-out, facing a 100 um
  channel above row B's port-1 edge, which holds the read flops and address
  drivers of two macros only.
- The store, upright above the middle of row C, facing it across a 60 um
  channel. With the store east of the rows, the die would leave 87 um for
  both gaps between the banks and the store's lane together.

The channels between unturned rows open only at their ends and through the
gaps between the banks, unlike the turned stack's, which open south. Every
net between the lower channel, the upper channel, the south lane and the
front end passes those gaps, so the rows take the whole width: a 45 um lane
west of them, gaps of 90 and 60 um, the west one wider because the front
end's nets pass it, and a 300 um column east of them for the back end and
the east pins. Row C keeps 30 um to the keep-out for the ties of its port-1
pins on that edge. With 20 um gaps, global routing overflowed by 11,036
tracks; with these it does not overflow (runs/r28_compact_floorplan.rst).

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Dimension
     - Value
   * - lane under row A, west of rows A and B, gaps between their banks
     - 15 um, 45 um, 90 and 60 um
   * - lower channel, between rows A and B
     - 200 um
   * - upper channel, between row B and row C
     - 100 um
   * - store channel, between row C and the store
     - 60 um
   * - row C to the keep-out, gap between its banks
     - 30 um, 40 um
   * - column east of rows A and B
     - 319 um

Regions and reach
~~~~~~~~~~~~~~~~~

- The clk_dsp pin is on the south edge at x = 1104 um, under the middle of
  the store and row C, whose clock pins and read flops are the farthest
  clk_dsp sinks: the store's clk0 is 1880 um (Manhattan) from the pin, as
  far as release 1.0's farthest read flops (1.92 mm). Soft blockages step
  down from the line at that distance, so that no logic lies farther.
- The front end holds the northwest, west of row C and above row B, with
  the west pins halfway up beside it. The placer would otherwise pull the
  sample domain's register file and resampler coefficients 1.9 mm south
  toward the ring node, beyond the clk_smp reach; a placement region holds
  the front end's units and their unnamed logic there during global
  placement, and repair and legalization then treat it as any other area.
- The register file, the writer, timing recovery and the FIFO's read side
  stand in the lower channel, and the back end in the east column and the
  channel's east end, next to the east pins, low on the east edge.
- The ring pins are at the west end of the south edge; the ring node stands
  between the two register files, around the west gap of row B.
- The upper channel holds logic only in a 30 um band under row C, and the
  areas beyond the reach line hold grid, fill and decap only.

Clock trees
~~~~~~~~~~~

The trees are built as in release 1.0, with twelve roots as in the 90 MHz
grade. The clk_dsp pin sits under the middle bank of the lower row, so every
trunk turns through a gap before it reaches the channels. In capture the
ring registers hang below the clk_dsp tree: the ring clock mux stands beside
the clk_dsp controller, its test input takes the controller's mux output,
and the ring tree is balanced as the core trees are, so that the ring
registers fall within the clk_dsp registers' spread. The ECO stage puts a
buffer in front of the one register that a clock gate copy drives alone and
that came 25 ps before all others. On sign-off's parasitics at ss clk_dsp
reaches its registers in 3.154 to 3.733 ns (skew 0.580 ns) in func and
capture, and clk_smp in 2.594 to 3.043 ns (0.449 ns). The clk_dsp insertion
delay is over the 3.5 ns of `Clock budget`_ and stands open in
signoff/pending with the attempts of runs/r28_compact_floorplan.rst: the
store and row C lie as far from the pin as release 1.0's farthest read
flops, but every path to them turns around the banks of the lower row.

Pins
~~~~

West: samples, clk_smp and smp_rst_n, halfway up the front end. East:
AXI4-Stream and the burst schedule, low on the east edge, below the
keep-out. South: clk_dsp and dsp_rst_n at x = 1104 um, scan midway between
the two clock controllers, ring at the west end. The pin table of the
derivative is in :doc:`integration`, section Compact slot.

Grid
~~~~

Every macro of the derivative stands unturned, so its met4 ring segments run
north to south, and every met5 strap that crosses a macro reaches its ring;
the straps keep release 1.0's widths and pitch, and no strap phase binds the
floorplan.

Release 1.4
~~~~~~~~~~~

Release 1.4 keeps release 1.3's outline, keep-out, utilization, floorplan,
reach blockages, pins and grid, and so its placement; its abstract's pins and
met5 straps equal 1.3's (``make check-pin-compat`` against views/1.3: 134
items the same). Its clk_dsp tree differs in three points, each for a cause
that the stage-by-stage breakdown of release 1.3's latest path on sign-off's
parasitics named (runs/r31_compact_b_clock.rst):

- The controller's mux drove 21 root buffers, 0.174 pF, in 0.671 ns. Top
  groups of fewer than 20 leaf drivers now join the nearest group within
  the top span, which leaves 14 roots and 0.122 pF.
- The latest group's tree buffer drove nine bottom buffers over 1437 um of
  the lower channel. Each top group is now cut in four parts, not six,
  before its bottom groups are formed.
- Coupling to other wires made up 49% of the capacitance of the root and top
  tree nets. These 28 nets are routed at twice the layers' spacing, over
  27,976 um.

The pin stays under the middle bank of the lower row: the latest branch's
trunk runs at its straight length through the west gap, so the pin's place
does not make it late. On sign-off's parasitics at ss clk_dsp reaches its
registers in 2.907 to 3.415 ns (skew 0.507 ns) in func and capture, within
`Clock budget`_, and clk_smp in 2.591 to 3.027 ns (0.436 ns). The ECO stage
puts no delay buffer in: without it the earliest register lies 0.507 ns
before the latest.

Low-power release 1.5
---------------------

Release 1.5 is release 1.1 for the same slot at 30% less power on the
sustained workload: the same function (STATUS.dropped included), the same
80 MHz, the same die, keep-out, pins and met5 straps, and at most 72 mW,
against release 1.1's 103.4 mW. Each SRAM takes its internal energy on every
edge at either clock pin, selected or not, and in release 1.1 both ports of
all nine macros were clocked in every cycle. It is laid out again from its
own synthesis; releases 1.0 to 1.4 stay as they are. What this section does
not change stays as above.

SRAM clock gating
~~~~~~~~~~~~~~~~~

- Each wrapper (sram_512x32, sram_256x32) clocks port 0 through a clock gate
  of its own, the project's clock_gate (sky130_fd_sc_hd__sdlclkp_4), enabled
  by the access: ``select & ~scan_en``, which also drives csb0 low. The
  macro takes a clk0 edge in exactly the cycles that access it, and no other.
- The gate's test enable is tied low. In shift the wrapper holds the macro
  deselected, so it takes no edge; in capture it takes an edge only for an
  access that the captured state selects, as in function. The SRAMs are in
  no scan chain.
- Port 1 is never read: clk1 is tied low, csb1 high and addr1 at 0. The
  tree stage leaves clk1 as the RTL drives it (setting cts_port1_clocks), so
  no clk1 pin returns to the ungated tree.
- The enable is a full-cycle path from the clk_dsp registers to the gate's
  GATE pin, timed against the gate's CLK. The read registers stay on the
  free-running clock beside each macro; the gate is the macro's leaf driver,
  balanced like any leaf, so the half-cycle read path keeps its target.
- The RTL change is a patch (low_power/sram_clock_gating_rtl.patch), applied
  by make to a copy of release 1.1's patched RTL; the RTL of release 1.0 and
  the ECO patch of 1.1 are unchanged.

Targets of release 1.5
~~~~~~~~~~~~~~~~~~~~~~

Every target of `Sign-off targets`_ holds as for release 1.1, on the
outline and pins of 1.1's abstract (``make check-pin-compat`` against
views/1.1), with spare clusters as in 1.0. Two more:

- power on the sustained workload at most 72.0 mW, with 4 mW a SRAM in the
  drop analysis, a goal of 1.5's sign-off configuration;
- each SRAM clocked on clk0 in exactly the cycles of the workload that
  access it, and never on clk1, checked by ``make gating-check`` on the
  final netlist (on the placed netlist in CI).

Placement and trees of release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The floorplan is release 1.1's, with two differences in its settings
(flow/low_power.tcl; runs/r35_low_power_layout.rst):

- Global placement makes no room for wires, and a soft blockage keeps logic
  out of the 60.5 um gap between the two rows of banks, a routing channel
  that the upper row's control pins face. With room made for wires the
  placer spread the logic and the clk_dsp tree estimate rose to 3.88 ns;
  without it and without the blockage, global routing overflowed in the gap.
- Balanced clk_dsp branches are aimed 0.3 ns under the latest branch, not
  0.1 ns: a balanced branch keeps its estimated delay through routing while
  the trunk branches come out faster, and at 0.1 ns a balanced branch was the
  latest.

On sign-off's parasitics at ss (run r36) clk_dsp reaches its registers in
2.920 to 3.466 ns in func and capture (skew 0.546 ns) and clk_smp in 2.780 to
3.201 ns (0.420 ns). Each macro's clk0 comes from its gate at 3.007 to 3.368
ns, and the gate enables keep at least 5.334 ns of setup slack at ss and
0.516 ns of hold slack at ff (``make sram-gates``).

Power of release 1.5
~~~~~~~~~~~~~~~~~~~~

On the workload (25,460 clk_dsp cycles between the falling edges that the
gating check counts from), the eight banks are accessed in 4.02% (phases 0,
1 and 3) or 8.04% (phase 2) of the cycles, and the store in 1.01%. The SRAMs'
clock edges fall from 38.42 to 0.90 mW. Sign-off's figure includes the drop
analysis's 36 mW, 4 mW for each of the nine macros, which no design change
moves; the design sets the rest. Power is an estimate: the SRAMs have typical
views only, and their views charge a deselected edge as much as an access.

Low-power release 1.6
---------------------

Release 1.6 brings release 1.5's SRAM clock gating to the other two slots.
It has two layouts of 1.5's function, each laid out again from synthesis
and pin-compatible with the release whose slot it takes:

.. list-table::
   :header-rows: 1

   * - Layout
     - Slot
     - clk_dsp
     - Die, keep-out, pins and straps
     - Power goal
   * - 90 MHz grade (``make low-power-90-*``)
     - release 1.2's
     - 11.111 ns, constraints/grade90
     - release 1.1's abstract (views/1.1)
     - at most 76.8 mW, 30% below 1.2's 109.8 mW
   * - compact derivative (``make low-power-compact-*``)
     - release 1.4's
     - 12.5 ns, constraints/
     - release 1.4's abstract (views/1.4)
     - at most 71.8 mW, 30% below 1.4's 102.7 mW

The RTL is 1.5's: the same patch (low_power/), applied by make to a copy of
release 1.1's patched RTL. The grade is synthesized from it with the
grade's constraints and left-out cells, as release 1.2 is from 1.1's RTL;
the compact derivative has 1.5's constraints and takes 1.5's netlist.
Releases 1.0 to 1.5 stay as they are.

Targets of release 1.6
~~~~~~~~~~~~~~~~~~~~~~

Each layout is held to every target of `Sign-off targets`_ at its own clock
and outline, with the grade's changes of `Speed grade at 90 MHz`_ and the
compact derivative's figures of `Its own figures`_, and in addition:

- power on the sustained workload at most the goal above, with 4 mW a SRAM
  in the drop analysis, a goal of the layout's sign-off configuration;
- each SRAM clocked on clk0 in exactly the cycles of the workload that
  access it, never on clk1, and as often as the workload's bursts give
  (``make gating-check`` on the final netlist at the layout's period, on
  the placed netlist in CI);
- for the grade, clk_dsp at most 11.111 ns, a goal of its configuration,
  whose modes read constraints/grade90 (``make check-grade``);
- pins and straps equal to those of the abstract of the release whose slot
  it takes (``make check-pin-compat`` against views/1.1 or views/1.4).

Trees of release 1.6
~~~~~~~~~~~~~~~~~~~~

Each layout keeps the floorplan and placement settings of its slot
(flow/low_power_90.tcl, flow/low_power_compact.tcl;
runs/r39_low_power_16_layout.rst). The trees differ where each layout's
own breakdown on sign-off's parasitics named a cause:

- The grade balances clk_dsp 0.3 ns under its latest branch, as 1.5 does on
  the same floorplan: at 0.1 ns its latest register sat behind a delay
  buffer of a balanced branch.
- In the compact derivative, top groups whose centre lies more than 1300 um
  from the controller are split to at most 700 um, so that the estimator's
  group north of the banks no longer hangs on one tree buffer at its centre,
  and the ring tree's small top groups are not merged, since its top groups
  drive its leaf drivers directly.
- In both, the ECO stage puts a delay buffer in front of the top tree
  buffers of the two earliest clk_dsp branches, whose trunks come out of
  routing faster than the tree stage estimates.

On sign-off's parasitics at ss (run r40) clk_dsp reaches its registers in
3.036 to 3.478 ns on the grade (skew 0.442 ns) and 2.994 to 3.481 ns on
the compact derivative (0.488 ns), in func and capture.

Power of release 1.6
~~~~~~~~~~~~~~~~~~~~

The accesses of the workload are set by its bursts and do not change with
the clock: 1,024 for bank phases 0, 1 and 3, 2,048 for phase 2 and 256 for
the store. At 11.111 ns the workload runs 28,380 clk_dsp cycles, against
25,460 at 12.5 ns, so an SRAM clock edge costs more a second at 90 MHz and
the grade saves more. The SRAMs' clock edges fall from 43.22 to 0.91 mW on
the grade and from 38.42 to 0.90 mW on the compact derivative (runs r38
and r40), which brings the grade to 67.2 mW against 109.8 mW and the compact
derivative to 65.3 mW against 102.7 mW, each with the drop analysis's 36
mW.

Burst report, release 1.7
-------------------------

Release 1.7 keeps, for the burst last counted in BURSTS_DONE, the figures
that the block computed for it: the frequency offset of the least-squares
fit, the gain word that scales its soft decisions and the sample phase that
timing recovery chose. A payload controller reads them over the ring to
report each terminal's frequency and level error back to it. They stand in
two read-only core registers (:doc:`interface`, section Core domain):

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Content
   * - 0x0C
     - BURST_FREQUENCY
     - [23:0], [31:24]
     - the estimator's frequency result after saturation, two's
       complement, and copies of its bit 23
   * - 0x0D
     - BURST_GAIN
     - [15:0], [17:16], [31:18]
     - the burst's soft_scale word, the sample phase (0 to 3) that timing
       recovery chose for it, and 0

Both are refused on write as BURSTS_DONE is (0x83, the register unchanged).
Address 0x0B stays refused. The core reset (dsp_rst_n) clears both to 0, so
they read 0 until the first burst after a core reset is counted. A dropped
burst changes neither.

Capture of the figures
~~~~~~~~~~~~~~~~~~~~~~

The figures cannot be taken from the live signals when the last beat is
counted. The tracker releases burst A's bank while up to eight of A's beats
still wait in the output FIFO, and the next burst B can then be handed over
and estimated, so the estimator's frequency and soft_scale and timing
recovery's phase_select move to B's while A is still being streamed. The
capture is therefore in two stages, in clk_dsp cycles:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - t
     - The tracker ends A's last symbol frame (symbol 511).
   * - t + 1
     - bank_release is high for one cycle. The clock edge that ends this
       cycle copies frequency, soft_scale and phase_select, all still A's,
       into a pending stage.
   * - t + 2
     - B is handed over (demod_start), if it is waiting.
   * - t + 4
     - phase_select holds B's phase, the earliest change of the three.
   * - about t + 2L + 67
     - The estimator's frequency and soft_scale hold B's result.
   * - d
     - A's last beat is accepted (done_pulse). The clock edge that ends
       this cycle counts A in BURSTS_DONE and moves the pending stage into
       BURST_FREQUENCY and BURST_GAIN.

One pending stage is enough. B's bank is released only after B's last
symbol frame, and by then the tracker has handed B's earlier symbols to
the output FIFO, which holds eight beats of two symbols in order behind
A's last beat. A burst has at least 256 symbols after its preamble (L at
most 256, symbols counted up to 511), so B cannot reach its last frame, and
cannot overwrite the pending stage, until A's last beat has left the FIFO
and been counted. The pending stage and BURSTS_DONE can change at the same
edge only as B's release meets A's count, and the registers then take A's
figures, which the pending stage held before that edge.

A reader who sees the same BURSTS_DONE before and after reading the two
registers has one burst's figures. A ring read and an update in the same
cycle return the whole old word, since read_data takes the registers'
values ahead of that edge, so a read of either register sees the update
in the same cycle as a read of BURSTS_DONE would. The core reset clears
the pending stage and both registers at once and wins over an update in the
same cycle. The pending stage cannot be seen at the ports, because every
counted burst loads it before its count.

Clocking of the report registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pending stage loads only on bank_release and the registers only on
done_pulse, so each stage has a clock gate of its own (u_pending_gate and
u_report_gate in dsp_regs), as every other register group with a rare load
has. In the layout each gate is copied once for each group of at most four
of its 42 flops, as the flow's leaf gates are, and each copy hangs from a
clk_dsp tree net that already drives leaf gates whose registers arrive
within 0.06 ns of the mean clk_dsp arrival at ss. Its flops are placed
beside that net's gates, not at their fan-in, since their data has a whole
cycle. A new gate thus adds no stage to any clock path and no load beyond
one gate pin to a tree net, and its registers arrive as those of the gates
beside it. A gate hung below a tree leaf would add a whole stage, 0.31 to
0.46 ns at ss, to layouts whose insertion delay lies within 34 ps of the
3.5 ns limit. Groups of four keep the gates' output slew under the 150 ps
clock slew limit at tt, where groups of seven and six did not in the full
slot's crowded south strip.

Release 1.7 as an ECO
~~~~~~~~~~~~~~~~~~~~~

Release 1.7 changes no floorplan, pin, macro, grid, tree buffer or placed
cell of the three layouts that it is built on:

.. list-table::
   :header-rows: 1

   * - Layout
     - Slot
     - Base
     - Sign-off configuration
   * - full (``make burst-report-full-*``)
     - full, 80 MHz
     - release 1.5
     - signoff/milnthorpe_demod_burst_report.toml
   * - grade (``make burst-report-90-*``)
     - full, 90 MHz
     - release 1.6's grade
     - signoff/milnthorpe_demod_90_burst_report.toml
   * - compact (``make burst-report-compact-*``)
     - compact, 80 MHz
     - release 1.6's compact derivative
     - signoff/milnthorpe_demod_compact_burst_report.toml

The RTL patch and the bench patch (eco/burst_report/) are applied to a copy
of release 1.5's RTL and of the bench that 1.5 runs, the same for all three.
The patched RTL is synthesized at each layout's constraints, which gives two
netlists, since the compact derivative has 1.5's constraints. The ECO stage
(eco/burst_report/eco.tcl) then works on each base's routed database:

1. scripts/eco_diff.py compares the base's final netlist with the patched
   RTL's netlist by simulation on random patterns, registers matched by
   name, and lists the new registers, their clock gates and the registers
   whose next state changes. A net of the new netlist counts as present in
   the base only where a base net gives the same value on every pattern and
   reads the same registers and ports.
2. The new registers take their data from the base nets that the new
   netlist's cones reduce to. The 32 read registers and the two status
   registers keep their own multiplexer, and a patch of 40 gates
   (eco/burst_report/read_patch.v) adds the two addresses in front of it.
   The read multiplexer of the new netlist, copied whole, drew the 512
   pattern-word wires into one spot of the full slot's south strip and did
   not route there.
3. The flops are placed with their gate copies as described above, and a
   spare flop of the base takes the place of a new one where it lies within
   40 um of its group. Each group is stitched into the nearest link of a
   clk_dsp scan chain. A base net that would reach more than 150 um to a
   new pin gets a buffer beside its source.
4. The new cells are legalized into free sites with every base cell locked,
   the nets whose pins changed are routed again, and antennas, slew,
   capacitance and timing are repaired in up to three rounds on the
   router's extraction, with every base cell held from repair. The base's
   fill goes back where no new cell stands.

Equivalence proves each final netlist against its layout's netlist of the
patched RTL, and sign-off's [frozen] check holds each layout to its base's
placement, clock tree, pins and outline and to its via4 and met5, except for
the new flops, gate copies and the spare flops taken.

Targets of release 1.7
~~~~~~~~~~~~~~~~~~~~~~

Each layout keeps every target of its base at the base's clock and outline
(`Targets of release 1.5`_ and `Targets of release 1.6`_), with the gating
check at 10,496 clk0 edges and none on clk1, and pins equal to its base's
abstract (``make check-pin-compat``, 134 items). In addition, its sign-off
configuration holds it to no cell moved and to at most twice the cells
that synthesis adds for the new registers, their gates and the changed
cones, which scripts/eco_diff.py counts: 582 for the full slot and the
compact derivative, 566 for the grade (run r48).

Two targets are missed (signoff/pending). The clk_dsp insertion delay at ss
is 3.504 ns on the full layout and 3.510 ns on the grade, against 3.5 ns:
the new wires that run beside the latest branch's root net along the south
strip add their coupling to it (21 fF, 38 ps on the full layout). The
compact derivative, whose top tree nets have twice the spacing, reads
3.492 ns.

Handshake mend, release 1.8
---------------------------

Release 1.8 keeps release 1.7's function and mends the three handshakes
between the clock domains and the core's STATUS.idle. The data that a
handshake presents (the ring node's access fields, each register block's
read data and status, and the schedule word with burst_timer's passed flag)
have no reset, so a reset of the side that holds them withdraws only its
request or acknowledge (`Clocks and resets`_). burst_writer counts the
schedule words taken until their outcome, and STATUS.idle waits for that
count, for both banks and for the output stream (:doc:`interface`, section
Core domain).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Unit
     - Change
   * - ring_node
     - access_write, access_address and access_data load at a launch and
       have no reset
   * - dsp_regs, smp_regs
     - read_data and status load at an access and have no reset
   * - burst_writer
     - waiting_word has no reset; words_open counts words from their
       transfer until burst_timer reports them passed, their start bit leaves
       the sample FIFO or the sample side stops; idle needs it at 0, both
       banks free and stream_busy low
   * - burst_timer
     - sched_passed, loaded with its acknowledge and held without a reset,
       tells burst_writer that the word was passed
   * - top level
     - stream_busy is symbol_valid or m_axis_tvalid

The count holds at most four words: one waiting, one armed, and start bits
in the sample FIFO, of which a new one needs a whole handshake of four
synchronizer passes. It is three bits wide, saturates at 7 and stops at 0,
so a start bit of a word that the count already let go when the sample side
stopped does not wrap it.

Layouts of release 1.8
~~~~~~~~~~~~~~~~~~~~~~

The full slot and the grade are laid out again from synthesis, with the
settings of the layouts that 1.7 was built on: release 1.5's for the full
slot and release 1.6's for the grade, each without the clock delays and
metal patch that its ECO stage named in that layout. The full layout's ECO
stage has a clock delay of its own (flow/handshake.tcl).

The compact derivative is a functional ECO on release 1.7's routed compact
derivative (handshake/eco.tcl), which keeps that layout's floorplan, clock
tree, pins and straps and the place of every cell. scripts/eco_diff.py
compares the layout's netlist with 1.8's synthesized netlist:

- The 166 registers whose reset 1.8 removes keep their flops, and a tie
  holds each one's reset pin inactive (55 ties, each for the pins within
  25 um, at most eight).
- STATUS.idle enters at the base's idle, both banks free, and at its
  complement: three gates (handshake/idle_cut.v) take their two loads and
  add the words count and the output stream. The configuration lock, the
  refused writes and the read data behind them follow from the base's own
  logic, so no register's next state differs from 1.8's.
- words_open's three bits and sched_passed are new flops. Each hangs on a
  leaf net of its clock whose registers arrive within 0.06 ns of that
  clock's mean, stands beside those registers and joins a scan chain of its
  clock; their 17 cells of logic are copied from synthesis.

Targets of release 1.8
~~~~~~~~~~~~~~~~~~~~~~

Each layout keeps every target of release 1.7 in its slot at its clock and
outline (`Targets of release 1.7`_), and its abstract's pins and straps
equal release 1.7's (``make check-pin-compat``, 134 items). A layout made
from synthesis moves every cell, so on the full slot and the grade the
[frozen] check of release 1.7 gives way to that comparison and to the
floorplan check. The compact derivative's configuration holds it, as release
1.7's, to its base's placement, clock tree, pins and outline, with only the
four new registers joining the tree, to no cell moved and to at most 212
cells added: twice the 23 that synthesis adds for the new registers and
their logic, and a tie for each of the 166 registers that lose their reset.

The clk_dsp insertion delay at ss is 3.367 ns on the full layout, 3.414 ns
on the grade (run r52) and 3.492 ns on the compact derivative (run r53),
each within 3.5 ns.
