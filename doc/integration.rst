Integration
===========

milnthorpe_demod is one hard block, placed eight times in the payload
processor, one instance for each MF-TDMA uplink carrier group. Every instance
is the same layout with the same views. This document tells you what the chip
must provide around each instance. The ports, registers and protocols are
specified in :doc:`interface`, and the floorplan and budgets in
:doc:`specification`. Figures come from the whole sign-off run r11 and the
reports made on its layout (runs/r11_signoff.rst) unless a row names another
run. Release 1.1 is a metal-only ECO of that layout, and its figures are the
same but where a section says otherwise (runs/r15_eco_status_dropped.rst).

Speed grades
------------

The block comes in two speed grades that fit the same slot. Both have the
same function (release 1.1, STATUS.dropped included), the same die,
keep-out, pins, pin shapes, pin USE and met5 straps, and the same register
ring and test access, so either can be placed where the other stands.

.. list-table::
   :header-rows: 1
   :widths: 14 14 12 20 40

   * - Grade
     - Release
     - clk_dsp
     - Views
     - Layout
   * - 80 MHz
     - 1.1
     - 12.5 ns
     - views/1.1
     - the ECO of release 1.0's layout (build/eco/flow/8_status_dropped)
   * - 90 MHz
     - 1.2
     - 11.111 ns
     - views/1.2
     - laid out again from synthesis at 11.111 ns (build/grade90/flow/7_eco)
   * - 80 MHz, low power
     - 1.5
     - 12.5 ns
     - views/1.5
     - laid out again from synthesis with each SRAM clocked only when
       accessed (build/low_power/flow/7_eco)

``make check-pin-compat`` compares the 90 MHz grade's abstract with release
1.1's: die, keep-out on every layer, every pin's direction, USE, layer and
rectangle, and the supply pins with their met5 straps. Only the antenna
figures of the pins differ, since the wires behind them differ. The figures
in the rest of this document are those of the 80 MHz grade; the 90 MHz
grade's are in `At 90 MHz`_. Release 1.3 has the 80 MHz grade's function
in a smaller slot of its own, with other pins; see `Compact slot`_.
Release 1.4 supersedes it for that slot with the same pins and a rebuilt
clk_dsp tree; see `Compact slot, release 1.4`_. Release 1.5 has release 1.1's function, grade,
die, pins and straps at 37% less power; see `Low-power release 1.5`_.

Outline and placement
---------------------

The block is 2984.48 x 2388.16 um (7,127,416 um2), fixed at RTL freeze. The
keep-out for the process monitor runs from (2238.36, 1591.20) um to the
northeast corner, a quarter of the width by a third of the height. Place each
instance so that:

- its west edge faces the ADC sample interface,
- its east edge, below the keep-out, faces the LDPC decoder and the frame
  timer,
- its south edge faces the register ring, the test controller and the clk_dsp
  source,
- its met5 straps fall on the chip's met5 strap grid (see `Power`_).

Mirroring an instance mirrors its keep-out and its pin sides with it. Keep
the process monitor with its keep-out in whatever orientation you choose.

The block puts no cell, no signal and no met1 to met4 power in the keep-out,
and the LEF leaves li1 and met1 to met4 free there. Only the block's met5 straps
cross it. You place the monitor inside the keep-out and route its sense lines
on met1 to met4. The monitor cannot take supply from met5 inside the keep-out
except through the block's straps, which carry the block's own VDD and VSS.

Pins
----

The table is generated from the final layout by ``make pin-table``. The LEF
gives each pin's exact shape.

.. include:: pins.inc

Every port budget assumes that a sky130_fd_sc_hd__buf_4 drives each input and
that each output sees 20 fF, so keep the wire between an instance and its
neighbour short, or buffer it at the chip level within that budget.

Power
-----

The block's grid is met1 rails, met4 stripes in the standard-cell areas and
horizontal met5 strap pairs (VSS below VDD, 3.4 um apart) across the whole
block, the keep-out included, on a 57.2 um pitch. The straps reach the west
and east edges and are the block's supply pins, VDD and VSS, 1.6 um wide.
The lowest strap centres are given in the table above, so an instance must be
placed with its y offset a whole number of 57.2 um pitches from the chip's
strap grid. No other met5 may cross the block.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - static IR drop, supply over the met5 pins, SRAMs at 4 mW each
     - 0.104% (1.87 mV), against the specification's 3% per rail
     - r11
   * - power on the testbench's sustained workload, typical corner
     - 103.4 mW, of which 74.6 mW in the SRAMs; 36 mW of it is the drop
       analysis's 4 mW for each SRAM, and the design sets 67.4 mW
     - r11, r34

Both figures are estimates, because the SRAM macros have typical views only
and take a fixed power in the drop analysis. Release 1.5 draws less
(`Low-power release 1.5`_). The chip's own drop up to the
block pins adds to the block's, so the chip grid must hold its share of the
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
relation between them. All three functional clocks must run while any reset
is asserted.

Balance the chip's clock trees against the block's insertion delay, from the
pin through its clock controller to the registers. The table gives the
latency in func mode from ``make clock-report`` on the final layout (OCC
registers and SRAM clk1 pins left out). In capture mode clk_dsp also reaches
the ring registers, at most 3.427 ns at ss (3.433 ns in release 1.1, whose
ECO rerouted one leaf net of the core clock). In shift every register is
clocked from scan_clk.

