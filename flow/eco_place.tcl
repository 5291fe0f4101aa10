# ============================================================================
# eco_place.tcl    Functional ECO: netlist, placement, clocks and scan
# ============================================================================

source flow/common.tcl
set ::clock_tree_built 1
read_db $::env(ECO_START)/final.odb
read_constraints
stage_settings place
source flow/padding.tcl
source $::env(ECO_HOOKS)

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Start
# ----------------------------------------------------------------------------

# The place, orientation, master and status of every cell of the routed
# start, for the checks below and the stage's record
proc cell_states {block} {
    set states [dict create]
    foreach inst [$block getInsts] {
        dict set states [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] \
            [[$inst getMaster] getName] [$inst getPlacementStatus]]
    }
    return $states
}

# Fill goes now and is placed again by the final stage, where the same rows
# give the same names and masters wherever no new cell stands.
set fill_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        incr fill_count
    }
}
remove_fillers
set start [cell_states $block]
puts "eco: $fill_count fill cells removed, [dict size $start] cells in the start"

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# The patched netlist, with the start's scan cells and links, replaces the
# logic of the changed cones. Cells that still serve stay as they are.
update_design_netlist $::env(ECO_NETLIST)

set new_cells {}
set new_flops {}
foreach inst [$block getInsts] {
    if {![dict exists $start [$inst getName]]} {
        lappend new_cells $inst
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend new_flops $inst
        }
    }
}
# New logic cells take one prefix, so that records and the frozen
# comparison tell them from the start's. Registers keep their names.
set count 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $new_cells] {
    if {[lsearch -exact $new_flops $inst] < 0} {
        $inst rename "eco_cell_$count"
        incr count
    }
}

set removed_cells {}
dict for {name state} $start {
    if {[$block findInst $name] eq "NULL"} {
        lappend removed_cells [list $name [lindex $state 4]]
    }
}
puts "eco: [llength $new_cells] cells new, [llength $new_flops] of them flops, [llength $removed_cells] removed"

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# New cells go inside the top region, between the channels beside the two
# inner partitions, as the fence of the first placement held them. Every
# start cell is locked while they are legalized, and gets its own status
# back after.
set fence_box [list \
    [expr {[[[$block findInst [lindex $fence_between 0]] getBBox] xMax] + round($fence_inset * $dbu)}] \
    [[$block getCoreArea] yMin] \
    [expr {[[[$block findInst [lindex $fence_between 1]] getBBox] xMin] - round($fence_inset * $dbu)}] \
    [[[$block findInst [lindex $fence_between 0]] getBBox] yMax]]
lassign $fence_box fence_x0 fence_y0 fence_x1 fence_y1

set fence [odb::dbRegion_create $block eco_region]
$fence setRegionType INCLUSIVE
odb::dbBox_create $fence $fence_x0 $fence_y0 $fence_x1 $fence_y1
set group [odb::dbGroup_create $fence eco_logic]

foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]] && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus LOCKED
    }
}

