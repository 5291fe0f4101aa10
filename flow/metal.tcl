# ============================================================================
# metal.tcl    Metal-only ECO on the spare cells of the final top
# ============================================================================

# Starts from the final database of release 1.2, fill included, named by
# METAL_START. Only connections change: spare inputs leave their tie nets,
# spare outputs are connected, the used spare flops join a clk leaf net and
# a scan chain. No cell is added, removed, moved or resized, and no fill is
# touched. Every net whose pins did not change is held under dont_touch,
# so the router neither moves nor rips it, and only the changed nets are
# routed.

source flow/common.tcl
set ::clock_tree_built 1
read_db $::env(METAL_START)
read_constraints
stage_settings place
stage_settings route
stage_settings metal
source flow/clock_report.tcl
source flow/parasitics.tcl

set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Start
# ----------------------------------------------------------------------------

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "metal: no instance $name in the start"
    }
    return $inst
}

# Pins of a net, as a sorted list of instance/pin and port names
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins "port:[$bterm getName]"
    }
    return [lsort $pins]
}

proc cell_states {block} {
    set states [dict create]
    foreach inst [$block getInsts] {
        dict set states [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] \
            [[$inst getMaster] getName] [$inst getPlacementStatus]]
    }
    return $states
}

set start_cells [cell_states $block]
set start_pins [dict create]
foreach net [$block getNets] {
    dict set start_pins [$net getName] [net_pins $net]
}

# The start nets must be those that the mapping was read from
foreach {name driver pin} $metal_start_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "metal: the start has no net $name"
    }
    set found 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getInst] getName] eq $driver && [[$iterm getMTerm] getName] eq $pin} {
            set found 1
        }
    }
    if {!$found} {
        error "metal: net $name of the start is not driven by $driver/$pin"
    }
}

# ----------------------------------------------------------------------------
# Rewiring
# ----------------------------------------------------------------------------

proc spare_only {inst} {
    if {![string match spare_* [$inst getName]] && [$inst getName] ni $::metal_start_cells} {
        error "metal: [$inst getName] is neither a spare cell nor a start cell of the mapping"
    }
}

# Moves a pin onto a net. The spare cells and some start nets stand under
# dont_touch, which is lifted for the move and set again after it.
proc connect_pin {iterm net} {
    set inst [$iterm getInst]
    set old [$iterm getNet]
    set held {}
    foreach object [list $inst $old $net] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend held $object
        }
    }
    $iterm disconnect
    $iterm connect $net
    foreach object $held {
        $object setDoNotTouch 1
    }
}

proc rewire {inst_name pin net_name} {
    set inst [find_inst $inst_name]
    spare_only $inst
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "metal: $inst_name has no pin $pin"
    }
    set net [$::block findNet $net_name]
    if {$net eq "NULL"} {
        if {![string match metal_* $net_name]} {
            error "metal: net $net_name is neither in the start nor a new metal_ net"
        }
        set net [odb::dbNet_create $::block $net_name]
        $net setSigType SIGNAL
    }
    connect_pin $iterm $net
}

foreach {inst pin net} $metal_connections {
    rewire $inst $pin $net
}

# ----------------------------------------------------------------------------
# Clocks of the used spare flops
# ----------------------------------------------------------------------------

# The clock port behind a net, through repeaters, and whether a clock gate
# stands on the way
proc clock_source {net} {
    set gated 0
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [list [$bterm getName] $gated]
        }
        set next NULL
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master]} {
                set gated 1
                set next [[$inst findITerm CLK] getNet]
            } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
                set next [[$inst findITerm A] getNet]
            }
        }
        set net $next
    }
    return [list "" 0]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Leaf nets of clk: clock nets that reach scan flop clock pins, with no
# clock gate between them and the port
set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set sinks 0
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && \
                  [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            incr sinks
        }
    }
    if {$sinks == 0 || $driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
        continue
    }
    lassign [clock_source $net] port gated
    if {$port eq "clk" && !$gated} {
        lappend leaves [list $net {*}[centre $driver]]
    }
}
puts "metal clocks: [llength $leaves] ungated leaf nets of clk"

set clock_rows {}
foreach name $metal_flops {
    set flop [find_inst $name]
    lassign [centre $flop] x y
    set best ""
    foreach leaf $leaves {
        lassign $leaf net leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    connect_pin [$flop findITerm CLK] $best
    lappend clock_rows [format "%s %s %.2f" $name [$best getName] [expr {$best_distance / double($dbu)}]]
    puts [format "metal clocks: %s on %s, leaf buffer %.1f um away" $name [$best getName] \
        [expr {$best_distance / double($dbu)}]]
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

proc scan_load {net} {
    set found {}
    set queue [list $net]
    set seen [dict create]
    while {[llength $queue] && [dict size $seen] < 256} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                lappend queue [[$inst findITerm Y] getNet]
            }
        }
    }
    if {[llength $found] > 1} {
        error "metal scan: net [$net getName] reaches [llength $found] scan inputs"
    }
    return [lindex $found 0]
}

proc trace_chain {index} {
    set net [[$::block findBTerm "scan_in\[$index\]"] getNet]
    set chain {}
    while {1} {
        set load [scan_load $net]
        if {[lindex $load 0] ne "flop"} {
            if {$load ne [list port "scan_out\[$index\]"]} {
                error "metal scan: chain $index ends at '$load', not at its scan output"
            }
            return $chain
        }
        set flop [lindex $load 1]
        lappend chain $flop
        if {[llength $chain] > 100000} {
            error "metal scan: chain $index does not end"
        }
        set net [[$flop findITerm QN] getNet]
    }
}

