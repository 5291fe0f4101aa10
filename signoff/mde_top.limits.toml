# ==============================================================================
# mde_top.limits.toml    Top-level sign-off limits from the specification
# ==============================================================================

kind  = "block"
kit   = "asap7"
cells = 50000           # twice the estimate of 25,000 instances of its own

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
name           = "clk_reg"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.021]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# Source, from the prediction and transform pipe
[[timing.port]]
name      = "src_*"
modes     = ["func"]
input_ns  = [0.0, 0.320]
output_ns = [0.0, 0.280]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# Candidate streams, from the adjacent pipe
[[timing.port]]
name      = "cand*"
modes     = ["func"]
input_ns  = [0.0, 0.280]
output_ns = [0.0, 0.280]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# Reconstruction and decision, to the loop filter
[[timing.port]]
name      = "recon_*"
modes     = ["func"]
input_ns  = [0.0, 0.280]
output_ns = [0.0, 0.280]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "dec_*"
modes     = ["func"]
input_ns  = [0.0, 0.280]
output_ns = [0.0, 0.280]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# Register port, on clk_reg
[[timing.port]]
name      = "reg_*"
modes     = ["func"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# Scan, in shift
[[timing.port]]
name      = "scan_in*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 2.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# ------------------------------------------------------------------------------
# Static IR drop and routing
# ------------------------------------------------------------------------------

# The 3% budget is shared with the partitions, whose drop adds to this one.
[limits]
ir_drop_pct = 2.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 1.5
macro_mw.fakeram7_256x32 = 0.6

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

# Sustained workload at 16 columns, from the bench's FIGURE line
[[goal]]
figure = "bench_cycles_per_candidate"
max    = 96

# Outline at RTL freeze: 797.04 x 132.84 um, 6:1
[[goal]]
figure = "die_area_um2"
max    = 105900