# The netlist update leaves each new cell near its loads, which for the
# register port's flops is half way to the west pins. Those start from the
# nearest point of the fence.
foreach inst $new_cells {
    $group addInst $inst
    lassign [$inst getLocation] x y
    set width  [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x [expr {min(max($x, $fence_x0), $fence_x1 - $width)}]
    set y [expr {min(max($y, $fence_y0), $fence_y1 - $height)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# The new cells are drawn together by wire length among the locked start
# cells before they are legalized, so that a cone does not stay strung
# along the edge of the fence.
global_placement -skip_nesterov_place
detailed_placement
check_placement -verbose

dict for {name state} $start {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus [lindex $state 4]
    }
}
odb::dbGroup_destroy $group
odb::dbRegion_destroy $fence

set moved 0
set outside 0
dict for {name state} $start {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [list {*}[$inst getLocation] [$inst getOrient]] ne [lrange $state 0 2]} {
        incr moved
    }
}
foreach inst $new_cells {
    set box [$inst getBBox]
    if {[$box xMin] < $fence_x0 || [$box xMax] > $fence_x1 || [$box yMin] < $fence_y0 || [$box yMax] > $fence_y1} {
        incr outside
    }
}
puts "eco: $moved start cells moved, $outside new cells outside the top region"
if {$moved > 0 || $outside > 0} {
    error "eco placement moved $moved start cells and left $outside new cells outside the top region"
}

# ----------------------------------------------------------------------------
# Clocks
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

# Leaf buffers: clock buffers that drive flop clock pins on an ungated
# branch of a port's tree
set leaves [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^BUF} [[$inst getMaster] getName]] || [dict exists $start [$inst getName]] == 0} {
        continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
        continue
    }
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && \
            [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            incr sinks
        }
    }
    if {$sinks == 0} {
        continue
    }
    lassign [clock_source $net] port gated
    if {$port ne "" && !$gated} {
        set box [$inst getBBox]
        dict lappend leaves $port [list $net [expr {([$box xMin] + [$box xMax]) / 2}] \
            [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set clock_of [dict create]
foreach flop $new_flops {
    set clock_pin [$flop findITerm CLK]
    lassign [clock_source [$clock_pin getNet]] port gated
    if {$port eq "" || $gated || ![dict exists $leaves $port]} {
        error "eco clocks: [$flop getName] is on no ungated tree ('$port', gated $gated)"
    }
    lassign [centre $flop] x y
    set best ""
    set best_distance 0
    foreach leaf [dict get $leaves $port] {
        lassign $leaf net leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    set old_net [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $best
    dict set clock_of [$flop getName] $port
    puts [format "eco clocks: %s on %s, leaf %.1f um away" [$flop getName] [$best getName] \
        [expr {$best_distance / double($dbu)}]]
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# The own chains are traced from their scan inputs, through the scan input
# pins of the flops, to their scan outputs.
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
        error "eco scan: net [$net getName] reaches [llength $found] scan inputs"
    }
    return [lindex $found 0]
}

proc trace_chain {block index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set chain {}
    while {1} {
        set load [scan_load $net]
        if {[lindex $load 0] ne "flop"} {
            if {$load ne [list port "scan_out\[$index\]"]} {
                puts "eco scan: chain $index stops at net [$net getName] after [llength $chain] flops:"
                foreach iterm [$net getITerms] {
                    puts "  [[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]"
                }
                error "eco scan: chain $index ends at '$load', not at its scan output"
            }
            return $chain
        }
        set flop [lindex $load 1]
        lappend chain $flop
        if {[llength $chain] > 100000} {
            error "eco scan: chain $index does not end"
        }
        set net [[$flop findITerm QN] getNet]
    }
}

set chains [dict create]
foreach {index clock} $scan_own_chains {
    dict set chains $index [trace_chain $block $index]
}

# Each new flop goes into the chain of its clock just ahead of the nearest
# flop of that chain, which then shifts from the new flop's output.
foreach flop [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $new_flops] {
    set port [dict get $clock_of [$flop getName]]
    lassign [centre $flop] x y
    set best ""
    set best_distance 0
    foreach {index clock} $scan_own_chains {
        if {$clock ne $port} {
            continue
        }
        foreach member [dict get $chains $index] {
            lassign [centre $member] member_x member_y
            set distance [expr {abs($member_x - $x) + abs($member_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best [list $index $member]
                set best_distance $distance
            }
        }
    }
    lassign $best index next
    set scan_input [$flop findITerm SI]
    set tie_net [$scan_input getNet]
    $scan_input disconnect
    set link [$next findITerm SI]
    set link_net [$link getNet]
    $link disconnect
    $scan_input connect $link_net
    $link connect [[$flop findITerm QN] getNet]
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] <= 1} {
        foreach iterm [$tie_net getITerms] {
            odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $tie_net
    }
    set members [dict get $chains $index]
    set position [lsearch -exact $members $next]
    dict set chains $index [linsert $members $position $flop]
}

# The chain file of the level, with the partitions' chains as the start
# wrote them
set order_in [open $::env(ECO_START)/scan_chains.tsv]
set start_rows [split [string trimright [read $order_in]] \n]
close $order_in
set own [dict keys $chains]
set order_file [open $stage_dir/scan_chains.tsv w]
puts $order_file [lindex $start_rows 0]
foreach row [lrange $start_rows 1 end] {
    if {[lindex [split $row \t] 0] ni $own} {
        puts $order_file $row
    }
}
foreach index [lsort -integer $own] {
    set chain [trace_chain $block $index]
    set position 0
    foreach flop $chain {
        puts $order_file "$index\t$position\t$position\t[string map {\\ {}} [$flop getName]]"
        incr position
    }
    puts $order_file "$index\t$position\t$position\tscan_out\[$index\]"
    puts "eco scan: chain $index holds $position flops"
}
close $order_file

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------

set out [open $reports/eco_cells.rpt w]
puts $out [format "%-22s %d" cells_new [llength [lsearch -all -inline -not [lmap inst [$block getInsts] {
    expr {[dict exists $start [$inst getName]] ? "" : [$inst getName]}}] ""]]]
puts $out [format "%-22s %d" flops_new [llength $new_flops]]
puts $out [format "%-22s %d" cells_removed [llength $removed_cells]]
puts $out [format "%-22s %d" fill_removed $fill_count]
foreach item $removed_cells {
    puts $out "removed [lindex $item 0] [lindex $item 1]"
}
foreach inst [$block getInsts] {
    if {![dict exists $start [$inst getName]]} {
        puts $out "new [$inst getName] [[$inst getMaster] getName]"
    }
}
close $out

save_checkpoint eco_place
report_cell_mix eco_place