.. list-table::
   :header-rows: 1

   * - Clock
     - ss_100C_1v60, min / mean / max (ns)
     - tt_025C_1v80
     - ff_n40C_1v95
   * - clk_dsp
     - 2.926 / 3.191 / 3.341
     - 1.597 / 1.731 / 1.829
     - 1.051 / 1.138 / 1.205
   * - clk_smp
     - 2.816 / 3.071 / 3.279
     - 1.549 / 1.661 / 1.766
     - 1.018 / 1.095 / 1.163
   * - clk_ring
     - 1.746 / 1.953 / 2.148
     - 0.976 / 1.095 / 1.206
     - 0.647 / 0.725 / 0.796
   * - scan_clk, shift
     - 2.927 / 3.234 / 3.519
     - 1.644 / 1.788 / 1.973
     - 1.079 / 1.177 / 1.304

The Liberty views carry the same latency in their arcs, counted from the
mean arrival at the registers as the port budgets are.

Port timing
-----------

The constraints budget each interface from the mean clock arrival at the
registers, as given in :doc:`specification`, section Budgets. The table
gives the worst slack that the final layout leaves inside each budget in
func mode, from ``make port-timing`` on sign-off's parasitics. A positive setup slack is time that the
chip may add outside the block.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Budget (ns)
     - Setup slack, ss (ns)
     - Hold slack, ff (ns)
   * - samples
     - smp_i, smp_q, smp_valid (in)
     - clk_smp
     - 6.5
     - +4.990
     - +0.086
   * - stream
     - m_axis_tready (in)
     - clk_dsp
     - 6.0
     - +1.477
     - +0.183
   * - schedule
     - sched_data, sched_valid (in)
     - clk_dsp
     - 5.5
     - +2.980
     - +0.481
   * - stream
     - m_axis_tdata, m_axis_tvalid, m_axis_tlast (out)
     - clk_dsp
     - 5.0
     - +2.280
     - +0.381
   * - schedule
     - sched_ready (out)
     - clk_dsp
     - 5.0
     - +2.479
     - +0.975
   * - ring
     - ring_in (in)
     - clk_ring
     - 40.0
     - +54.038
     - +0.346
   * - ring
     - ring_out (out)
     - clk_ring
     - 60.0
     - +36.644
     - +0.634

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
After release, configure each instance over the ring and set its run bits
last, sample side first and core side second, in the order given in
:doc:`interface`, section Configuration order. The frame timer must know the
instant of the first sample after the sample run bit is set, because the
count starts there.

Each domain can also be reset alone in operation. After a core or sample
reset, configure that domain again and have the frame timer send its
schedule words again. A ring reset leaves the other two domains running.

Test
----

Every instance has eight scan chains (scan_in[7:0] to scan_out[7:0]) of 883
to 897 flops, and shares scan_clk, scan_en and test_mode with the others.
Each clock controller (OCC) passes scan_clk while scan_en is high and two
functional pulses after scan_en falls. The tester must keep scan_clk low for
at least 100 ns after scan_en falls and 200 ns after it rises, and keep
scan_en low for at least 300 ns, as :doc:`interface`, section Test modes,
specifies. runs/occ_simulation.txt holds the OCC simulation over 16
trigger-to-clock phases and both mode changes, run on each controller as it
stands in the final netlist, with the layout's buffers (70 of 70 cases
pass).

Spare cells
-----------

Placement puts 65 clusters of spare cells on a 140 um grid over the logic
rows, for metal-only changes. Every input is tied low from the cluster's own
conb_1 and every output is open. Their names begin with ``spare_``.

Release 1.1 takes 11 of them in three clusters for STATUS.dropped
(runs/r15_eco_status_dropped.rst).

.. list-table::
   :header-rows: 1

   * - Cell
     - Placed
     - Free in release 1.1
   * - sky130_fd_sc_hd__inv_2
     - 130
     - 126
   * - sky130_fd_sc_hd__nand2_2
     - 65
     - 62
   * - sky130_fd_sc_hd__nor2_2
     - 65
     - 64
   * - sky130_fd_sc_hd__mux2_2
     - 65
     - 63
   * - sky130_fd_sc_hd__sdfrtp_1 (clock and reset tied low)
     - 65
     - 64
   * - sky130_fd_sc_hd__conb_1 (ties)
     - 65
     - 65

The ECO stage of the flow (``make eco``) repairs timing and limits on the
routed database and routes the changed nets again. It found nothing to
repair on the released layout.

Hand-off views
--------------

