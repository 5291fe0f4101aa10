# ==============================================================================
# mde_partition.limits.toml    Partition sign-off limits from the specification
# ==============================================================================

kind  = "block"
kit   = "asap7"
cells = 124000          # twice the estimate of 62,000 instances

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

[[corner]]
name = "SS"             # 0.63 V, 100 C, setup
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"             # 0.77 V, 0 C, hold
role = "fast"

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.709
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.021]

# ------------------------------------------------------------------------------
# Static IR drop and routing
# ------------------------------------------------------------------------------

# The 3% budget is shared with the top, whose drop adds to this one.
[limits]
ir_drop_pct = 1.0

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 1.5
macro_mw.fakeram7_256x32 = 0.6

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

# Outline at RTL freeze: 155.52 x 120.42 um at 62% standard-cell utilization
[[goal]]
figure = "die_area_um2"
max    = 18730
