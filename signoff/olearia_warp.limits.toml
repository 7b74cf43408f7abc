# olearia_warp: limits of the specification

kind = "block"
kit = "sky130hd"

# Planned 85,000 standard cells; the ceiling is twice that
cells = 170000

[limits]
ir_drop_pct = 3

# Signals on met1 to met4, met5 carries power only
[routing]
top_layer = "met4"
top_supply_layer = "met5"

# 4 mW for each SRAM in the IR analysis
[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 4.0

# Clocks: core 105 MHz, fabric 50 MHz, scan shift 25 MHz
# Setup uncertainty 3% of the period, hold 50 ps

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 9.52
uncertainty_ns = [0.05, 0.286]

[[timing.clock]]
name = ["clk_fabric"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Port budgets in functional mode
# Each reset is released synchronously to its interface's clock

[[timing.port]]
name = ["axi_*", "rst_core_n"]
modes = ["func"]
input_ns = [0.0, 4.8]
output_ns = [0.0, 4.8]

[[timing.port]]
name = ["pix_*", "sync_*"]
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = ["ahb_*", "rst_fabric_n"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# Test ports in functional mode, a quarter of the period
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# Every port in shift mode, a quarter of the shift period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# Drivers and loads of every port in every mode
[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

# Throughput and hit latency from the workload run of the testbench

[[goal]]
figure = "bench_sustained_pct"
min = 75.0

[[goal]]
figure = "bench_hit_latency_cycles"
max = 14.0

# Outline at RTL freeze: the bounding box of the L sized for 55% starting
# utilization, 3,259.56 um x 3,258.56 um

[[goal]]
figure = "die_area_um2"
max = 10621472.0
