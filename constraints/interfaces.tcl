# Sample, stream and schedule budgets

# Time the samples
set sample_inputs [get_ports {smp_i[*] smp_q[*] smp_valid}]
set outside [at_mean_arrival clk_smp]
set_input_delay {*}$outside -max 6.5 $sample_inputs
set_input_delay {*}$outside -min 0.0 $sample_inputs

# Time the decoder stream and burst schedule
set outside [at_mean_arrival clk_dsp]
set_input_delay {*}$outside -max 6.0 [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0.0 [get_ports m_axis_tready]
set_input_delay {*}$outside -max 5.5 [get_ports {sched_data[*] sched_valid}]
set_input_delay {*}$outside -min 0.0 [get_ports {sched_data[*] sched_valid}]

set dsp_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast sched_ready}]
set_output_delay {*}$outside -max 5.0 $dsp_outputs
set_output_delay {*}$outside -min 0.0 $dsp_outputs

# Find the chain ends that a register drives
set chain_ends {}
foreach port [get_ports scan_out*] {
  foreach start [get_fanin -to $port -flat -startpoints_only] {
    if {[get_property $start is_register_clock]} {
      lappend chain_ends $port
      break
    }
  }
}

# Outside shift each scan_out carries the last flop of its chain, which nothing
# samples. Bound those paths so that they stay timed. Before the chains are
# stitched the ports are tied low and need nothing. The bound is a fixed
# 12.5 ns in every grade, the 90 MHz one included, and does not follow the
# clk_dsp period: half of the chains end on clk_smp, no functional or
# capture edge samples these ports, and shift mode times them against
# scan_clk. The bound only keeps the paths short; a chain end that met it
# at 80 MHz meets it at 90 MHz.
if {[llength $chain_ends]} {
  set_max_delay 12.5 -ignore_clock_latency -to $chain_ends
}
