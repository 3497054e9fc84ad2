# Speed grade of releases 1.0 and 1.1

# Set the clk_dsp period (ns)
set dsp_period_ns 12.5