Each release's views are committed in a folder of its own: views/1.4 for
the compact derivative of release 1.4 (see `Compact slot, release 1.4`_),
which supersedes views/1.3 for that slot (see `Compact slot`_), views/1.2 for
the 90 MHz grade (see `At 90 MHz`_), views/1.1 for release 1.1, the ECO
layout, and views/1.0 for releases 1.0 and 1.0.1, the layout that the ECO
starts from. Use views/1.1 for the 80 MHz grade and views/1.2 for the 90 MHz
one, or views/1.5 for release 1.5 in the 80 MHz grade's place (see
`Low-power release 1.5`_). The LEF, Liberty and SDC
views are rebuilt by ``make eco-views`` (``make eco-handoff`` copies them
into views/1.1), and those of the release 1.0 layout by ``make
handoff-views`` (``make handoff``). The GDS, the netlist and the SPEFs are
make targets, and SHA256SUMS holds the SHA-256 of every file that goes out,
theirs included. Sign-off compares the committed views and SHA256SUMS with
the ones just built, so a rebuilt GDS or netlist that differs fails that
check. The two layouts have the same LEF and SDCs, because the ECO changes no
pin.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Content
   * - build/eco/flow/8_status_dropped.gds (``make eco-gds``), release
       1.1, and build/flow/7_eco.gds (``make gds``), release 1.0
     - layout with the cell and SRAM layouts merged
   * - milnthorpe_demod.lef
     - block abstract, see `Abstract`_
   * - milnthorpe_demod_slow.lib, _typical.lib, _fast.lib
     - timing model of func mode at ss_100C_1v60, tt_025C_1v80 and
       ff_n40C_1v95, each written in a session with that corner alone. The
       model leaves out the constraints' -through and -to exceptions, so its
       arcs can be tighter than the block's own timing.
   * - milnthorpe_demod.v in build/eco/flow/handoff (``make eco-views``)
       or build/flow/handoff (``make handoff-views``)
     - scan-stitched Verilog of the routed layout
   * - milnthorpe_demod_func.sdc, _shift.sdc, _capture.sdc
     - constraints of each mode, flat and standing alone
   * - SPEF at each corner, in build/eco/flow/views or build/flow/views
     - parasitics from the flow's extraction. Their wire capacitance is
       about 7% above that of sign-off's extraction of the same layout, so
       timing on them is slightly pessimistic (runs/r13_handoff_review.rst).

Abstract
~~~~~~~~

The LEF gives the block's outline, its signal pins with their antenna data,
and the VDD and VSS straps on met5 as the supply pins. The pins that the
constraints of any mode define a clock on (clk_dsp, clk_smp and clk_ring in
func, scan_clk in shift) are USE CLOCK, and every other signal pin is USE
SIGNAL. Everything else is obstructed, so that no chip net can be routed
through the block:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Layer
     - Obstruction
   * - li1, met1, met4
     - the whole outline except the keep-out
   * - met2, met3
     - the whole outline except the keep-out and a pull-back of two routing
       pitches (met2 0.92 um, met3 1.36 um) around each signal pin on that
       layer, so that a chip wire can reach the pin on its own layer
   * - met5
     - the whole outline except the straps

The met5 straps come in pairs on a 57.2 um pitch. Within a pair the gap
between VSS and VDD is 1.8 um, and between pairs it is 52.2 um. The block
draws nothing on met5 in those gaps, but the LEF obstructs them, because the
straps are the block's only met5 and no chip met5 may cross the block. The
process monitor's sense lines stay in the keep-out on li1 and met1 to met4.
``make check-abstract`` holds the LEF to the final layout (outline, pin
shapes, free keep-out, covered layers, pin clearance) and each pin's USE to
the clock ports that it reads from the constraints of every mode, and reads
the LEF back with the router, which finds access points on all 121 signal
pins.

At 90 MHz
---------

The 90 MHz grade (release 1.2) runs clk_dsp at 11.111 ns; the other clocks
keep their periods. Its figures come from its sign-off run and the reports on
its final layout (runs/r24_grade90_signoff.rst). The tracker's peak rises to
22.5 Msym/s at four cycles per symbol, and each buffer bank empties sooner in
proportion. The latency in clk_dsp cycles from the last sample of a burst to
its first soft decision, and every other figure counted in cycles in
:doc:`interface`, is unchanged; in nanoseconds it is 8/9 of the 80 MHz
grade's.

Clock latency in func mode from ``make clock-report`` on the grade's final
layout (OCC registers and SRAM clk1 pins left out). In capture mode clk_dsp
also reaches the ring registers, at most 3.498 ns at ss.

.. list-table::
   :header-rows: 1

   * - Clock
     - ss_100C_1v60, min / mean / max (ns)
     - tt_025C_1v80
     - ff_n40C_1v95
   * - clk_dsp
     - 2.920 / 3.201 / 3.498
     - 1.608 / 1.738 / 1.885
     - 1.059 / 1.142 / 1.240
   * - clk_smp
     - 2.903 / 3.221 / 3.456
     - 1.595 / 1.741 / 1.883
     - 1.063 / 1.152 / 1.244
   * - clk_ring
     - 1.887 / 2.052 / 2.122
     - 1.041 / 1.142 / 1.185
     - 0.682 / 0.755 / 0.785
   * - scan_clk, shift
     - 3.005 / 3.306 / 3.592
     - 1.685 / 1.827 / 1.972
     - 1.115 / 1.205 / 1.302

Port timing in func mode from ``make grade90-reports`` on sign-off's
parasitics of the grade's layout. The budgets are those of the 80 MHz grade
in nanoseconds; on clk_dsp the block's share of each port path is 1.389 ns
shorter.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Budget (ns)
     - Setup slack, ss (ns)
     - Hold slack, ff (ns)
   * - samples
     - smp_i, smp_q, smp_valid (in)
     - clk_smp
     - 6.5
     - +4.334
     - +0.135
   * - stream
     - m_axis_tready (in)
     - clk_dsp
     - 6.0
     - +1.093
     - +0.255
   * - schedule
     - sched_data, sched_valid (in)
     - clk_dsp
     - 5.5
     - +1.627
     - +0.483
   * - stream
     - m_axis_tdata, m_axis_tvalid, m_axis_tlast (out)
     - clk_dsp
     - 5.0
     - +1.429
     - +0.371
   * - schedule
     - sched_ready (out)
     - clk_dsp
     - 5.0
     - +1.843
     - +0.864
   * - ring
     - ring_in (in)
     - clk_ring
     - 40.0
     - +54.753
     - +0.210
   * - ring
     - ring_out (out)
     - clk_ring
     - 60.0
     - +37.258
     - +0.529

