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
# Port registers
# ----------------------------------------------------------------------------

# Registers that take an input or drive an output through combinational
# cells alone. Clock, scan and the ports named in skip are left out, and
# so are scan inputs of the flops.
proc port_registers {block skip} {
    set found [dict create]
    set seen [dict create]
    set queue {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}
            || [string match scan_* [$bterm getName]] || [$bterm getName] in $skip} {
            continue
        }
        lappend queue [list $net [$bterm getIoType]]
    }
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net direction
        set key "[$net getName]/$direction"
        if {[dict exists $seen $key]} {
            continue
        }
        dict set seen $key 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [$iterm getIoType] ne $direction
                || [[$iterm getMTerm] getName] in {SE SI}} {
                continue
            }
            if {[$master isSequential]} {
                dict set found [string map {\\ {}} [$inst getName]] $inst
                continue
            }
            foreach other [$inst getITerms] {
                set next [$other getNet]
                if {$next eq "NULL" || [$next getSigType] in {POWER GROUND CLOCK}} {
                    continue
                }
                if {$direction eq "INPUT" && [$other getIoType] eq "OUTPUT"} {
                    lappend queue [list $next INPUT]
                } elseif {$direction eq "OUTPUT" && [$other getIoType] eq "INPUT"} {
                    lappend queue [list $next OUTPUT]
                }
            }
        }
    }
    return $found
}

# Port registers whose clock arrives more than late after the mean at SS,
# as a dict of register name and arrival
proc late_port_registers {registers late} {
    set mean [mean_clock_arrival clk slow]
    set arrivals [dict create]
    dict for {pin time} [dict get [::clock_arrival::sinks clk] slow] {
        dict set arrivals [get_full_name $pin] $time
    }
    set found [dict create]
    dict for {name inst} $registers {
        if {[dict exists $arrivals $name/CLK] && [dict get $arrivals $name/CLK] > $mean + $late} {
            dict set found $name [format %.1f [expr {[dict get $arrivals $name/CLK] - $mean}]]
        }
    }
    return $found
}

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

# Sign-off holds the port registers within 5% of the period of the mean
# clock arrival, from which the port budgets count. Extracted wires put a
# leaf of them later than the tree's estimate did, so each leaf buffer
# that clocks a port register more than port_register_late after the mean
# takes the strongest clock buffer (port_leaf_buffer). Its nets are routed
# again with the repair's.
if {[info exists port_register_late]} {
    set port_registers [port_registers $block $port_register_skip]
    set late [late_port_registers $port_registers $port_register_late]
    set leaves [dict create]
    dict for {name offset} $late {
        set clock_net [[[dict get $port_registers $name] findITerm CLK] getNet]
        foreach iterm [$clock_net getITerms] {
            if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] ne $port_leaf_buffer} {
                dict set leaves [[$iterm getInst] getName] 1
            }
        }
    }
    foreach leaf [dict keys $leaves] {
        replace_cell [get_cells [string map {\\ {}} $leaf]] $port_leaf_buffer
    }
    puts [format "port registers: %d, %d over %.1f ps after the mean, %d leaf buffers made %s" \
        [dict size $port_registers] [dict size $late] $port_register_late [dict size $leaves] $port_leaf_buffer]
}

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
if {[info exists port_register_late]} {
    set late [late_port_registers $port_registers $port_register_limit]
    puts [format "port registers: %d over %.1f ps after the mean once routed again" [dict size $late] $port_register_limit]
    if {[dict size $late]} {
        error "port registers over $port_register_limit ps after the mean: $late"
    }
}
report_cell_mix eco
