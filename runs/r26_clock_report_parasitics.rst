Clock report on sign-off's parasitics
=====================================

The clock report (``make clock-report``) measures the insertion delay from
each clock port through the OCC, the skew within clk_dsp and within clk_smp,
and the spread of the scan_clk arrivals in shift. It used to read the flow's
own extraction of the final stage (``7_eco_<corner>.spef``), which gives
about 7% more wire capacitance than sign-off's, while the timing reports
already read the SPEF files of the layout's sign-off run. The 90 MHz grade's
clk_dsp insertion of 3.498 ns, against the 3.5 ns limit, stood on the flow's
extraction.

The report now reads the same folder as the timing reports
(``SIGNOFF_PARASITICS``, build/signoff/<configuration>/parasitics), one
SPEF per corner, and names each file at its head with the date that sign-off
wrote into it. Without the folder, or without the SPEF of a corner, it
fails and never falls back to the flow's extraction. The limits (3.5 ns
insertion, 0.6 ns skew, 1.2 ns shift window) and the rest of the report are
unchanged. The head and the first lines of the report on the grade::

    late arrivals from each clock port, with the constraints' derates and sign-off's SPEF of the corner
    OCC registers (clocked from the port ahead of the OCC) and SRAM clk1 pins are left out of every figure
    parasitics at ss_100C_1v60: build/signoff/milnthorpe_demod_90/parasitics/ss_100C_1v60.spef, dated 06:49:28 Saturday December 26, 2026
    parasitics at tt_025C_1v80: build/signoff/milnthorpe_demod_90/parasitics/tt_025C_1v80.spef, dated 06:49:24 Saturday December 26, 2026
    parasitics at ff_n40C_1v95: build/signoff/milnthorpe_demod_90/parasitics/ff_n40C_1v95.spef, dated 06:49:15 Saturday December 26, 2026
    func    ss_100C_1v60  clk_dsp   3161 sinks, insertion min 2.919, mean 3.204, max 3.496 ns (limit 3.5), skew 0.577 ns (limit 0.6), 7 OCC, 9 clk1 left out  pass
    func    ss_100C_1v60  clk_smp   3585 sinks, insertion min 2.959, mean 3.233, max 3.449 ns (limit 3.5), skew 0.490 ns (limit 0.6), 7 OCC, 0 clk1 left out  pass

What was run
------------

r26 ran the new report with ``make clock-report`` at THREADS = 4 on copies
of the three released layouts, whose GDS files have the committed sums, and
of the parasitics of their sign-off runs. For comparison the report of
commit 5489444 ran on the flow's extraction of the same layouts, and it
gave the figures of r11, r15 and r24 again. Each report takes about 20 s.
Given a folder that holds the flow's SPEF files under the corner names, the
new report writes the same report as the old one on release 1.0, its head
aside, so only the parasitics differ between the two figures of each cell
below.

Every report passed, 21 passed and 0 failed on each layout with either
extraction. In shift, clk_dsp and clk_smp stop at the OCC multiplexers on
every layout and corner.

Figures
-------

Latest insertion and skew in ns, each given as flow's extraction / sign-off's.

Release 1.0 (build/flow/7_eco):

.. list-table::
   :header-rows: 1

   * - Corner and mode
     - clk_dsp insertion
     - clk_dsp skew
     - clk_smp insertion
     - clk_smp skew
   * - ss func
     - 3.341 / 3.376
     - 0.415 / 0.456
     - 3.279 / 3.274
     - 0.463 / 0.414
   * - ss capture
     - 3.427 / 3.434
     - 0.502 / 0.514
     - 3.279 / 3.274
     - 0.463 / 0.414
   * - tt func
     - 1.829 / 1.860
     - 0.232 / 0.258
     - 1.766 / 1.778
     - 0.217 / 0.213
   * - tt capture
     - 1.888 / 1.903
     - 0.291 / 0.300
     - 1.766 / 1.778
     - 0.217 / 0.213
   * - ff func
     - 1.205 / 1.225
     - 0.154 / 0.161
     - 1.163 / 1.180
     - 0.145 / 0.152
   * - ff capture
     - 1.249 / 1.259
     - 0.198 / 0.195
     - 1.163 / 1.180
     - 0.145 / 0.152

Release 1.1 (build/eco/flow/8_status_dropped) gives the same figures in
func mode. The rerouted leaf net shows in capture:

.. list-table::
   :header-rows: 1

   * - Corner and mode
     - clk_dsp insertion
     - clk_dsp skew
     - clk_smp insertion
     - clk_smp skew
   * - ss func
     - 3.341 / 3.376
     - 0.415 / 0.456
     - 3.279 / 3.274
     - 0.463 / 0.414
   * - ss capture
     - 3.433 / 3.441
     - 0.508 / 0.520
     - 3.279 / 3.274
     - 0.463 / 0.414
   * - tt func
     - 1.829 / 1.860
     - 0.232 / 0.258
     - 1.766 / 1.778
     - 0.217 / 0.213
   * - tt capture
     - 1.891 / 1.907
     - 0.294 / 0.304
     - 1.766 / 1.778
     - 0.217 / 0.213
   * - ff func
     - 1.205 / 1.225
     - 0.154 / 0.161
     - 1.163 / 1.180
     - 0.145 / 0.152
   * - ff capture
     - 1.251 / 1.261
     - 0.200 / 0.198
     - 1.163 / 1.180
     - 0.145 / 0.152

