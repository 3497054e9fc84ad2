{
  "top": "milnthorpe_demod",
  "files": [
    "build/handshake/source/rtl/clock_gate.sv",
    "build/handshake/source/rtl/clock_mux.sv",
    "build/handshake/source/rtl/sync_2ff.sv",
    "build/handshake/source/rtl/reset_sync.sv",
    "build/handshake/source/rtl/sram_512x32.sv",
    "build/handshake/source/rtl/sram_256x32.sv",
    "build/handshake/source/rtl/occ.sv",
    "build/handshake/source/rtl/smp_input.sv",
    "build/handshake/source/rtl/nco_mixer.sv",
    "build/handshake/source/rtl/resampler.sv",
    "build/handshake/source/rtl/burst_timer.sv",
    "build/handshake/source/rtl/sample_fifo.sv",
    "build/handshake/source/rtl/smp_regs.sv",
    "build/handshake/source/rtl/burst_writer.sv",
    "build/handshake/source/rtl/burst_buffer.sv",
    "build/handshake/source/rtl/timing_recovery.sv",
    "build/handshake/source/rtl/freq_estimator.sv",
    "build/handshake/source/rtl/phase_tracker.sv",
    "build/handshake/source/rtl/stream_out.sv",
    "build/handshake/source/rtl/dsp_regs.sv",
    "build/handshake/source/rtl/ring_node.sv",
    "build/handshake/source/rtl/milnthorpe_demod.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dsp",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "clk_smp",
      "period_ns": 13.8889,
      "target_ns": 13.8889
    },
    {
      "port": "clk_ring",
      "period_ns": 100.0,
      "target_ns": 100.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "dsp_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "smp_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "milnthorpe_demod_tb",
    "files": [
      "build/handshake/source/tb/milnthorpe_demod_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/handshake/source/tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=build/handshake/source/tests/cases/",
      "+test=stalls +seed=1 +cases=build/handshake/source/tests/cases/",
      "+test=schedule_errors +cases=build/handshake/source/tests/cases/",
      "+test=offsets +seed=2 +then=report_meet +cases=build/handshake/source/tests/cases/",
      "+test=preamble +then=report_stalls_256 +cases=build/handshake/source/tests/cases/",
      "+test=reset_dsp +then=answer_reset_dsp +cases=build/handshake/source/tests/cases/",
      "+test=reset_smp +then=answer_reset_smp +cases=build/handshake/source/tests/cases/",
      "+test=reset_ring +then=report_stalls_32 +cases=build/handshake/source/tests/cases/",
      "+test=reset_all +seed=3 +then=transfer_reset +cases=build/handshake/source/tests/cases/",
      "+test=reset_all +seed=4 +verilator+rand+reset+2 +verilator+seed+4 +cases=build/handshake/source/tests/cases/",
      "+test=ring +cases=build/handshake/source/tests/cases/",
      "+test=run_bits +then=idle_lock +cases=build/handshake/source/tests/cases/"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/handshake/source/model/demod.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tracker_cycles_per_symbol",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
