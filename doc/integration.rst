Integration
===========

milnthorpe_demod is one hard block, placed eight times in the payload
processor, one instance for each MF-TDMA uplink carrier group. Every instance
is the same layout with the same views. This document tells you what the chip
must provide around each instance. The ports, registers and protocols are
specified in :doc:`interface`, and the floorplan and budgets in
:doc:`specification`.

Placing the block
-----------------

The block is a rectangle of 1.25:1 (width to height) with a keep-out in its
northeast corner. Its size is given in :doc:`specification`, section
Floorplan, and it is fixed at RTL freeze. Place each instance so that:

- its west edge faces the ADC sample interface,
- its east edge, below the keep-out, faces the LDPC decoder and the frame
  timer,
- its south edge faces the register ring, the test controller and the clk_dsp
  source,
- its met5 straps fall on the chip's met5 strap grid (see `Power`_).

Mirroring an instance mirrors its keep-out and its pin sides with it. Keep
the process monitor with its keep-out in whatever orientation you choose.

Pins by edge
------------

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Edge
     - Layer
     - Ports
   * - west
     - met3
     - clk_smp, smp_rst_n, smp_valid, smp_i, smp_q, in a group low on the
       edge
   * - east
     - met3
     - m_axis_tdata, m_axis_tvalid, m_axis_tlast, m_axis_tready,
       sched_data, sched_valid, sched_ready, in a group low on the edge,
       well below the keep-out
   * - south
     - met2
     - clk_dsp and dsp_rst_n in the middle, between the two buffer banks.
       scan_clk, scan_en, test_mode, scan_in and scan_out in a group to the
       west of them. clk_ring, ring_rst_n, ring_in and ring_out in a group
       to the east of them.

Pins sit about 6 um apart, and the exact positions are in the LEF. Every port
budget assumes that a sky130_fd_sc_hd__buf_4 drives each input and that each
output sees 20 fF, so keep the wire between an instance and its neighbour
short, or buffer it at the chip level within that budget.

Keep-out for the process monitor
--------------------------------

The northeast keep-out, a quarter of the block's width by a third of its
height, is reserved for this channel's process monitor and its sense lines.
The block puts no cell, no signal and no met1 to met4 power in it, and the LEF
leaves met1 to met4 free there. Only the block's met5 straps cross it. You
place the monitor inside the keep-out and route its sense lines on met1 to
met4. The monitor cannot take supply from met5 inside the keep-out except
through the block's straps, which carry the block's own VDD and VSS.

Power
-----

The block's grid is met1 rails, met4 stripes in the standard-cell areas and
horizontal met5 strap pairs (VSS and VDD) across the whole block, the
keep-out included, on a 57.2 um pitch. The straps reach the west and east
edges and are the block's supply pins. The chip's horizontal met5 straps run
through the block on these straps, so each instance must be placed with its
straps on the chip's strap positions (its y offset a whole number of pitches
from the chip grid). No other met5 may cross the block.

The block's static drop is analysed with its supply entering over these met5
pins, against the specification's limit of 3% per rail. The chip's own drop up
to the block pins adds to it, so the chip grid must hold its share of the
total within its own budget.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 20 16 50

   * - Clock
     - Frequency
     - Pin
     - Source
   * - clk_dsp
     - 80 MHz
     - south, middle
     - chip PLL, shared by the eight instances
   * - clk_smp
     - 72 MHz
     - west
     - ADC sample clock of the carrier group
   * - clk_ring
     - 10 MHz
     - south
     - register ring clock
   * - scan_clk
     - 25 MHz
     - south
     - test controller, in shift only

The clocks are asynchronous to one another, and the block needs no phase
relation between them. Each clock's insertion delay inside the block, from
its pin through its clock controller to the registers, is at most 3.5 ns.
Take the measured latency of each instance from its Liberty view and balance
the ADC interface and the decoder against it. All three functional clocks
must run while any reset is asserted.

Register ring
-------------

The eight instances form one daisy chain: ring_out of one instance drives
ring_in of the next, on clk_ring. The host reaches instance k (0 for the
first after the host) with hop count k, and every instance adds 12 clk_ring
cycles of delay, so a frame comes back to the host 96 cycles after it left,
plus the chip's own wiring. The ring output budget assumes that the next
instance samples its ring input with the same budget, so the wire from one
instance's south edge to the next must fit within it.

Resets and start-up
-------------------

Hold test_mode and scan_en low in functional use. At power-up, assert all
three resets with the clocks running, for at least the minimum lengths given
in :doc:`interface`, section Clocks and resets. The release order is free.
After release, configure each instance over the ring and set its run bits in
the order given in :doc:`interface`, section Configuration order. The frame
timer must know the instant of the first sample after the sample run bit is
set, because the count starts there.

Each domain can also be reset alone in operation. After a core or sample
reset, configure that domain again and have the frame timer send its
schedule words again. A ring reset leaves the other two domains running.

Test
----

Every instance has eight scan chains (scan_in[7:0] to scan_out[7:0]) and shares
scan_clk, scan_en and test_mode with the others. The chain lengths are in the
scan report of the layout flow. The tester's rules for scan_en and scan_clk
around capture are given in :doc:`interface`, section Test modes.

Hand-off views
--------------

``make gds views`` builds these views of the routed layout into
build/flow/6_final.gds and build/flow/views. The README says whether the
layout is signed off.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Content
   * - GDS
     - layout with the SRAM macros merged
   * - LEF
     - abstract with pins, the met5 straps and obstructions, and met1 to met4
       left free in the keep-out
   * - Liberty
     - timing model at the slow and fast corners, each written in a session
       of its own. The model leaves out the constraints' -through and -to
       exceptions, so its arcs can be tighter than the block's own timing.
   * - netlist
     - scan-stitched Verilog of the routed layout
   * - SPEF
     - extracted parasitics of the routed layout
   * - SDC
     - constraints of the func, shift and capture modes

Figures that rest on the SRAM views (their timing arcs and their power in the
drop analysis) are estimates, because the kit has typical-only views for the
macros.
