Runs
====

Each row is one run of the flow that decided something. WNS and TNS are
setup figures at ss in func mode, hold at ff. Figures in parentheses are
before timing repair.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - r01
     - TAPS 4, 6, 8
     - synthesis
     - met by estimate
     -
     -
     -
     -
     - 389,112 (TAPS 8)
     - :doc:`r01_size`
   * - r02
     - TAPS 6
     - trial clock tree, one global route
     - +0.730 (-1.013)
     - (-1.93)
     - not run
     - 0 (final report)
     - not run
     - 417,189
     - :doc:`r02_first_placement`
