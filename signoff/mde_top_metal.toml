# ==============================================================================
# mde_top_metal.toml    Release 1.3 metal-only ECO top sign-off
# ==============================================================================

include = "signoff/mde_top.limits.toml"
design  = "eco/design_1_3.json"

# The RTL of release 1.3 (release 1.1 and 1.3 patches) and its netlist,
# synthesized with the top's settings; the metal ECO's layout is judged
# against it. The layout does not take this netlist.
[files]
synth = "build/metal/mde_top/synth.v"
def   = "build/metal/mde_top/final.def"
gds   = "build/metal/mde_top/final.gds"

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

# Scan pins in functional mode: the chip uses them only in shift mode,
# so they take a nominal outside delay of a tenth of the period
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
to     = ["u_host_reset_sync.meta_n", "u_register_reset_sync.meta_n"]
modes  = ["func"]
reason = "rst_reg_n is synchronized into clk_reg for the host side, and into clk to detect both resets together"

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

# The final top of release 1.2, the one whose GDS is that release, fill
# included. Only connections change: base_layers keeps every cell, fill
# too, in its place, and the power layers M8 and M9 with the vias between
# them and M7 stay as they are. The used spare flops become sinks of
# existing clk leaf nets while no cell of the tree changes, which
# clock_tree counts as added sinks.
[frozen]
start  = "build/spares/mde_top/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["M8", "M9", "V7", "V8"]
except = ["spare_*"]
reason = "release 1.3 metal-only ECO (Johor-MDE Specification, section 14): spare cells of release 1.2 rewired, the used spare flops clocked from ungated clk leaf nets and stitched into chain 17"

# ------------------------------------------------------------------------------
# Goals of the metal stage
# ------------------------------------------------------------------------------

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# The nets that the stage lists as changed (reports/metal_nets.rpt of the
# metal stage, run r055)
[[goal]]
figure = "nets_rerouted"
max    = 31
