# ==============================================================================
# mde_partition.toml    Partition sign-off configuration
# ==============================================================================

include = "signoff/mde_partition.limits.toml"
design  = "designs/mde_partition.json"

[files]
synth = "build/mde_partition/synth.v"
def   = "build/mde_partition/final.def"
gds   = "build/mde_partition/final.gds"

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
