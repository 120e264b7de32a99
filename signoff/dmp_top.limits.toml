# dmp_top: top level, eight dmp_lane partitions as hardened blocks
kind = "block"
kit = "asap7"
cells = 214000                  # twice the top's own estimate of 107,000: the 180,000 instances less eight partitions of 9,149 cells at the largest EB depth

[timing]
max_delay_ns = 0.8              # Gray launch to first synchronizer, EB read path into core flops

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.8                 # 1.25 GHz
uncertainty_ns = [0.008, 0.024]

[[timing.clock]]
name = ["lane_rxclk*"]
modes = ["func"]
period_ns = 1.216               # 822.3 MHz at +20 ppm
uncertainty_ns = [0.008, 0.036]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.0                 # 500 MHz
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0                # 100 MHz
uncertainty_ns = [0.008, 0.0]   # hold only; no setup uncertainty is specified for shift

[[timing.port]]
name = ["lane_rxdata*"]
modes = ["func"]
input_ns = [0.0, 0.425]

[[timing.port]]
name = ["flexe_cal_start"]
modes = ["func"]
input_ns = [0.0, 0.360]

[[timing.port]]
name = ["flexe_*"]
modes = ["func"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[routing]
top_layer = "M7"

[limits]
ir_drop_pct = 2.0               # top share of the 3% per rail

[power]
macro_mw.fakeregfile_64x64 = 3.0

[[goal]]
figure = "bench_blocks_per_cycle"
min = 4.99                      # five 66b blocks per core cycle, less 20 ppm and window rounding
