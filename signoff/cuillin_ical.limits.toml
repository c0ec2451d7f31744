# ==============================================================================
# cuillin_ical.limits.toml    Cuillin-ICAL sign-off limits
# ==============================================================================

kind  = "block"
kit   = "ihp-sg13g2"
cells = 64000                  # ceiling, twice the planned 32,000

[limits]
ir_drop_pct = 3                # static, per rail

[routing]
top_layer        = "Metal5"    # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1" # TopMetal2 stays with the SoC top

[timing]
max_delay_ns = 7.27            # longest bound on a crossing or an asynchronous input

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 7.27          # 137.5 MHz
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name           = ["cfg_clk"]
modes          = ["func"]
period_ns      = 20.0          # 50 MHz
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name           = ["clk"]
modes          = ["shift"]
period_ns      = 40.0          # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name           = ["cfg_clk"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.6]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

[[timing.port]]
name     = ["in_*"]
modes    = ["func"]
input_ns = [0.0, 2.9]          # peak detector is adjacent

[[timing.port]]
name      = ["out_*"]
modes     = ["func"]
output_ns = [0.0, 3.6]         # point-cloud packer is across the die
load_ff   = 20

[[timing.port]]
name      = ["reg_*"]
modes     = ["func"]
input_ns  = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 10.0]        # tester side, a quarter of the shift period
output_ns = [0.0, 10.0]

[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 10

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_column_cycles"  # FIGURE column_cycles, a full 384-return column
max    = 385                    # 2.8 us at 7.27 ns

[[goal]]
figure = "macro_area_um2"       # seven 256x48 and one 256x32 SRAM
min    = 545400

[[goal]]
figure = "die_area_um2"         # outline fixed at RTL freeze: 54% start utilization, 2:1
max    = 2250000