The grade's half-cycle SRAM reads keep at least +1.874 ns at ss within the
5.556 ns half period, and at least +5.882 ns of hold at ff (``make
read-flops``). Its worst SRAM pin slews at ss are 0.137 ns at clk0, 0.081 ns
at clk1, 1.084 ns at addr0 and 1.135 ns at din0, against the same limits as
below.

Its views are in views/1.2, built by ``make grade90-views`` and copied there
by ``make grade90-handoff``; the GDS is build/grade90/flow/7_eco.gds (``make
grade90-gds``), and the netlist and SPEFs are in build/grade90/flow/views.
The LEF differs from release 1.1's in the antenna figures only.

Compact slot
------------

Release 1.3 is the compact derivative of release 1.1 for a new slot: the
same function (STATUS.dropped included), register ring, test access and
clocks as the 80 MHz grade, in three quarters of the area. It is not
pin-compatible with releases 1.1 and 1.2: the outline is smaller and the
pins move with it. Its views are in views/1.3 (``make compact-views``,
``make compact-handoff``), its GDS is ``make compact-gds``
(build/compact/flow/7_eco.gds), and its figures come from its sign-off run
and the reports on its final layout (runs/r29_compact_signoff.rst).

The block is 2584.28 x 2067.20 um (5,342,224 um2). The keep-out for the
process monitor runs from (1838.16, 1270.24) um to the northeast corner,
746.12 x 796.96 um, the same size as in releases 1.0 to 1.2, so the monitor
and its sense lines fit it as they are. Place each instance as in `Outline
and placement`_: the west edge toward the ADC sample interface, the east
edge below the keep-out toward the LDPC decoder and the frame timer, and the
south edge toward the register ring, the test controller and the clk_dsp
source. The samples and clk_smp come in halfway up the west edge
(1485 to 1646 um), the stream and schedule low on the east edge (286 to
357 um), and clk_dsp at x = 1104.69 um on the south edge.

.. include:: pins_compact.inc

The met5 straps keep the pitch, width and pair spacing of releases 1.0 to
1.2 but sit on the derivative's own phase. One pair at the south edge lies
off the pitch, where the grid generator adds it to feed the 15 um lane under
the lower row of banks; the chip's strap grid need not reach it.

Clock latency in func mode on the derivative's sign-off parasitics (OCC
registers and SRAM clk1 pins left out). In capture mode clk_dsp also reaches
the ring registers, within the same figures.

.. list-table::
   :header-rows: 1

   * - Clock
     - ss_100C_1v60, min / mean / max (ns)
     - tt_025C_1v80
     - ff_n40C_1v95
   * - clk_dsp
     - 3.154 / 3.403 / 3.733
     - 1.727 / 1.859 / 2.044
     - 1.141 / 1.224 / 1.334
   * - clk_smp
     - 2.594 / 2.858 / 3.043
     - 1.424 / 1.548 / 1.639
     - 0.949 / 1.025 / 1.086

The clk_dsp insertion delay, up to 3.733 ns at ss, is over the
specification's 3.5 ns and stands open in signoff/pending: balance the chip's
clk_dsp tree to it, as to the other grades' figures. Port slack at ss on the
derivative's layout, with the budgets of `Port timing`_:

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Setup slack (ns)
     - Hold slack (ns)
   * - smp_i, smp_q, smp_valid (input, 6.5 ns)
     - clk_smp
     - +5.159
     - +0.121
   * - m_axis_tready (input, 6.0 ns)
     - clk_dsp
     - +0.774
     - +0.208
   * - sched_data, sched_valid (input, 5.5 ns)
     - clk_dsp
     - +2.216
     - +0.566
   * - m_axis_tdata, m_axis_tvalid, m_axis_tlast (output, 5.0 ns)
     - clk_dsp
     - +2.220
     - +0.362
   * - sched_ready (output, 5.0 ns)
     - clk_dsp
     - +1.923
     - +1.025
   * - ring_in (input, 40 ns)
     - clk_ring
     - +54.001
     - +0.202
   * - ring_out (output, 60 ns)
     - clk_ring
     - +35.509
     - +0.599

Compact slot, release 1.4
-------------------------

Release 1.4 supersedes release 1.3 for the compact slot. It is the same
block as 1.3 (function, outline, keep-out, floorplan, placement, pins and
met5 straps) with its clk_dsp tree rebuilt, so that the clk_dsp insertion
delay meets the specification's 3.5 ns. Its views are in views/1.4
(``make compact-b-views``, ``make compact-b-handoff``), its GDS is
``make compact-b-gds`` (build/compact_b/flow/7_eco.gds), and its figures
come from its sign-off run and the reports on its final layout
(runs/r32_compact_b_signoff.rst).

Pins and straps: unchanged. Release 1.4's abstract has the die, keep-out,
pins and met5 straps of release 1.3's (``make check-pin-compat`` with
views/1.3 as reference and views/1.4 as abstract: 134 items the same, 0
differences), so the pin table of `Compact slot`_ holds for both, and a
floorplan made for 1.3 takes 1.4 as it is. What changed for the chip is the
clock latency and the port slack below.

Clock latency in func mode on release 1.4's sign-off parasitics (OCC
registers and SRAM clk1 pins left out). In capture mode clk_dsp also reaches
the ring registers, within the same figures.

