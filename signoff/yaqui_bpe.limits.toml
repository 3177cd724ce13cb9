# yaqui_bpe: limits of the specification
kind = "block"
kit = "asap7"
cells = 100000                      # ceiling, twice the planned 50,000

[limits]
ir_drop_pct = 2.4                   # 3% at 1.25 x peak power; static drop scales with current

[routing]
top_layer = "M7"                    # signals on M1 to M7
top_supply_layer = "M9"             # M8 and M9 carry power

[power.macro_mw]
fakeram_256x64 = 3.0                # data and firmware macros at full rate
fakeram7_64x28 = 0.8                # profile macros at full rate
fakeram7_64x21 = 0.8

[timing]
max_delay_ns = 1.0                  # crossings and the asynchronous power handshake

# Clocks

[[timing.clock]]
name = "clk"
modes = ["func", "off"]
period_ns = 1.01725                 # 983.04 MHz, 32 x 30.72 MHz
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["func", "off"]
period_ns = 2.5                     # fabric, 400 MHz
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift", "capture"]
period_ns = 10.0                    # scan shift and stuck-at capture, 100 MHz
uncertainty_ns = [0.010, 0.030]

# Port budgets

[[timing.port]]
name = ["s_axis_*", "m_axis_*", "rst_n"]
modes = ["func", "off"]
input_ns = [0.0, 0.410]             # adjacent neighbor
output_ns = [0.0, 0.410]

[[timing.port]]
name = ["h*", "irq"]
modes = ["func", "off"]
input_ns = [0.0, 1.250]             # AHB-Lite fabric
output_ns = [0.0, 1.250]

[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 2.5]               # tester, 25% of the test clock period
output_ns = [0.0, 2.5]

[[timing.port]]
name = "*"
modes = ["func", "off", "shift", "capture"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Throughput at three MAC lanes, the count chosen at trial synthesis
# (two complex MACs per cycle and 40 cycles at two lanes, scaled)

[[goal]]
figure = "bench_matmul_cycles"      # 4x4 complex matrix product, first fetch to last write
max = 32

[[goal]]
figure = "bench_cmacs_per_cycle"    # complex MACs per cycle over the workload's main loop
min = 3.0

# Outline at RTL freeze

[[goal]]
figure = "die_area_um2"             # 1.2:1 die for 56% utilization of the frozen RTL's routed cells
max = 18000
