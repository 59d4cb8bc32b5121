# Kerf-EPC sign-off limits, from the specification's targets.
# The B0 stepping includes this same file and adds its own period goal.
kind = "block"
kit = "asap7"

# Planned size was about 48,000 instances; the ceiling is twice that.
# Synthesis of the frozen RTL gave about 72,000 at the smallest accepted TAGS.
cells = 96000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Static IR drop assumes these macro powers.
[power]
macro_mw.fakeram7_64x256 = 3.0
macro_mw.fakeram7_256x32 = 1.5
macro_mw.fakeregfile_128x64 = 1.5

# Core clock, A0 at 1.08 GHz; setup uncertainty 3% of the period, hold 8 ps.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.926
uncertainty_ns = [0.008, 0.02778]

# AXI4-Lite clock, half the core clock from the same root.
[[timing.clock]]
name = "clk_axi"
modes = ["func"]
period_ns = 1.852
uncertainty_ns = [0.008, 0.05556]

# Scan shift and capture at 100 MHz.
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = "clk"
modes = ["capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Port budgets as a share of the period of each port's clock.
[[timing.port]]
name = "fab_rx_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "fab_crd_*"
modes = ["func"]
output_pct = [0, 50]

[[timing.port]]
name = "host_tx_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "lkp_*"
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_pct = [0, 35]
output_pct = [0, 35]

[[timing.port]]
name = "clk_half_en"
modes = ["func"]
input_pct = [0, 50]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_pct = [0, 50]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_pct = [0, 50]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Sustained rate: one host flit every four cycles.
[[goal]]
figure = "bench_flit_interval_cycles"
max = 4.0

# Lookup response at a fixed latency of at most 5 cycles.
[[goal]]
figure = "bench_lookup_latency_cycles"
max = 5

# Fabric-to-host transit without contention.
[[goal]]
figure = "bench_transit_latency_cycles"
max = 12

# Ten SRAM macros at full size: 4 x 64x256, 4 x 256x32, 2 x 128x64.
[[goal]]
figure = "macro_area_um2"
min = 8190

# Outline at the 52% starting utilization, fixed at RTL freeze:
# die 147.744 x 233.280 um (core 143.424 x 228.960 um). A0 and B0 share it.
[[goal]]
figure = "die_area_um2"
max = 34466