.. list-table::
   :header-rows: 1

   * - Clock
     - ss_100C_1v60, min / mean / max (ns)
     - tt_025C_1v80
     - ff_n40C_1v95
   * - clk_dsp
     - 2.907 / 3.191 / 3.415
     - 1.584 / 1.740 / 1.874
     - 1.046 / 1.151 / 1.239
   * - clk_smp
     - 2.591 / 2.847 / 3.027
     - 1.424 / 1.542 / 1.630
     - 0.949 / 1.022 / 1.079

The clk_dsp figures are 0.212 ns (mean, ss) earlier than release 1.3's:
balance the chip's clk_dsp tree to 1.4's figures, not to 1.3's. Port slack
at ss on release 1.4's layout, with the budgets of `Port timing`_:

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Setup slack (ns)
     - Hold slack (ns)
   * - smp_i, smp_q, smp_valid (input, 6.5 ns)
     - clk_smp
     - +5.212
     - +0.092
   * - m_axis_tready (input, 6.0 ns)
     - clk_dsp
     - +0.609
     - +0.300
   * - sched_data, sched_valid (input, 5.5 ns)
     - clk_dsp
     - +1.971
     - +0.664
   * - m_axis_tdata, m_axis_tvalid, m_axis_tlast (output, 5.0 ns)
     - clk_dsp
     - +2.457
     - +0.271
   * - sched_ready (output, 5.0 ns)
     - clk_dsp
     - +2.154
     - +0.973
   * - ring_in (input, 40 ns)
     - clk_ring
     - +53.656
     - +0.345
   * - ring_out (output, 60 ns)
     - clk_ring
     - +35.496
     - +0.600

Low-power release 1.5
---------------------

Release 1.5 fits release 1.1's slot: the same function, clk_dsp at 12.5 ns,
the same die, keep-out, pins and met5 straps (``make check-pin-compat`` with
views/1.1 as reference and views/1.5 as abstract: 134 items the same, 0
differences), so the pin table above and a floorplan made for 1.1 hold for
it. Nothing at the ports changes (:doc:`interface`). Inside, each SRAM is
clocked only in the cycles that access it. Its views are in views/1.5
(``make low-power-views``, ``make low-power-handoff``), its GDS is ``make
low-power-gds`` (build/low_power/flow/7_eco.gds), and its figures come from
its sign-off run r36 and the reports on its final layout
(runs/r36_low_power_signoff.rst).

Power on the sustained workload at the typical corner, an estimate; sign-off
adds 4 mW to each of the nine SRAMs for the drop analysis, 36 mW a block,
which the design does not set:

.. list-table::
   :header-rows: 1

   * - Release
     - One instance
     - Of which the design sets
     - Eight instances
   * - 1.1 (r34)
     - 103.4 mW
     - 67.4 mW
     - 827.2 mW
   * - 1.5 (r36)
     - 65.2 mW
     - 29.2 mW
     - 521.3 mW
   * - 1.2, 90 MHz (r24)
     - 109.8 mW
     - 73.8 mW
     - 878.4 mW

The block's share of the chip's drop is smaller by the same measure; the
drop figure is in runs/r36_low_power_signoff.rst.

Clock latency in func mode on release 1.5's sign-off parasitics (OCC
registers left out; clk1 is tied low). In capture mode clk_dsp also reaches
the ring registers, within the same figures.

.. list-table::
   :header-rows: 1

   * - Clock
     - ss_100C_1v60, min / mean / max (ns)
     - tt_025C_1v80
     - ff_n40C_1v95
   * - clk_dsp
     - 2.920 / 3.226 / 3.466
     - 1.603 / 1.767 / 1.898
     - 1.055 / 1.160 / 1.241
   * - clk_smp
     - 2.780 / 3.018 / 3.201
     - 1.501 / 1.640 / 1.731
     - 0.988 / 1.084 / 1.156

Port slack at ss (setup) and ff (hold) on release 1.5's layout, with the
budgets of `Port timing`_:

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Setup slack (ns)
     - Hold slack (ns)
   * - smp_i, smp_q, smp_valid (input, 6.5 ns)
     - clk_smp
     - +4.645
     - +0.073
   * - m_axis_tready (input, 6.0 ns)
     - clk_dsp
     - +1.223
     - +0.144
   * - sched_data, sched_valid (input, 5.5 ns)
     - clk_dsp
     - +2.302
     - +0.587
   * - m_axis_tdata, m_axis_tvalid, m_axis_tlast (output, 5.0 ns)
     - clk_dsp
     - +2.278
     - +0.466
   * - sched_ready (output, 5.0 ns)
     - clk_dsp
     - +2.706
     - +1.066
   * - ring_in (input, 40 ns)
     - clk_ring
     - +53.877
     - +0.136
   * - ring_out (output, 60 ns)
     - clk_ring
     - +36.815
     - +0.547

The figures come from the port report on sign-off's parasitics (run r46),
which agrees with sign-off within 9 ps on inputs and 1.1 ps on outputs. For
an output, both take the reference register's late clock arrival for setup
and its early one for hold, with no credit for a shared clock path. Taken
from that register's mean arrival, as the budgets are stated, the stream
outputs would read +2.125 ns and +0.410 ns. In shift mode the
least hold slack at ff is +0.040 ns, on scan_in[4] into the ring node's
chain, in sign-off's report and the project's alike.

