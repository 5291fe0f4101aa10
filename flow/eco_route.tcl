# ============================================================================
# eco_route.tcl    Functional ECO: routing and repair of the changed nets
# ============================================================================

source flow/common.tcl
set ::clock_tree_built 1
open_checkpoint eco_place
stage_settings route
stage_settings eco
stage_settings eco_route
source flow/padding.tcl
source flow/clock_report.tcl
source flow/parasitics.tcl

set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Cells of the start
# ----------------------------------------------------------------------------

# The placement stage listed the new cells. Every other cell is the start's
# and stays where it is, with its size.
set new_names [dict create]
set record [open $reports/eco_cells.rpt]
foreach line [split [read $record] \n] {
    set fields [split $line " "]
    if {[lindex $fields 0] eq "new"} {
        dict set new_names [lindex $fields 1] 1
    }
}
close $record

set start_names [dict create]
foreach inst [$block getInsts] {
    if {![dict exists $new_names [$inst getName]]} {
        dict set start_names [$inst getName] 1
    }
}

proc start_cell {inst} {
    return [dict exists $::start_names [$inst getName]]
}

proc cell_states {block} {
    set states [dict create]
    foreach inst [$block getInsts] {
        dict set states [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    }
    return $states
}

# Nets with a pin on a new cell, which the router wires again
proc changed_nets {block} {
    set nets [dict create]
    foreach inst [$block getInsts] {
        if {[start_cell $inst]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set nets [$net getName] $net
            }
        }
    }
    return $nets
}

proc route_changed {nets route_args} {
    global_route -start_incremental
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route {*}$route_args
}

proc count_markers {path} {
    if {![file exists $path]} {
        return 0
    }
    set in [open $path]
    set markers [regexp -all -line {^\s*violation type:} [read $in]]
    close $in
    return $markers
}

lassign [split $signal_layers -] bottom_layer top_layer
set route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $reports/eco_route_drc.rpt -verbose 1]

# ----------------------------------------------------------------------------
# First route
# ----------------------------------------------------------------------------

set first_nets [changed_nets $block]
route_changed $first_nets $route_args
puts "eco route: [dict size $first_nets] nets routed"
save_checkpoint eco_route
read_routed_parasitics $stage_dir/eco_route.def eco_first
report_stage_timing eco_first

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Only the new cells and the nets that touch them may change. Start cells
# and their other nets are held, so that repair adds repeaters and sizes
# new cells alone. Start cells are locked while the new ones are
# legalized, and get their own status back after.
set held 0
foreach inst [$block getInsts] {
    if {[start_cell $inst]} {
        $inst setDoNotTouch 1
        incr held
    }
}
foreach net [$block getNets] {
    if {![dict exists $first_nets [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
        $net setDoNotTouch 1
    }
}
set before [cell_states $block]

global_route -start_incremental

# Inputs that the start left unread get the buffer at the pin that every
# other switching input has, so that repair can drive their long wires.
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || ![dict exists $first_nets [$net getName]]} {
        continue
    }
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        continue
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] "eco_input_$port_buffers"]
    set inner [odb::dbNet_create $block "eco_input_net_$port_buffers"]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
    set box [$bterm getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    dict set first_nets [$inner getName] $inner
    incr port_buffers
}
puts "eco repair: $port_buffers input ports buffered"

repair_design
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup -setup_margin $eco_setup_margin

# Repair shifts a few start cells by a site to make room for its buffers.
# They go back to their places before the new cells are legalized.
set status [dict create]
set returned 0
foreach inst [$block getInsts] {
    if {[start_cell $inst] && ![[$inst getMaster] isBlock]} {
        set state [dict get $before [$inst getName]]
        if {[list {*}[$inst getLocation] [$inst getOrient]] ne [lrange $state 0 2]} {
            $inst setLocation {*}[lrange $state 0 1]
            $inst setOrient [lindex $state 2]
            incr returned
        }
        dict set status [$inst getName] [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}
puts "eco repair: $returned start cells put back in their places"

detailed_placement
dict for {name state} $status {
    [$block findInst $name] setPlacementStatus $state
}
check_placement -verbose

# Repair cells are named as ECO cells, so that the record and the frozen
# comparison tell them from the start's
set repair_cells 0
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        $inst rename "eco_repair_$repair_cells"
        incr repair_cells
    }
}

set moved 0
set resized 0
dict for {name state} $before {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![start_cell $inst]} {
        continue
    }
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [lrange $state 0 2]} {
        incr moved
        puts "eco repair: start cell $name moved from [lrange $state 0 2] to [$inst getLocation] [$inst getOrient]"
    }
    if {[[$inst getMaster] getName] ne [lindex $state 3]} {
        incr resized
    }
}
puts "eco repair: $repair_cells cells added, $moved start cells moved, $resized resized"
if {$moved > 0 || $resized > 0} {
    error "eco repair moved $moved and resized $resized start cells"
}

foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}

set nets [changed_nets $block]
dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route {*}$route_args

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

set markers [count_markers $reports/eco_route_drc.rpt]
set antennas [check_antennas -report_file $reports/eco_route_antenna.rpt]
if {$antennas > 0} {
    repair_antennas -jumper_only
    detailed_route {*}$route_args
    set markers [count_markers $reports/eco_route_drc.rpt]
    set antennas [check_antennas -report_file $reports/eco_route_antenna.rpt]
}
set new_count 0
foreach inst [$block getInsts] {
    if {![start_cell $inst]} {
        incr new_count
    }
}
set out [open $reports/route_checks.rpt w]
puts $out [format "%-22s %d" router_markers $markers]
puts $out [format "%-22s %d" antenna_nets $antennas]
puts $out [format "%-22s %d" eco_nets [dict size $nets]]
puts $out [format "%-22s %d" eco_cells $new_count]
puts $out [format "%-22s %d" eco_repair_cells $repair_cells]
close $out
puts [format "eco route: %d router markers, %d antenna violations, %d nets routed again, %d new cells" \
    $markers $antennas [dict size $nets] $new_count]
if {$markers + $antennas > 0} {
    error "eco route left $markers router markers and $antennas antenna violations"
}

save_checkpoint eco_route
read_routed_parasitics $stage_dir/eco_route.def eco_repaired
report_stage_timing eco_repaired
report_clock_tree_figures eco_route
report_cell_mix eco_route
