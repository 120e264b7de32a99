# dmp_lane: lane partition, one master placed eight times
kind = "block"
kit = "asap7"
cells = 40000                   # twice the 20,000-instance estimate

[timing]
max_delay_ns = 0.8              # Gray launch to first synchronizer, EB read path into core flops

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.8                 # 1.25 GHz
uncertainty_ns = [0.008, 0.024]

[[timing.clock]]
name = ["lane_rxclk"]
modes = ["func"]
period_ns = 1.216               # 822.3 MHz at +20 ppm
uncertainty_ns = [0.008, 0.036]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0                # 100 MHz
uncertainty_ns = [0.008, 0.0]   # hold only; no setup uncertainty is specified for shift

[routing]
top_layer = "M5"

[limits]
ir_drop_pct = 1.0               # partition share of the 3% per rail

[power]
macro_mw.fakeregfile_128x64 = 3.0