Low-power release 1.6
---------------------

Release 1.6 brings release 1.5's SRAM clock gating to the other two slots.
Nothing at the ports changes (:doc:`interface`). Each layout has the die,
keep-out, pins and met5 straps of the release whose slot it takes, so the pin
tables above and a floorplan made for that release hold for it; what changes
for the chip is the power, the clock latency and the port slack below. The
figures come from the layouts' sign-off runs and the reports on their final
layouts (runs/r40_low_power_16_signoff.rst).

Power on the sustained workload at the typical corner, an estimate; sign-off
adds 4 mW to each of the nine SRAMs for the drop analysis, 36 mW a block,
which the design does not set:

.. list-table::
   :header-rows: 1

   * - Release
     - One instance
     - Of which the design sets
     - Eight instances
   * - 1.6 grade, 90 MHz (r40)
     - 67.2 mW
     - 31.2 mW
     - 537.4 mW
   * - 1.2, 90 MHz (r24)
     - 109.8 mW
     - 73.8 mW
     - 878.3 mW
   * - 1.6 compact (r40)
     - 65.3 mW
     - 29.3 mW
     - 522.1 mW
   * - 1.4, compact (r32)
     - 102.7 mW
     - 66.7 mW
     - 821.3 mW

At 90 MHz, release 1.2's slot
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade of release 1.6 takes release 1.2's place: clk_dsp at 11.111 ns,
release 1.1's die, keep-out, pins and met5 straps (``make check-pin-compat``
with views/1.1 as reference and views/1.6/grade90 as abstract: 134 items the
same, 0 differences). Its views are in views/1.6/grade90 (``make
low-power-90-views``, ``make low-power-90-handoff``), its GDS is ``make
low-power-90-gds`` (build/low_power_90/flow/7_eco.gds).

Clock latency in func mode on its sign-off parasitics (OCC registers left
out; clk1 is tied low). In capture mode clk_dsp also reaches the ring
registers, within the same figures.

.. list-table::
   :header-rows: 1

   * - Clock
     - ss_100C_1v60, min / mean / max (ns)
     - tt_025C_1v80
     - ff_n40C_1v95
   * - clk_dsp
     - 3.036 / 3.244 / 3.478
     - 1.657 / 1.775 / 1.929
     - 1.090 / 1.165 / 1.264
   * - clk_smp
     - 2.676 / 3.022 / 3.203
     - 1.476 / 1.641 / 1.744
     - 0.985 / 1.089 / 1.154

Port slack at ss (setup) and ff (hold), with the budgets of `Port timing`_
and the grade's own clock, from the port report on sign-off's parasitics
(run r46):

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Setup slack (ns)
     - Hold slack (ns)
   * - smp_i, smp_q, smp_valid (input, 6.5 ns)
     - clk_smp
     - +5.079
     - +0.133
   * - m_axis_tready (input, 6.0 ns)
     - clk_dsp
     - +0.808
     - +0.333
   * - sched_data, sched_valid (input, 5.5 ns)
     - clk_dsp
     - +1.027
     - +0.649
   * - m_axis_tdata, m_axis_tvalid, m_axis_tlast (output, 5.0 ns)
     - clk_dsp
     - +1.444
     - +0.410
   * - sched_ready (output, 5.0 ns)
     - clk_dsp
     - +2.160
     - +0.877
   * - ring_in (input, 40 ns)
     - clk_ring
     - +53.675
     - +0.381
   * - ring_out (output, 60 ns)
     - clk_ring
     - +36.671
     - +0.595


Release 1.4's slot, compact
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The compact derivative of release 1.6 takes release 1.4's place: clk_dsp at
12.5 ns, release 1.4's die, keep-out, pins and met5 straps, the off-pitch
south strap pair included (``make check-pin-compat`` with views/1.4 as
reference and views/1.6/compact as abstract: 134 items the same, 0
differences). Its views are in views/1.6/compact (``make
low-power-compact-views``, ``make low-power-compact-handoff``), its GDS is
``make low-power-compact-gds`` (build/low_power_compact/flow/7_eco.gds).

Clock latency in func mode on its sign-off parasitics, as above:

.. list-table::
   :header-rows: 1

   * - Clock
     - ss_100C_1v60, min / mean / max (ns)
     - tt_025C_1v80
     - ff_n40C_1v95
   * - clk_dsp
     - 2.994 / 3.259 / 3.481
     - 1.655 / 1.778 / 1.893
     - 1.096 / 1.175 / 1.250
   * - clk_smp
     - 2.811 / 3.034 / 3.196
     - 1.528 / 1.642 / 1.718
     - 1.009 / 1.086 / 1.131

Port slack at ss (setup) and ff (hold), as above:

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Setup slack (ns)
     - Hold slack (ns)
   * - smp_i, smp_q, smp_valid (input, 6.5 ns)
     - clk_smp
     - +4.781
     - +0.156
   * - m_axis_tready (input, 6.0 ns)
     - clk_dsp
     - +1.109
     - +0.324
   * - sched_data, sched_valid (input, 5.5 ns)
     - clk_dsp
     - +1.602
     - +0.516
   * - m_axis_tdata, m_axis_tvalid, m_axis_tlast (output, 5.0 ns)
     - clk_dsp
     - +2.759
     - +0.432
   * - sched_ready (output, 5.0 ns)
     - clk_dsp
     - +2.962
     - +0.890
   * - ring_in (input, 40 ns)
     - clk_ring
     - +53.369
     - +0.435
   * - ring_out (output, 60 ns)
     - clk_ring
     - +35.813
     - +0.315

