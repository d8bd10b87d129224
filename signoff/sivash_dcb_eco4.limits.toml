# sivash_dcb_eco4: limits of release 1.4, the 1200 MHz grade with spare
# cells and the repairs of ECO 4, from the Sivash-DCB implementation
# specification with clk_core at 1.2 GHz and clk_fab at 600 MHz

kind = "block"
kit  = "asap7"

# Planned size is about 50,000 standard cells; this is a ceiling at twice that.
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# Static IR drop is judged at the slow corner with the specification's macro
# power scaled from 1.125 to 1.2 GHz and rounded up.
[power]
corner   = "SS"
macro_mw = { fakeram_256x128 = 1.71, fakeram7_64x28 = 0.32 }

# ---------------------------------------------------------------------------
# Clocks, functional mode: 1.2 GHz and 600 MHz
# ---------------------------------------------------------------------------
[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 0.83333
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name           = "clk_fab"
modes          = ["func"]
period_ns      = 1.66666
uncertainty_ns = [0.010, 0.050]

[[timing.clock]]
name           = "pclk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.300]

# ---------------------------------------------------------------------------
# Clocks, scan shift at 100 MHz on every clock pin
# ---------------------------------------------------------------------------
[[timing.clock]]
name           = "clk_core"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name           = "clk_fab"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.050]

[[timing.clock]]
name           = "pclk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.300]

# ---------------------------------------------------------------------------
# Port budgets, functional mode
# ---------------------------------------------------------------------------
# Link channels: 40% of the core period, neighbor adjacent
[[timing.port]]
name       = ["d2h_*", "h2d_*"]
modes      = ["func"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 3.0

# AXI4: 50% of the fabric period, router far away
[[timing.port]]
name       = ["axi_*"]
modes      = ["func"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 10.0

# APB: 5 ns
[[timing.port]]
name       = ["apb_*"]
modes      = ["func"]
input_ns   = [0.0, 5.0]
output_ns  = [0.0, 5.0]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 5.0

# ---------------------------------------------------------------------------
# Drivers and loads, every mode
# ---------------------------------------------------------------------------
[[timing.port]]
name   = ["clk_core", "clk_fab", "pclk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# ---------------------------------------------------------------------------
# Goals measured by the testbench
# ---------------------------------------------------------------------------
[[goal]]
figure = "bench_write_lines_per_kcycle"
min    = 1000

[[goal]]
figure = "bench_read_lines_per_kcycle"
min    = 1000

[[goal]]
figure = "bench_max_pull_to_data_cycles"
max    = 6

[[goal]]
figure = "bench_max_snoop_response_cycles"
max    = 5

# The outline is fixed at RTL freeze by the 53% starting utilization: a
# square of side 264.60 um with its northeast quarter cut away. The figure
# is the bounding square, 264.60 x 264.60 = 70,013.2 um2.
[[goal]]
figure = "die_area_um2"
max    = 70014
