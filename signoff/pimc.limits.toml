# Kloten-PIMC canceller macro: the specification's limits
kind = "block"
kit = "asap7"
cells = 100000                     # ceiling: twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 2.0                  # static drop per rail

[routing]
top_layer = "M7"                   # signals on M1 to M7
top_supply_layer = "M9"            # M8 and M9 carry the top-level power

[power]
macro_mw.fakeram7_256x32 = 2.5     # history SRAM, for IR analysis
macro_mw.fakeram7_128x64 = 3.0     # covariance SRAM, for IR analysis

# Clock, by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.889                  # 1.125 GHz
uncertainty_ns = [0.008, 0.027]    # hold, setup

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.027]

# Ports in functional mode
[[timing.port]]
name = ["tx_*", "rx_*"]
modes = ["func"]
input_ns = [0.0, 0.355]

[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Ports in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Throughput: corrected samples per antenna per microsecond, from the workload run
[[goal]]
figure = "bench_antenna_msps"
min = 245.76

# Outline set at RTL freeze: a 5:1 strip, 336.150 x 67.230 um, from 53% starting utilization
[[goal]]
figure = "die_area_um2"
max = 22600
