Bench for the handshake mend of release 1.8
===========================================

Release 1.8 mends four faults of releases 1.0 to 1.7 at the clock-domain
handshakes and in STATUS.idle (handshake/rtl.patch). The bench for them is
handshake/tb.patch on the copy that ``make handshake-source`` builds, with
the cases that ``tests/cases/gen_handshake.py`` writes into
``tests/cases/handshake/``. Its expectations come from the interface's
sections on STATUS, the configuration order, execution and status and
resets, and from the model for the beats. The figures below are from r51,
which ran the bench and the cases on release 1.7's RTL at 1d938bc.

Cases
-----

The runs stay at twelve, the most that sign-off takes. Each case is played
after the first case of a run of release 1.7's, selected with ``+then=``:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Run
     - What the second case checks
   * - reset_dsp, then answer_reset_dsp
     - A read of PREAMBLE_LENGTH (64) and a write of 100 to it, which the
       configuration lock refuses, each with dsp_rst_n falling 0 to 400 ns
       after B7 in 10 ns steps and held 400 to 500 ns. A read must end with
       0x80 and 64, or with 0x84 and B3 to B6 as they arrived; the write
       with 0x83 or 0x84.
   * - reset_smp, then answer_reset_smp
     - The same with NCO_FREQUENCY and smp_rst_n.
   * - reset_all, then transfer_reset
     - smp_valid low, so the count C stands still; a word T = C + 2002 is
       transferred and dsp_rst_n falls 0.1 to 180.1 ns after the transfer
       in 3 ns steps. SCHEDULE_PASSED must stay 0.
   * - run_bits, then idle_lock
     - Configuration A (L = 248), a word armed 20,000 samples ahead, dsp
       CTRL.run cleared. STATUS.idle must read 0 and every write of
       configuration B (the pattern a quarter turn on) must be refused until
       the burst's last beat, whose beats must equal the model's under A.
       Then idle reads 1, B is accepted and read back.

The bench's new script operations are a ring access with its domain's reset
a set time after B7, a summary of such a sweep, and a core reset a set time
after a schedule transfer.

Results
-------

``make handshake-bench`` on the 1.8 copy::

    test=reset_dsp,then=answer_reset_dsp pass    4.16 s
    test=reset_smp,then=answer_reset_smp pass    2.20 s
    test=reset_all,seed=3,then=transfer_reset pass    3.61 s
    test=run_bits,then=idle_lock pass    3.18 s
    all runs: 39.2 s
    12 passed, 0 failed

In the sweeps the 1.8 design answers late up to 90 ns after B7 and with the
register's answer from 100 ns on, in both domains. ``make
handshake-bench-before`` runs each case on release 1.7's RTL (the copy with
the RTL patch taken back) and passes only if each fails with its own error,
which each did::

    ERROR ring read dsp 0x01: 00000001, expected 00000000 (mask 00000001)
    ERROR read dsp 0x02 answered 80 with 00000000, reset 100 ns after B7: expected 80 with 00000040 or 84 with 00000000
    ERROR read smp 0x02 answered 80 with 00000000, ...
    ERROR SCHEDULE_PASSED 1 after a core reset 15.100 ns after the transfer of word 0d07, 0 before
    handshake-bench-before: every handshake case failed on release 1.7's RTL, as it must

A ring reset cannot be shown in zero-delay simulation of the top level, so
handshake/ring_node_hold_tb.sv drives the ring node alone with a register
block's two-flop request synchronizer in each domain's clock and asserts
ring_rst_n while requests are up. It checks that the write bit, address and
data that a synchronizer can still take stay as launched until the
synchronized request has fallen::

    make handshake-unit
    ring_node_hold: dsp resets met the synchronizer 37 times, 69 edges took the request after it fell
    ring_node_hold: smp resets met the synchronizer 36 times, 67 edges took the request after it fell
    handshake-unit: pass on build/handshake/source/rtl/ring_node.sv

    make handshake-unit-before
    1169.5 ns FAIL dsp fields changed at a clk_dsp edge while the synchronized request is pending:
      write 0 address 00 data 00000000, launched write 1 address 1f data a5c30f96
    FAIL ring_node_hold_tb: 229 errors
    handshake-unit-before: rtl/ring_node.sv failed, as it must

Weaknesses
----------

- Some checks pass on release 1.7 as well and were not seen to fail:
  STATUS.idle reading 1 after the last beat, configuration B accepted at the
  end, the closing counter reads of idle_lock and transfer_reset, the sweep
  summary, and the unit test's count of resets that met the synchronizer.
- On 1.7, idle_lock gives 302 errors and the bench prints the first 20; the
  later ones were seen in two trial variants that are not kept.
- Not tested: the cycles in which a start bit crosses the sample FIFO, and
  words that end as passed, ignored or dropped after run is cleared, for
  which STATUS.idle must return to 1. A case for the latter would pass on
  1.7 too.
- The twelve runs take 39.2 s together, against sign-off's guidance of 40 s
  and 36.9 s for release 1.7's.
