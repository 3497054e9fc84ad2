# Speed grade

# Set the clk_dsp period (ns)
set dsp_period_ns 12.5
