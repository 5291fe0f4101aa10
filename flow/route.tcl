# ============================================================================
# route.tcl    Global and detailed routing with repair between
# ============================================================================

source flow/common.tcl
set ::clock_tree_built 1
open_checkpoint cts
stage_settings route
source flow/padding.tcl
source flow/clock_report.tcl
source flow/clock_layers.tcl

set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# ----------------------------------------------------------------------------
# Partition blockages
# ----------------------------------------------------------------------------

if {[info exists partition_blocked_layers]} {
    set block [ord::get_db_block]
    set inset [expr {round($partition_block_inset * [$block getDbUnitsPerMicron])}]
    set tech  [[ord::get_db] getTech]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $partition_master} {
            continue
        }
        set box [$inst getBBox]
        foreach layer $partition_blocked_layers {
            odb::dbObstruction_create $block [$tech findLayer $layer] [$box xMin] \
                [expr {[$box yMin] + $inset}] [$box xMax] [expr {[$box yMax] - $inset}]
        }
    }
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# The router writes its congestion report only where gcells are over their
# adjusted capacity, so any entry in it stops the stage.
proc check_overflow {step} {
    set path $::reports/route_congestion.rpt
    if {![file exists $path]} {
        return
    }
    set in [open $path]
    set overflow [regexp -all -line {^violation type:} [read $in]]
    close $in
    if {$overflow > 0} {
        error "$step: $overflow gcells over capacity, see $path"
    }
}

file delete $reports/route_congestion.rpt
global_route -congestion_iterations $congestion_iterations \
    -congestion_report_file $reports/route_congestion.rpt -verbose
check_overflow "global route"
estimate_parasitics -global_routing
report_stage_timing global_route

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

# Long nets that miss get wider spacing on the upper layers, where a level
# asks for it (wide_late_nets)
if {[info exists wide_late_nets] && $wide_late_nets} {
    give_late_nets_room
}
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
if {[info exists setup_after_hold] && $setup_after_hold} {
    repair_timing -setup -setup_margin $setup_margin
}
detailed_placement
optimize_mirroring
check_placement -verbose
file delete $reports/route_congestion.rpt
global_route -end_incremental
check_overflow "incremental global route"
estimate_parasitics -global_routing
report_stage_timing global_route_repaired
report_clock_tree_figures global_route

# Detailed routing starts only on a setup miss that the routed repair can
# still close.
set setup_wns [worst_slack -max -corner slow]
if {$setup_wns < -$route_setup_limit} {
    error [format "setup WNS %.1f ps after global route repair, over the %.1f ps that detailed routing may start from" \
        $setup_wns $route_setup_limit]
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# The clock trunks go first, so that no via stack of another net takes
# their tracks on the clock layers. Their routing lifts the pins of every
# other net for a while, which dont_touch forbids, so the tie cells that
# placement locked in the margins are released here. No repair follows.
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                [$iterm getNet] setDoNotTouch 0
            }
        }
    }
}
set clock_bottom_layer [lindex [split $clock_layers -] 0]
lassign [split $signal_layers -] bottom_layer top_layer
set route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $reports/route_drc.rpt -verbose 1]
route_trunks_first $route_args

# ----------------------------------------------------------------------------
# Clock trunks on the clock layers
# ----------------------------------------------------------------------------

# A trunk that strays under the clock layers, where another clock net's
# via stack took its track or a pin lies near its driver, is routed again,
# a few rounds at most.
for {set round 1} {$round <= $clock_reroute_rounds} {incr round} {
    set strays [stray_trunks]
    if {![dict size $strays]} {
        break
    }
    dict for {name boxes} $strays {
        lassign [lindex $boxes 0] x y
        puts [format "clock layers: round %d, %s has %d shapes below %s, first at %.3f %.3f" \
            $round $name [llength $boxes] $clock_bottom_layer [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    }
    reroute_strays $strays $route_args
}
set stray_count [dict size [stray_trunks]]

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# ASAP7 has no diode cell, so violations are cured by metal jumpers and a
# second detailed route.
set antennas [check_antennas -report_file $reports/route_antenna.rpt]
if {$antennas > 0} {
    repair_antennas -jumper_only
    detailed_route {*}$route_args
    set antennas [check_antennas -report_file $reports/route_antenna.rpt]
}

# ----------------------------------------------------------------------------
# Router markers
# ----------------------------------------------------------------------------

set markers 0
if {[file exists $reports/route_drc.rpt]} {
    set in [open $reports/route_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $in]]
    close $in
}
set out [open $reports/route_checks.rpt w]
puts $out [format "%-22s %d" router_markers $markers]
puts $out [format "%-22s %d" antenna_nets $antennas]
puts $out [format "%-22s %d" stray_clock_trunks $stray_count]
close $out
puts [format "route: %d router markers, %d antenna violations, %d clock trunks off their layers" \
    $markers $antennas $stray_count]
if {$markers + $antennas + $stray_count > 0} {
    puts "WARNING: the routed level is not clean, see $reports/route_checks.rpt"
}

report_cell_mix route
save_checkpoint route
