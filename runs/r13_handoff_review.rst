Hand-off views of release 1.0.1
===============================

Release 1.0.1 changes the hand-off views and the timing reports of the 1.0
layout. The RTL, the layout scripts' results and the GDS stay as they were.
Every figure here comes from the r11 layout (working build), which the
release run r14 rebuilt with the same GDS.

Block abstract
--------------

The 1.0 LEF was the router's full abstract: every routed shape of li1 to met4
as an obstruction, and the wells too. It was 18.5 MB. It left about 46% of
met2 to met4 open between the block's own wires, so a chip router could weave
chip nets through the block, and its obstructions overlapped the block's own
signal pins (121 pins failed the clearance test below). The new LEF keeps the
pins and their antenna data, and obstructs whole layers outside the keep-out
(flow/abstract.tcl, scripts/abstract_lef.py).

Obstructions, from ``make check-abstract`` (scripts/check_abstract.tcl),
which reads the LEF back with the router's reader:

.. list-table::
   :header-rows: 1

   * - Layer
     - 1.0 rectangles
     - 1.0 area (um2)
     - 1.0.1 rectangles
     - 1.0.1 area (um2)
   * - li1
     - 17
     - 3,918,073
     - 2
     - 6,532,788
   * - met1
     - 72
     - 6,448,754
     - 2
     - 6,532,788
   * - met2
     - 2,182
     - 3,792,694
     - 13
     - 6,532,719
   * - met3
     - 1,511
     - 3,862,282
     - 48
     - 6,532,450
   * - met4
     - 1,050
     - 3,864,475
     - 2
     - 6,532,788
   * - met5
     - 1 (over the straps)
     - 7,014,125
     - 85 (between the straps)
     - 6,726,302
   * - nwell, pwell
     - 391,039
     - 2,051,879
     - 0
     - 0

The outline is 7,127,416 um2 and the keep-out 594,628 um2, so li1 to met4
are obstructed everywhere else but for the pins' pull-backs (69 um2 on met2,
338 um2 on met3). The file went from 18,510,272 bytes to 66,167 bytes.

The check passes::

    abstract: layout 2984.48 x 2388.16 um, keep-out (2238.36, 1591.20) to (2984.48, 2388.16), 373 pin shapes
    abstract: the router reached 121 of 121 signal pins
    abstract: build/flow/views/milnthorpe_demod.lef, 0 problems: pass

``make test-check-abstract`` sees it fail on two broken copies::

    abstract: FAIL met2 obstruction (2300.0, 1700.0, 2400.0, 1800.0) lies in the keep-out
    abstract: FAIL pin clk_smp: met3 obstruction (0.0, 0.0, 20.0, 2388.16) within 0.3 um

The router's pin access found access points on the covered copy's pins as
well, because it does not weigh a macro's own obstructions against its pins.
A pin's reach therefore rests on the clearance test, which the check runs on
the LEF as the router read it: every signal pin touches the edge, and no
obstruction on its layer comes within the layer's spacing.

Worst-path report against sign-off
----------------------------------

runs/r11_worst_paths.txt gave +0.764 ns for the worst clk_dsp setup path in
func at ss, and sign-off +1.000 ns on the same layout. The report now gives
+0.999 ns. The cause was the parasitics. The report read the flow's SPEF,
and sign-off extracts its own from the same layout with the same rules file.
Both extractions were rerun from 7_eco.def with identical commands: the
router's extraction gives 571.3 pF of wire capacitance over the 44,646 nets,
and the open OpenROAD extraction that sign-off runs gives 534.0 pF, 7% less.
Derates, clock reconvergence, corner libraries and the path's endpoints were
the same in both.

The same path, u_freq_estimator.cordic_y[4][17] to cordic_z[5][17]:

.. list-table::
   :header-rows: 1

   * - 
     - flow's SPEF
     - sign-off's SPEF, report
     - sign-off
   * - clock to Q (ns)
     - 1.2211
     - 1.2160
     - 1.2160
   * - first xnor2_1 load (fF)
     - 13.0
     - 12.6
     - 12.6
   * - data arrival (ns)
     - 13.6846
     - 13.4604
     - 13.4603
   * - clock reconvergence (ns)
     - 0.2696
     - 0.2717
     - 0.2734
   * - slack (ns)
     - 0.7644
     - 0.9992
     - 0.9997

The reports (worst paths, port timing, read flops, SRAM pins) now read
sign-off's parasitics from build/signoff/milnthorpe_demod/parasitics
(REPORT_PARASITICS in scripts/reports.mk), so they run after sign-off and
fail without its extraction. The 0.5 ps left comes from reading the layout
from its DEF rather than sign-off's database. The flow still repairs on its
own extraction, so its margins are slightly pessimistic, and the hand-off
SPEFs and Liberty views, written from it, are too
(runs/r13_worst_paths.txt).

Other changes
-------------

- views/milnthorpe_demod.v is no longer committed. ``make handoff-views``
  builds it, and its SHA-256 stays in views/SHA256SUMS, which sign-off's
  rebuilt check compares.
- Releases are named by commit. The release notes keep a table of releases.

Not done
--------

- The SPEFs and Liberty views still come from the flow's extraction.
- The router's pin access was not made to weigh the block's obstructions,
  so it does not by itself show a covered pin.
