# ============================================================================
# final.tcl    Fill, final database, netlist and parasitics
# ============================================================================

source flow/common.tcl
set ::clock_tree_built 1
open_checkpoint $::env(FINAL_SOURCE)
stage_settings final
source flow/clock_report.tcl
source flow/parasitics.tcl

set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Spacers only. They carry nothing but the M1 rails, so they cannot touch
# the routed wires, where decaps could.
filler_placement $fill_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Database, DEF and netlist
# ----------------------------------------------------------------------------

save_checkpoint final
write_verilog -remove_cells $physical_cells $stage_dir/final.v

# ----------------------------------------------------------------------------
# Parasitics and timing
# ----------------------------------------------------------------------------

read_routed_parasitics $stage_dir/final.def final

report_stage_timing final
report_clock_tree_figures final
report_cell_mix final