set chains [dict create]
set start_lengths [dict create]
foreach index $metal_scan_chains {
    dict set chains $index [trace_chain $index]
    dict set start_lengths $index [llength [dict get $chains $index]]
}

# Each used flop goes into the nearest chain just ahead of its nearest
# member, which then shifts from the flop's output. The flop takes the
# scan enable net of that member. Its tie nets keep their tie cells.
set scan_rows {}
foreach name $metal_flops {
    set flop [find_inst $name]
    lassign [centre $flop] x y
    set best ""
    dict for {index members} $chains {
        foreach member $members {
            if {$member eq $flop} {
                continue
            }
            lassign [centre $member] member_x member_y
            set distance [expr {abs($member_x - $x) + abs($member_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best [list $index $member]
                set best_distance $distance
            }
        }
    }
    lassign $best index next
    set link [$next findITerm SI]
    set link_net [$link getNet]
    connect_pin [$flop findITerm SI] $link_net
    connect_pin $link [[$flop findITerm QN] getNet]
    connect_pin [$flop findITerm SE] [[$next findITerm SE] getNet]
    set members [dict get $chains $index]
    dict set chains $index [linsert $members [lsearch -exact $members $next] $flop]
    lappend scan_rows "$name chain $index ahead of [string map {\\ {}} [$next getName]]"
    puts "metal scan: $name into chain $index ahead of [$next getName]"
}

# The chain file: the start's rows of every other chain, and the changed
# chains traced again
set order_in [open [file dirname $::env(METAL_START)]/scan_chains.tsv]
set start_rows [split [string trimright [read $order_in]] \n]
close $order_in
set order_file [open $stage_dir/scan_chains.tsv w]
puts $order_file [lindex $start_rows 0]
foreach row [lrange $start_rows 1 end] {
    if {[lindex [split $row \t] 0] ni $metal_scan_chains} {
        puts $order_file $row
    }
}
foreach index $metal_scan_chains {
    set chain [trace_chain $index]
    set position 0
    foreach flop $chain {
        puts $order_file "$index\t$position\t$position\t[string map {\\ {}} [$flop getName]]"
        incr position
    }
    puts $order_file "$index\t$position\t$position\tscan_out\[$index\]"
    puts "metal scan: chain $index holds $position flops, [dict get $start_lengths $index] at the start"
}
close $order_file

# ----------------------------------------------------------------------------
# Changed nets, and the cells left as they were
# ----------------------------------------------------------------------------

set changed {}
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [net_pins $net]} {
        lappend changed $net
    }
}
set changed_names [lsort [lmap net $changed {$net getName}]]

set cells_changed 0
set now [cell_states $block]
if {[dict size $now] != [dict size $start_cells]} {
    incr cells_changed [expr {abs([dict size $now] - [dict size $start_cells])}]
}
dict for {name state} $start_cells {
    if {![dict exists $now $name] || [dict get $now $name] ne $state} {
        incr cells_changed
    }
}
if {$cells_changed > 0} {
    error "metal: $cells_changed cells added, removed, moved or changed"
}

# ----------------------------------------------------------------------------
# Routing of the changed nets alone
# ----------------------------------------------------------------------------

# Every other net is held under dont_touch, which the router keeps as it
# lies; the start's own dont_touch nets are restored after.
set held 0
set start_dont_touch {}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        lappend start_dont_touch $net
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [lsearch -exact $changed $net] >= 0} {
        continue
    }
    $net setDoNotTouch 1
    incr held
}
foreach net $changed {
    $net setDoNotTouch 0
}
puts "metal route: [llength $changed] changed nets, $held held"

lassign [split $signal_layers -] bottom_layer top_layer
set route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $reports/metal_route_drc.rpt -verbose 1]

global_route -start_incremental
foreach net $changed {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route {*}$route_args

foreach net [$block getNets] {
    $net setDoNotTouch 0
}
foreach net $start_dont_touch {
    $net setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# Checks and record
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

set markers [count_markers $reports/metal_route_drc.rpt]
set antennas [check_antennas -report_file $reports/metal_route_antenna.rpt]
set open_nets 0
foreach net $changed {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        incr open_nets
        puts "metal route: [$net getName] has no wires"
    }
}

set out [open $reports/metal_nets.rpt w]
puts $out "# Nets whose pins the metal stage changed, one a line"
foreach name $changed_names {
    puts $out $name
}
close $out

set out [open $reports/metal_rewire.rpt w]
puts $out [format "%-22s %d" nets_changed [llength $changed]]
puts $out [format "%-22s %d" nets_new [llength [lsearch -all -inline $changed_names metal_*]]]
puts $out [format "%-22s %d" nets_held $held]
puts $out [format "%-22s %d" cells_changed $cells_changed]
foreach row $clock_rows {
    puts $out "clock $row"
}
foreach row $scan_rows {
    puts $out "scan $row"
}
close $out

set out [open $reports/route_checks.rpt w]
puts $out [format "%-22s %d" router_markers $markers]
puts $out [format "%-22s %d" antenna_nets $antennas]
puts $out [format "%-22s %d" changed_nets [llength $changed]]
puts $out [format "%-22s %d" changed_nets_open $open_nets]
close $out
puts [format "metal route: %d router markers, %d antenna violations, %d changed nets without wires" \
    $markers $antennas $open_nets]
if {$markers + $antennas + $open_nets > 0} {
    error "metal route left $markers router markers, $antennas antenna violations and $open_nets open nets"
}

save_checkpoint metal
read_routed_parasitics $stage_dir/metal.def metal
report_stage_timing metal
report_clock_tree_figures metal
report_cell_mix metal
