# ============================================================================
# spares_route.tcl    Routing of the spare tie nets
# ============================================================================

source flow/common.tcl
set ::clock_tree_built 1
open_checkpoint spares
stage_settings place
stage_settings route
source flow/clock_report.tcl
source flow/parasitics.tcl

set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Tie nets
# ----------------------------------------------------------------------------

# The spares' tie nets are the only new nets. Every other net keeps its
# wires, and the router reaches the new pins around them.
set tie_nets {}
foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} {
        lappend tie_nets $net
    }
}
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [string match spare_* [$net getName]]} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        incr unrouted
    }
}
if {$unrouted > 0} {
    error "spares route: $unrouted nets of the start have no wires"
}

lassign [split $signal_layers -] bottom_layer top_layer
set route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $reports/spares_route_drc.rpt -verbose 1]

global_route -start_incremental
global_route -end_incremental
detailed_route {*}$route_args
puts "spares route: [llength $tie_nets] tie nets"

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

proc count_markers {path} {
    if {![file exists $path]} {
        return 0
    }
    set in [open $path]
    set markers [regexp -all -line {^\s*violation type:} [read $in]]
    close $in
    return $markers
}

set markers [count_markers $reports/spares_route_drc.rpt]
set antennas [check_antennas -report_file $reports/spares_route_antenna.rpt]
set open_ties 0
foreach net $tie_nets {
    if {[llength [$net getITerms]] > 1 && [$net getWire] eq "NULL"} {
        incr open_ties
    }
}
set out [open $reports/route_checks.rpt w]
puts $out [format "%-22s %d" router_markers $markers]
puts $out [format "%-22s %d" antenna_nets $antennas]
puts $out [format "%-22s %d" tie_nets [llength $tie_nets]]
puts $out [format "%-22s %d" tie_nets_open $open_ties]
close $out
puts [format "spares route: %d router markers, %d antenna violations, %d tie nets without wires" \
    $markers $antennas $open_ties]
if {$markers + $antennas + $open_ties > 0} {
    error "spares route left $markers router markers, $antennas antenna violations and $open_ties open tie nets"
}

save_checkpoint spares_route
read_routed_parasitics $stage_dir/spares_route.def spares_route
report_stage_timing spares_route
report_clock_tree_figures spares_route
report_cell_mix spares_route
