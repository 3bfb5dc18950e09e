kind = "block"
kit = "asap7"
cells = 100000                    # twice the planned 50,000

[limits]
ir_drop_pct = 2.5                 # static drop per rail

[routing]
top_layer = "M7"                  # signals on M1 to M7
top_supply_layer = "M9"           # M8 and M9 for power

[power.macro_mw]                  # macro power for ir
fakeram7_256x256 = 6.0
fakeram_256x128 = 2.0
fakeram_256x64 = 2.0
fakeram7_256x32 = 2.0
fakeram7_64x256 = 2.0

# core clock at A0
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.980
uncertainty_ns = [0.008, 0.030]

# apb clock
[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# scan shift
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# any other clock
[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.030]

# mac cluster
[[timing.port]]
name = ["mac_*"]
modes = ["func"]
input_pct = [0, 36]
output_pct = [0, 36]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# host dma
[[timing.port]]
name = ["dma_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# apb
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0, 4.0]
output_ns = [0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# every port in shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0, 4.0]
output_ns = [0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# clocks, resets and other ports
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# receive at one beat per cycle
[[goal]]
figure = "bench_rx_gbps"
min = 261.0

# transmit at line rate
[[goal]]
figure = "bench_tx_gbps"
min = 200.0

# outline at 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 70000.0
