# ==============================================================================
# mde_top_spares.toml    Spare top sign-off
# ==============================================================================

include = "signoff/mde_top.limits.toml"
design  = "design.json"

# The synthesized netlist is the top's, copied with its stamp
[files]
synth = "build/spares/mde_top/synth.v"
def   = "build/spares/mde_top/final.def"
gds   = "build/spares/mde_top/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/mde_top.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/mde_top.sdc"]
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
# Port budgets beyond the locked ones
# ------------------------------------------------------------------------------

# Shift mode keeps the functional budgets on the data ports
[[timing.port]]
name      = "src_*"
modes     = ["shift"]
input_ns  = [0.0, 0.320]
output_ns = [0.0, 0.280]

[[timing.port]]
name      = "cand*"
modes     = ["shift"]
input_ns  = [0.0, 0.280]
output_ns = [0.0, 0.280]

[[timing.port]]
name      = "recon_*"
modes     = ["shift"]
input_ns  = [0.0, 0.280]
output_ns = [0.0, 0.280]

[[timing.port]]
name      = "dec_*"
modes     = ["shift"]
input_ns  = [0.0, 0.280]
output_ns = [0.0, 0.280]

[[timing.port]]
name      = "reg_*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Scan pins in functional mode: the chip uses them only in shift mode, and
# the links to partitions 2 and 3 cross the die, so they take 70 ps outside
# (Johor-MDE Specification, section 10.3)
[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 0.070]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.070]

# Clocks, resets and the scan enable
[[timing.port]]
name     = "*"
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 5

# ------------------------------------------------------------------------------
# Hardened partition
# ------------------------------------------------------------------------------

# The spare partition, judged by its own run
[[macro]]
name   = "mde_partition"
lef    = "build/spares/mde_partition/views/mde_partition.lef"
gds    = "build/spares/mde_partition/final.gds"
lib    = { slow = "build/spares/mde_partition/views/mde_partition_SS.lib", typical = "build/spares/mde_partition/views/mde_partition_TT.lib", fast = "build/spares/mde_partition/views/mde_partition_FF.lib" }
report = "build/signoff/mde_partition_spares/report.json"

# ------------------------------------------------------------------------------
# Crossings between clk, clk_reg and the asynchronous resets
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset_sync.meta_n"]
modes  = ["func"]
reason = "rst_n is asynchronous at the pin and synchronized into clk (Johor-MDE Interface, section 8)"

[[crossing]]
scheme = "reset"
from   = ["rst_reg_n"]
to     = ["u_host_reset_sync.meta_n", "u_register_reset_sync.meta_n", "u_host_pin_reset_sync.meta_n",
          "u_host_pin_reset_sync.reset_n"]
modes  = ["func"]
reason = "rst_reg_n is synchronized into clk_reg for the host side, and into clk to detect both resets together; it clears u_host_pin_reset_sync directly, whose release leaves through both of its flops (Johor-MDE Specification, section 7.4)"

[[crossing]]
scheme = "reset"
from   = ["host_reset_n"]
to     = ["u_handshake_reset_sync.meta_n"]
modes  = ["func"]
reason = "the clk_reg side's view of rst_reg_n is synchronized into clk for the engine side of the register handshake, so both sides follow one sample of the pin"

[[crossing]]
scheme = "synchroniser"
from   = ["u_register_host.host_req", "u_register_port.engine_ack"]
reason = "the request and acknowledge of the four-phase register handshake"

[[crossing]]
scheme = "qualified"
from   = ["u_register_host.host_addr", "u_register_host.host_write", "u_register_host.host_wdata"]
reason = "held stable by the host side while its request is up; the engine takes them after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_register_port.engine_rdata"]
reason = "held stable by the engine while its acknowledge is up; the host side takes it after the synchronized acknowledge"

# ------------------------------------------------------------------------------
# Frozen start
# ------------------------------------------------------------------------------

# The top's routed repair before fill, since its final stage adds
# nothing but fill. Sign-off counts every cell with a clock pin as a sink,
# so the spare flops stand as added sinks although their clocks are tied
# low and no cell of the tree changes.
[frozen]
start  = "build/mde_top/eco.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["spare_*"]
reason = "spare groups (Johor-MDE Specification, section 13): new cells in free sites of the top region, flops with clocks tied low and off the chains"

# ------------------------------------------------------------------------------
# Goals of the spare stage
# ------------------------------------------------------------------------------

# At most 2% of the 36,187 placed standard cells of the top, taps left out (run r067)
[[goal]]
figure = "cells_added"
max    = 723

[[goal]]
figure = "cells_moved"

[[goal]]
figure = "nets_rerouted"
