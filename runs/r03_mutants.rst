First mutant draw
=================

``signoff run signoff/milnthorpe_demod.toml --only lock,design,bench,mutants``
on commit "Set TAPS = 8, pipeline timing recovery ..." caught 22 of 30
mutants over all modules (73%, bar 85%), with one proved equivalent and two
set aside by rule. The control-logic draw passed.

The first attempt did not get as far as drawing: with no mutant on, the
workload failed on the RTL as the sign-off reader elaborates it. Every
pattern register read back as zero. The cause was the write of one pattern
word through a variable part-select of the 512-bit pattern vector
(``pattern[32*address[3:0] +: 32] <= write_data``), which that reader
dropped, while Verilator and synthesis took it as written. Each pattern word
now has its own register and clock gate, and the workload passes on both
readings.

Survivors, each waiting for a better test:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Place
     - What the bench does not yet observe
   * - 2
     - freq_estimator, unwrapped_valid not reset
     - a dsp reset during the estimator's second pass
   * - 7
     - ring_node, access_data not reset
     - a frame executed right after a ring reset
   * - 10
     - burst_writer, bank state in any_free
     - a start bit with the banks in mixed states
   * - 11
     - clock mux of u_occ_smp, scan_clk input
     - shift mode on the clk_smp domain
   * - 13
     - occ, functional select of u_occ_smp
     - capture pulses on the clk_smp domain
   * - 16
     - smp_regs, acknowledge
     - the return to zero of the smp handshake
   * - 29
     - sample_fifo, write_gray_delayed not reset
     - a reset of one FIFO side in mid-traffic
   * - 32
     - phase_tracker, soft saturation bound
     - a soft value of exactly 127, which may not be distinguishable
