# ============================================================================
# eco.tcl    Timing repair on the routed level
# ============================================================================

source flow/common.tcl
set ::clock_tree_built 1
open_checkpoint route
stage_settings eco
source flow/padding.tcl
source flow/parasitics.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Parasitics of the routed wires
# ----------------------------------------------------------------------------

# The estimate on global routes puts the top's clock about 10% late, so the
# last repairs aimed at the wrong paths.
read_routed_parasitics $stage_dir/route.def eco_routed
report_stage_timing eco_routed

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Every cell is noted with its place and master, so that the nets of new,
# moved and resized cells can be found after legalization.
proc cell_states {block} {
    set states [dict create]
    foreach inst [$block getInsts] {
        dict set states [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    }
    return $states
}
set before [cell_states $block]

global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

set changed [dict create]
set changed_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
        continue
    }
    incr changed_cells
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set changed [$net getName] $net
        }
    }
}
set rewired 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        dict set changed [$net getName] $net
    }
}
dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rewired
}
puts [format "eco: %d cells new, moved or resized, %d nets to route again" $changed_cells $rewired]

global_route -end_incremental

# ----------------------------------------------------------------------------
# Detailed route of the changed nets
# ----------------------------------------------------------------------------

lassign [split $signal_layers -] bottom_layer top_layer
file delete $reports/eco_drc.rpt
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $reports/eco_drc.rpt -verbose 1

set markers 0
if {[file exists $reports/eco_drc.rpt]} {
    set in [open $reports/eco_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $in]]
    close $in
}
set antennas [check_antennas -report_file $reports/eco_antenna.rpt]
set out [open $reports/route_checks.rpt w]
puts $out [format "%-22s %d" router_markers $markers]
puts $out [format "%-22s %d" antenna_nets $antennas]
puts $out [format "%-22s %d" eco_nets $rewired]
close $out
puts [format "eco: %d router markers, %d antenna violations after routing %d nets again" \
    $markers $antennas $rewired]

save_checkpoint eco
read_routed_parasitics $stage_dir/eco.def eco_repaired
report_stage_timing eco_repaired
report_cell_mix eco