Burst report, release 1.7
-------------------------

Release 1.7 adds two read-only core registers, BURST_FREQUENCY (0x0C) and
BURST_GAIN (0x0D), which hold the frequency result, the soft_scale word and
the sample phase of the burst last counted in BURSTS_DONE (:doc:`interface`,
section Core domain). Read BURSTS_DONE, both registers, and BURSTS_DONE
again: if the count is the same, both words belong to that burst. Nothing
else at the ports changes.

Release 1.7 comes in all three slots, each an ECO of the release that held
the slot, with its die, keep-out, pins and met5 straps (``make
check-pin-compat`` against the base's abstract: 134 items the same, 0
differences each). A floorplan made for the base takes it as it is.

.. list-table::
   :header-rows: 1

   * - Slot
     - Layout
     - Base
     - Views
     - GDS
   * - full, clk_dsp 80 MHz
     - ``make burst-report-full-*``
     - release 1.5
     - views/1.7/full
     - build/burst_report/full/flow/8_burst_report.gds
   * - full, clk_dsp 90 MHz
     - ``make burst-report-90-*``
     - release 1.6's grade
     - views/1.7/grade90
     - build/burst_report/grade90/flow/8_burst_report.gds
   * - compact, clk_dsp 80 MHz
     - ``make burst-report-compact-*``
     - release 1.6's compact derivative
     - views/1.7/compact
     - build/burst_report/compact/flow/8_burst_report.gds

Power on the sustained workload at the typical corner, an estimate, with
the drop analysis's 36 mW (run r49). The workload of the 1.7 bench reads
both registers after every burst and runs 3.0 us longer.

.. list-table::
   :header-rows: 1

   * - Layout
     - One instance
     - Eight instances
     - Base, one instance
   * - 1.7 full, 80 MHz
     - 65.23 mW
     - 521.8 mW
     - 65.16 mW (1.5)
   * - 1.7 grade, 90 MHz
     - 67.23 mW
     - 537.8 mW
     - 67.17 mW (1.6)
   * - 1.7 compact
     - 65.30 mW
     - 522.4 mW
     - 65.26 mW (1.6)

Clock latency of clk_dsp in func mode on each layout's sign-off parasitics
(OCC registers left out). clk_smp is as in the base.

.. list-table::
   :header-rows: 1

   * - Layout
     - ss_100C_1v60, min / mean / max (ns)
     - tt_025C_1v80
     - ff_n40C_1v95
   * - 1.7 full
     - 2.947 / 3.261 / 3.504
     - 1.617 / 1.785 / 1.918
     - 1.063 / 1.170 / 1.254
   * - 1.7 grade
     - 3.049 / 3.268 / 3.510
     - 1.667 / 1.788 / 1.935
     - 1.096 / 1.172 / 1.267
   * - 1.7 compact
     - 2.999 / 3.270 / 3.492
     - 1.656 / 1.784 / 1.897
     - 1.096 / 1.178 / 1.252

Port slack at ss (setup) and ff (hold), from the port report on each
layout's sign-off parasitics (run r49):

.. list-table::
   :header-rows: 1

   * - Ports
     - Full, setup / hold (ns)
     - Grade
     - Compact
   * - smp_i, smp_q, smp_valid (input, 6.5 ns)
     - +4.643 / +0.134
     - +5.079 / +0.133
     - +4.781 / +0.156
   * - m_axis_tready (input, 6.0 ns)
     - +1.126 / +0.141
     - +0.354 / +0.329
     - +1.079 / +0.323
   * - sched_data, sched_valid (input, 5.5 ns)
     - +1.436 / +0.607
     - +0.776 / +0.654
     - +1.564 / +0.526
   * - m_axis_tdata, m_axis_tvalid, m_axis_tlast (output, 5.0 ns)
     - +2.272 / +0.467
     - +1.434 / +0.411
     - +2.760 / +0.429
   * - sched_ready (output, 5.0 ns)
     - +2.570 / +1.088
     - +2.072 / +0.886
     - +2.917 / +0.911
   * - ring_in (input, 40 ns)
     - +53.792 / +0.143
     - +53.662 / +0.404
     - +53.364 / +0.435
   * - ring_out (output, 60 ns)
     - +36.688 / +0.558
     - +36.644 / +0.612
     - +35.793 / +0.315

The full and grade layouts' latest clk_dsp register arrives 4 and 10 ps
after the specification's 3.5 ns (signoff/pending). A chip tree balanced to
the latencies above, and not to a 3.5 ns bound, is not affected. On the
grade, m_axis_tready has 0.45 ns less setup slack than on release 1.6's
grade, since it now also reaches the report gate's enable.

Handshake mend, release 1.8
---------------------------

Release 1.8 keeps release 1.7's ports, registers and function and mends the
clock-domain handshakes and STATUS.idle (:doc:`release_notes`). Two things
change for the host. STATUS.idle now reads 0 while a schedule word taken
before CTRL.run was cleared is still waiting, armed or on its way, and while
the last burst's beats are still in the output stream, so the configuration
order of :doc:`interface` holds as written; a host that waited for idle only
until the banks were free now waits until the last beat is taken. A domain
or ring reset around a ring access no longer loses or tears the access
(:doc:`interface`, section Resets).

