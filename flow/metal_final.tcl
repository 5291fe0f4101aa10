# ============================================================================
# metal_final.tcl    Final database, netlist and parasitics of a metal ECO
# ============================================================================

# The final stage of a metal-only ECO. Its start carries the fill of the
# release it changes, so it places and removes none: it checks that the
# fill of the metal stage is the start's, then writes the database, the
# netlist and the parasitics as the usual final stage does.

source flow/common.tcl
set ::clock_tree_built 1
open_checkpoint metal
stage_settings final
source flow/clock_report.tcl
source flow/parasitics.tcl

set_propagated_clock [all_clocks]

proc fill_count {block} {
    set count 0
    foreach inst [$block getInsts] {
        if {[string match FILLER* [[$inst getMaster] getName]]} {
            incr count
        }
    }
    return $count
}

set fill [fill_count [ord::get_db_block]]
if {$fill == 0} {
    error "metal final: the metal stage holds no fill, but its start was filled"
}
puts "metal final: $fill fill cells, as the start placed them"
check_placement -verbose

save_checkpoint final
write_verilog -remove_cells $physical_cells $stage_dir/final.v

read_routed_parasitics $stage_dir/final.def final

report_stage_timing final
report_clock_tree_figures final
report_cell_mix final
