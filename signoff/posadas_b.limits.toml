# ==============================================================================
# posadas_b.limits.toml            Revision B targets of the specification
# ==============================================================================

kind  = "block"
kit   = "sky130hd"
cells = 176000                      # ceiling: twice the planned 88,000 cells

[limits]
ir_drop_pct = 2.0                   # static drop on each supply net

[routing]
top_layer        = "met4"           # signals on met1 to met4
top_supply_layer = "met5"           # met5 carries grid straps only

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 4.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 3.0

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[timing]
max_delay_ns = 9.0                  # clk and pclk crossings, asynchronous resets

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 9.259              # 108 MHz
uncertainty_ns = [0.05, 0.28]

[[timing.clock]]
name           = "pclk"
modes          = ["func"]
period_ns      = 40.0               # 25 MHz, asynchronous to clk
uncertainty_ns = [1.0, 1.0]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 40.0               # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.28]

[[timing.clock]]
name           = "pclk"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [1.0, 1.0]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

[[timing.port]]
name      = "hit_*"
modes     = ["func"]
input_ns  = [0.0, 3.7]
output_ns = [0.0, 4.2]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 20

[[timing.port]]
name      = "event_*"
modes     = ["func"]
input_ns  = [0.0, 3.7]
output_ns = [0.0, 4.2]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 20

[[timing.port]]
name      = "hist_*"
modes     = ["func"]
input_ns  = [0.0, 3.7]
output_ns = [0.0, 4.2]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 20

[[timing.port]]
name      = "t0"
modes     = ["func"]
input_ns  = [0.0, 5.1]              # from the timing block across the die
driver    = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name      = "apb_*"
modes     = ["func"]
input_ns  = [0.0, 18.0]
output_ns = [0.0, 18.0]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 20

# ------------------------------------------------------------------------------
# Throughput
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_hits_per_kcycle"    # sustained workload, 24-hit clusters
min    = 500                        # two lanes: half of one hit per cycle

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"             # revision A's outline less its east 5%
max    = 4503000

[[goal]]
figure = "aspect"
value  = "die_width_um / die_height_um"
min    = 2.08
max    = 2.10