Release 1.2, the 90 MHz grade (build/grade90/flow/7_eco), where capture
gives the same figures as func:

.. list-table::
   :header-rows: 1

   * - Corner and mode
     - clk_dsp insertion
     - clk_dsp skew
     - clk_smp insertion
     - clk_smp skew
   * - ss func and capture
     - 3.498 / 3.496
     - 0.578 / 0.577
     - 3.456 / 3.449
     - 0.553 / 0.490
   * - tt func and capture
     - 1.885 / 1.894
     - 0.277 / 0.268
     - 1.883 / 1.890
     - 0.287 / 0.249
   * - ff func and capture
     - 1.240 / 1.248
     - 0.181 / 0.176
     - 1.244 / 1.249
     - 0.182 / 0.166

Spread of the scan_clk arrivals about their mean in shift, in ns, against
the 1.2 ns window:

.. list-table::
   :header-rows: 1

   * - Layout
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - 1.0, flow's extraction
     - -0.307 / +0.285
     - -0.145 / +0.185
     - -0.098 / +0.127
   * - 1.0, sign-off's
     - -0.274 / +0.278
     - -0.144 / +0.183
     - -0.099 / +0.126
   * - 1.1, flow's extraction
     - -0.308 / +0.291
     - -0.145 / +0.188
     - -0.098 / +0.129
   * - 1.1, sign-off's
     - -0.274 / +0.284
     - -0.144 / +0.186
     - -0.099 / +0.128
   * - 1.2, flow's extraction
     - -0.300 / +0.286
     - -0.142 / +0.146
     - -0.090 / +0.097
   * - 1.2, sign-off's
     - -0.297 / +0.280
     - -0.126 / +0.142
     - -0.085 / +0.090

Why the insertion rises on 1.0 and 1.1
--------------------------------------

The lower capacitance of sign-off's extraction did not lower every figure.
On release 1.0 at ss, the flow's SPEF holds 571.3 pF of net capacitance and
sign-off's 534.0 pF, but sign-off's holds 4.5% more resistance, and the
two trunk nets below the clk_dsp root read more of both. The net from the
clk_dsp root buffer to the tree buffer grows from 0.247 to 0.255 pF and
from 375 to 392 ohm, and the tree buffer's output net from 0.128 to
0.137 pF and from 385 to 446 ohm. The shorter leaf nets read less. The
latest clk_dsp register of 1.0 changes from u_stream_out.entry[7][20]
(3.341 ns with either SPEF) to u_burst_writer.energy0[29] at 3.376 ns, so
clk_dsp keeps 0.124 ns below the limit in func and 0.066 ns in capture.

On the grade the two effects nearly cancel. clk_dsp insertion falls by 2 ps
to 3.496 ns at ss, still the latest register u_phase_tracker.theta[15], and
the margin to the 3.5 ns limit is 4 ps in place of 2 ps. clk_smp skew falls
from 0.553 to 0.490 ns.

Both extractions leave the same 985 drivers without parasitics on release
1.0 at ss (unconnected outputs, tie cells and unused SRAM dout1 bits), so
sign-off's SPEF covers the same nets as the flow's.

Make targets
------------

``make clock-report`` passes ``REPORT_PARASITICS=$(SIGNOFF_PARASITICS)``,
which eco/layout.mk and grade90/grade.mk already point at each
configuration's sign-off folder. The clock report moves from ``OWN_CHECKS``
into a new list, ``SIGNOFF_CHECKS``, and ``own-checks`` still runs both, so
in ``make signoff`` the report runs after the sign-off of 1.0 and of 1.1 as
before. The
grade's own checks ran while the grade's sign-off was running, and that run
empties its folder when it starts. ``make signoff`` now runs
``grade90-own-checks`` with ``SIGNOFF_CHECKS`` empty beside the grade's
sign-off, then ``grade90-signoff-checks`` (the grade's clock report) once
the grade's status file is written.

``make test-clock-report`` fails on each of its four broken inputs::

    func    ss_100C_1v60  clk_dsp   3160 sinks, insertion min 2.920, mean 3.199, max 3.376 ns (limit 3.5), skew 0.456 ns (limit 0.1), 7 OCC, 9 clk1 left out  FAIL
    func    ss_100C_1v60  cannot be read: Error: clock_report.tcl, 124 missing build/reports/clock_report_test/no_layout/7_eco.def (see build/reports/clock_report_test/no_layout/func_slow.log)  FAIL
    no sign-off parasitics folder build/reports/clock_report_test/absent_parasitics  FAIL
    func    ss_100C_1v60  cannot be read: Error: clock_report.tcl, 124 missing build/reports/clock_report_test/empty_parasitics/ss_100C_1v60.spef (see build/reports/clock_report_test/no_spef/func_slow.log)  FAIL
    clock: failed on all four broken inputs, as it must

A SPEF cut off at half its length also failed (``STA-1670``, syntax error
at the end of the file).

Not checked
-----------

``make signoff`` did not run with the new order, and ``make -n`` does not
reach the grade's sub-make. The report shows the date in each SPEF but does
not hold it to the layout, so parasitics of an older sign-off run on a
rebuilt layout would be read without a failure. The clock latencies in
README.md and doc/integration.rst still give the flow's extraction (r11,
r15 and r24).