Release 1.8 comes in all three slots: laid out again from synthesis in the
full slot and the grade, and in the compact slot as a functional ECO on
release 1.7's compact derivative, whose clock tree it keeps. Each has
release 1.7's die, keep-out, pins and met5 straps (``make check-pin-compat``
against 1.7's abstract: 134 items the same, 0 differences each), so a
floorplan made for 1.7 takes it as it is. Balance the chip's clk_dsp tree to
the latencies below: those of the full slot and the grade differ from 1.7's,
and the compact derivative's are release 1.7's within 1 ps.

.. list-table::
   :header-rows: 1

   * - Slot
     - Layout
     - Views
     - GDS
   * - full, clk_dsp 80 MHz
     - ``make handshake-full-*``
     - views/1.8/full
     - build/handshake/full/flow/7_eco.gds
   * - full, clk_dsp 90 MHz
     - ``make handshake-90-*``
     - views/1.8/grade90
     - build/handshake/grade90/flow/7_eco.gds
   * - compact, clk_dsp 80 MHz
     - ``make handshake-compact-*``
     - views/1.8/compact
     - build/handshake/compact_eco/flow/9_handshake.gds

Power on the sustained workload at the typical corner, an estimate, with
the drop analysis's 36 mW (runs r52 and r53):

.. list-table::
   :header-rows: 1

   * - Layout
     - One instance
     - Eight instances
     - Release 1.7, one instance
   * - 1.8 full, 80 MHz
     - 64.28 mW
     - 514.2 mW
     - 65.23 mW
   * - 1.8 grade, 90 MHz
     - 66.20 mW
     - 529.6 mW
     - 67.23 mW
   * - 1.8 compact
     - 65.34 mW
     - 522.8 mW
     - 65.30 mW

Clock latency of clk_dsp in func mode on each layout's sign-off parasitics
(OCC registers left out), from the clock reports of runs r52 (full and
grade) and r53 (compact):

.. list-table::
   :header-rows: 1

   * - Layout
     - ss_100C_1v60, min / mean / max (ns)
     - tt_025C_1v80
     - ff_n40C_1v95
   * - 1.8 full
     - 2.851 / 3.139 / 3.367
     - 1.539 / 1.714 / 1.841
     - 1.016 / 1.127 / 1.203
   * - 1.8 grade
     - 2.824 / 3.171 / 3.414
     - 1.564 / 1.733 / 1.871
     - 1.037 / 1.140 / 1.227
   * - 1.8 compact
     - 2.999 / 3.270 / 3.492
     - 1.656 / 1.784 / 1.897
     - 1.096 / 1.179 / 1.252

Port slack at ss (setup) and ff (hold), from the port report on each
layout's sign-off parasitics (runs r52 and r53):

.. list-table::
   :header-rows: 1

   * - Ports
     - Full, setup / hold (ns)
     - Grade
     - Compact
   * - smp_i, smp_q, smp_valid (input, 6.5 ns)
     - +5.075 / +0.165
     - +4.920 / +0.151
     - +4.780 / +0.156
   * - m_axis_tready (input, 6.0 ns)
     - +0.803 / +0.064
     - +0.897 / +0.344
     - +1.048 / +0.323
   * - sched_data, sched_valid (input, 5.5 ns)
     - +1.197 / +0.573
     - +0.308 / +0.341
     - +0.289 / +0.545
   * - m_axis_tdata, m_axis_tvalid, m_axis_tlast (output, 5.0 ns)
     - +2.716 / +0.447
     - +1.554 / +0.439
     - +2.760 / +0.429
   * - sched_ready (output, 5.0 ns)
     - +2.480 / +0.951
     - +1.684 / +1.010
     - +2.807 / +0.913
   * - ring_in (input, 40 ns)
     - +54.521 / +0.155
     - +54.660 / +0.352
     - +53.355 / +0.439
   * - ring_out (output, 60 ns)
     - +36.958 / +0.664
     - +36.565 / +0.577
     - +35.793 / +0.316

SRAM estimates
--------------

The kit gives the sky130_sram macros a typical view only, with delay and
constraint tables that stop at an input slew of 0.04 ns and do not change
along the slew axis. Every figure that rests on them is an estimate: the
SRAM arcs in the timing at every corner, the Liberty views of the block, and
the SRAM power in the drop and power figures. The constraints derate the SRAM
delays by 10% each way. The real edges at the SRAM pins are far outside the
tables, so their arcs are extrapolated.

.. list-table::
   :header-rows: 1

   * - SRAM pins
     - Worst slew, ss (ns)
     - Worst slew, tt (ns)
     - Limit held by the constraints (ns)
   * - clk0
     - 0.178
     - 0.114
     - 0.25
   * - clk1
     - 0.081
     - 0.049
     - 0.25
   * - addr0
     - 1.075
     - 0.653
     - 1.5
   * - csb0
     - 0.827
     - 0.483
     - 1.5
   * - din0
     - 0.892
     - 0.531
     - 1.5
   * - web0
     - 0.785
     - 0.487
     - 1.5

The timers accept a slew limit on clocks, ports and the design only, so the
pin limits are set as two values in constraints/common.tcl and checked at the
pins by ``make sram-pins``. The half-cycle read paths from dout0 to the read
flops are the tightest SRAM paths. ``make read-flops`` reports their slack
for each macro: at least +1.945 ns at ss in func and capture mode, and at
least +6.533 ns of hold at ff. The port, SRAM pin and read flop figures
come from the reports on sign-off's parasitics of the final layout.
