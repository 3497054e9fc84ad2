{
  "top": "milnthorpe_demod",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_256x32.sv",
    "rtl/occ.sv",
    "rtl/smp_input.sv",
    "rtl/nco_mixer.sv",
    "rtl/resampler.sv",
    "rtl/burst_timer.sv",
    "rtl/sample_fifo.sv",
    "rtl/smp_regs.sv",
    "rtl/burst_writer.sv",
    "rtl/burst_buffer.sv",
    "rtl/timing_recovery.sv",
    "rtl/freq_estimator.sv",
    "rtl/phase_tracker.sv",
    "rtl/stream_out.sv",
    "rtl/dsp_regs.sv",
    "rtl/ring_node.sv",
    "rtl/milnthorpe_demod.sv"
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
      "tb/milnthorpe_demod_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=schedule_errors",
      "+test=offsets +seed=2",
      "+test=preamble",
      "+test=reset_dsp",
      "+test=reset_smp",
      "+test=reset_ring",
      "+test=reset_all +seed=3",
      "+test=reset_all +seed=4 +verilator+rand+reset+2 +verilator+seed+4",
      "+test=ring",
      "+test=run_bits"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/demod.py",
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
