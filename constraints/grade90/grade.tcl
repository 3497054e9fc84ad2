# Speed grade of release 1.2, clk_dsp at 90 MHz

# Set the clk_dsp period (ns)
set dsp_period_ns 11.111
