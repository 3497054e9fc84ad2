Shift-mode setup slack of the 90 MHz grade
==========================================

Release 1.2's sign-off gave a shift-mode setup slack of +2.191 ns at ss,
against +3.433 ns for release 1.1, and the run records named no path. r27 ran
the worst path report (scripts/worst_paths.tcl) on both layouts, each on its
own sign-off parasitics, in every mode at ss, tt and ff:

.. list-table::
   :header-rows: 1

   * - Release
     - Layout
     - Parasitics
     - Result
   * - 1.1
     - build/eco/flow/8_status_dropped
     - build/signoff/milnthorpe_demod_eco/parasitics
     - 501 paths, 0 failed: pass
   * - 1.2
     - build/grade90/flow/7_eco
     - build/signoff/milnthorpe_demod_90/parasitics
     - 504 paths, 0 failed: pass

In both releases the worst shift-mode setup path is a recovery check from
the raw reset port dsp_rst_n, through the test-mode bypass of reset_sync
(``rst_n_out = test_mode ? rst_n_in : stage2_q``), to the asynchronous reset
of a scan flop on scan_clk. The lines from each report::

    1.1  unclocked to scan_clk, setup (recovery)
         3.430     25  clkbuf_4 0.851   dsp_rst_n -> u_timing_recovery.best_low[15]$_DFF_PP0_/RESET_B
    1.2  unclocked to scan_clk, setup (recovery)
         2.187     23  buf_2 0.832      dsp_rst_n -> u_stream_out.entry[4][3]$_DFFE_PP0P_/RESET_B

The report reads 3 ps under sign-off on both paths at ss (2.187 against
2.1905 ns, 3.430 against 3.4332 ns) and the same to 1 ps at tt and ff.

Cause
-----

The slack fell because the bound on the path is tighter, not because the
layout is slower. No clock period sets the required time of these paths.
They are held by the raw reset bound in constraints/common.tcl, which every
mode sources:

.. code-block:: tcl

   set_max_delay $dsp_period_ns -ignore_clock_latency -from $reset_ports

The bound follows the grade's clk_dsp period, so the 90 MHz grade's
constraints/grade90/shift.sdc sets it to 11.111 ns where release 1.1's
constraints/shift.sdc sets 12.5 ns, although shift runs on scan_clk at
40 ns. The issued shift SDC views carry the two values (views/1.1 and
views/1.2, milnthorpe_demod_shift.sdc). The bound is the only clk_dsp figure
that reaches a scan_clk end point in shift. The scan_out bound stays at
12.5 ns in every grade, but it is set in constraints/interfaces.tcl, which
shift does not read. In shift the scan_out ports are timed against scan_clk
with a 16 ns output delay.

The two paths stage by stage, from sign-off's reports
(timing/shift/ss_100C_1v60/setup.rpt of each configuration), with the clock
arrivals and the derate share from r27's sessions on the same parasitics:

.. list-table::
   :header-rows: 1

   * - At ss_100C_1v60
     - Release 1.1
     - Release 1.2
     - Slack change (ns)
   * - End point cell
     - sdfrtp_2
     - sdfrtp_1
     -
   * - Launch
     - port, no input delay
     - port, no input delay
     - 0
   * - Port to the bypass mux output
     - 1.988 ns, 6 cells (input buf_1 0.564 ns)
     - 1.509 ns, 6 cells (input buf_12 0.219 ns)
     - +0.479
   * - Mux output to RESET_B
     - 7.297 ns, 19 cells
     - 7.670 ns, 17 cells
     - -0.373
   * - Data arrival
     - 9.285 ns
     - 9.179 ns
     - +0.106
   * - Of which the late derate of 1.05
     - 0.442 ns
     - 0.437 ns
     - (+0.005)
   * - scan_clk arrival at the end flop
     - 3.454 ns, not counted
     - 3.339 ns, not counted
     - 0
   * - Clock uncertainty
     - none applied
     - none applied
     - 0
   * - Bound (set_max_delay)
     - 12.500 ns
     - 11.111 ns
     - -1.389
   * - Library recovery time, added to the bound
     - 0.218 ns
     - 0.258 ns
     - +0.040
   * - Slack
     - +3.433 ns
     - +2.191 ns
     - -1.243

Because the bound ignores clock latency, neither clock arrival counts, and
the 0.4 ns setup uncertainty of common.tcl is not applied to a path from a
port with no input delay. The bound alone takes 1.389 ns. The rest of the
path gains 0.146 ns, mainly because the grade's input buffer on dsp_rst_n is
a buf_12 in place of a buf_1, while its reset tree after the mux is 0.373 ns
longer. The other corners show the same step:

.. list-table::
   :header-rows: 1

   * - Shift setup slack (sign-off)
     - Release 1.1
     - Release 1.2
     - Change (ns)
   * - ss_100C_1v60
     - +3.433221 ns
     - +2.190526 ns
     - -1.243
   * - tt_025C_1v80
     - +7.449709 ns
     - +6.121155 ns
     - -1.329
   * - ff_n40C_1v95
     - +9.157945 ns
     - +7.834333 ns
     - -1.324

As a control, r27 timed release 1.2's layout once more with release 1.1's
constraints folder (``REPORT_SDC_DIR=constraints``), whose shift bound is
12.5 ns. The worst shift path is then the same u_stream_out.entry[4][3]
reset at +3.576 ns at ss, +7.510 ns at tt and +9.223 ns at ff, above
release 1.1's +3.430, +7.450 and +9.158 ns in r27's report of it. No
constraint was changed, because that would change release 1.2's shift SDC
view and its sign-off figures. At +2.191 ns the path still meets the bound.

Report changes
--------------

The report now fails when a mode's sections are missing or empty. A mode
of the layout settings left out of ``WORST_PATHS_MODES``, a mode that cannot
be read (no layout, parasitics or mode SDC), a mode and corner with no setup
or no hold path, and a result line that does not parse each give a FAIL
line and a non-zero exit. The report ends with a table of the worst path of
each mode, corner and check. ``make worst-paths-excerpt`` cuts the committed
excerpt (the three worst paths of each clock pair and check at ss, the hold
checks at ff, and the table) and fails unless the report passed and holds
every mode. runs/r24_worst_paths.txt was cut this way from release 1.2's
report above. It comes from the same layout and parasitics as r24's, and
the func rows that r24 committed are unchanged.

``make test-worst-paths`` adds a copy of the constraints without the mode
file shift.sdc. On release 1.2 (``CONSTRAINTS=constraints/grade90``) it
gave::

    FAIL shift at slow cannot be read: Error: worst_paths.tcl, 109 missing build/grade90/reports/report_tests/worst_paths/constraints/grade90/shift.sdc (see build/grade90/reports/report_tests/worst_paths/no_shift/shift_slow.log)
    paths: failed without the shift constraints, as it must
    FAIL no shift section at ss_100C_1v60
    paths: the excerpt failed without shift, as it must

The func and capture sections of that run were written as usual, and the
same test on release 1.1 failed in the same way on constraints/shift.sdc.
A separate run with a shift.sdc that defines no clock failed with "no setup
path was found in shift at fast" and "no hold path was found in shift at
fast".

Not checked
-----------

- The branch for a result line that does not parse was not driven by a
  broken input.
- The clock arrivals at the end flops and the derate share were read in
  sessions that load the layout as the report does, with the late derate
  set to 1.0 for the share. The report does not print them.
- At ss the report's input-port hold paths read below sign-off's. In func
  mode on release 1.2 smp_q[7] to u_smp_input.in_q[7] reads +0.447 ns in
  the report and +0.562 ns in sign-off. The reason was not found.
