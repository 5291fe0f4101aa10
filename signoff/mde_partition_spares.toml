# ==============================================================================
# mde_partition_spares.toml    Spare partition sign-off
# ==============================================================================

include = "signoff/mde_partition.limits.toml"
design  = "designs/mde_partition.json"

# The synthesized netlist is the partition's, copied with its stamp
[files]
synth = "build/spares/mde_partition/synth.v"
def   = "build/spares/mde_partition/final.def"
gds   = "build/spares/mde_partition/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/mde_partition.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/mde_partition.sdc"]
vars = { MODE = "shift" }

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

# ------------------------------------------------------------------------------
# Scan and crossings
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after the first placement"

# ------------------------------------------------------------------------------
# Port budgets, derived in the specification
# ------------------------------------------------------------------------------

# Hops from and to the neighbouring partition or the top region
[[timing.port]]
name      = "spine_in_*"
input_ns  = [0.0, 0.370]

[[timing.port]]
name      = "ctrl_in_*"
input_ns  = [0.0, 0.370]

[[timing.port]]
name      = "recon_in_*"
input_ns  = [0.0, 0.370]

[[timing.port]]
name      = "msg_in_*"
input_ns  = [0.0, 0.370]

[[timing.port]]
name      = "spine_out_*"
output_ns = [-0.030, 0.370]

[[timing.port]]
name      = "ctrl_out_*"
output_ns = [-0.030, 0.370]

[[timing.port]]
name      = "recon_out_*"
output_ns = [-0.030, 0.370]

[[timing.port]]
name      = "msg_own_*"
output_ns = [-0.030, 0.370]

[[timing.port]]
name      = "msg_fwd_*"
output_ns = [-0.030, 0.370]

# Candidate stream, straight from the top-level pins, with the skew and
# OCV between the top's tree and the partition's. The valid and tag bits
# keep hold 45 ps early.
[[timing.port]]
name      = ["cand_valid", "cand_data[176]", "cand_data[177]",
             "cand_data[178]", "cand_data[179]", "cand_data[180]",
             "cand_data[181]", "cand_data[182]", "cand_data[183]",
             "cand_data[184]", "cand_data[185]", "cand_data[186]",
             "cand_data[187]", "cand_data[188]", "cand_data[189]",
             "cand_data[190]", "cand_data[191]"]
input_ns  = [-0.045, 0.370]

[[timing.port]]
name      = "cand_data*"
input_ns  = [0.0, 0.370]

[[timing.port]]
name      = "cand_ready"
output_ns = [0.0, 0.370]

# Reset and scan enable from the top region
[[timing.port]]
name      = "reset_n"
input_ns  = [0.0, 0.300]

[[timing.port]]
name      = "scan_en"
input_ns  = [0.0, 0.300]

# Scan links in functional mode take the hop budget, since the top's
# wire from its own scan pins stands in front of them
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.370]
output_ns = [0.0, 0.370]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Clock
[[timing.port]]
name     = "*"
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 5

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["ctrl_out_hop", "spine_out_hop"]
reason = "a forwarded message always leaves with hop 0, since the outer partition is the last of its side"

# ------------------------------------------------------------------------------
# Frozen start
# ------------------------------------------------------------------------------

# The partition's routed repair before fill, since its final stage
# adds nothing but fill. Sign-off counts every cell with a clock pin as a
# sink, so the spare flops stand as added sinks although their clocks are
# tied low and no cell of the tree changes.
[frozen]
start  = "build/mde_partition/eco.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["spare_*"]
reason = "spare groups (Johor-MDE Specification, section 13): new cells in free sites, flops with clocks tied low and off the chains"

# ------------------------------------------------------------------------------
# Goals of the spare stage
# ------------------------------------------------------------------------------

# At most 2% of the 51,372 placed standard cells of the partition, taps left out (run r064)
[[goal]]
figure = "cells_added"
max    = 1027

[[goal]]
figure = "cells_moved"

[[goal]]
figure = "nets_rerouted"
