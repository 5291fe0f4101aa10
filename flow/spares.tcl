# ============================================================================
# spares.tcl    Spare-cell groups on a routed level
# ============================================================================

source flow/common.tcl
set ::clock_tree_built 1
read_db $::env(SPARE_START)
read_constraints
stage_settings place
stage_settings spares
source flow/padding.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
    return [expr {round($value * $::dbu)}]
}

# ----------------------------------------------------------------------------
# Start
# ----------------------------------------------------------------------------

# The start is the routed level before fill, so every free site is open and
# no filler has to go.
set start [dict create]
set fill_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        incr fill_count
    }
    dict set start [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] \
        [[$inst getMaster] getName] [$inst getPlacementStatus]]
}
if {$fill_count > 0} {
    error "spares: the start holds $fill_count fill cells"
}
puts "spares: [dict size $start] cells in the start"

file copy -force [file join [file dirname $::env(SPARE_START)] scan_chains.tsv] $stage_dir/scan_chains.tsv

# ----------------------------------------------------------------------------
# Area and keep-outs
# ----------------------------------------------------------------------------

# The partition takes its whole core. The top takes its top region, the
# fence of the first placement, since channels and corridor hold repeaters
# only.
set core [$block getCoreArea]
if {[info exists fence_between]} {
    lassign $fence_between west east
    set area [list [expr {[[[$block findInst $west] getBBox] xMax] + [um $fence_inset]}] [$core yMin] \
        [expr {[[[$block findInst $east] getBBox] xMin] - [um $fence_inset]}] \
        [[[$block findInst $west] getBBox] yMax]]
} else {
    set area [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
}
lassign $area area_x0 area_y0 area_x1 area_y1

# Every SRAM in the area keeps its halo, and the strip along its pin edge
# stays free for the hold buffers of its inputs.
set keepouts {}
set halo  [um $spare_macro_halo]
set strip [um $spare_hold_strip]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMax] <= $area_x0 || [$box xMin] >= $area_x1 || [$box yMax] <= $area_y0 || [$box yMin] >= $area_y1} {
        continue
    }
    set pins_x 0
    set pins 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set pin_box [$iterm getBBox]
        incr pins_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        incr pins
    }
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    if {$pins == 0} {
        continue
    }
    if {$pins_x / $pins < ([$box xMin] + [$box xMax]) / 2} {
        lappend keepouts [list [expr {[$box xMin] - $strip}] [expr {[$box yMin] - $halo}] \
            [$box xMin] [expr {[$box yMax] + $halo}]]
    } else {
        lappend keepouts [list [$box xMax] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $strip}] [expr {[$box yMax] + $halo}]]
    }
}
puts "spares: area [expr {($area_x1 - $area_x0) / double($dbu)}] x [expr {($area_y1 - $area_y0) / double($dbu)}] um,\
    [llength $keepouts] keep-out boxes"

# ----------------------------------------------------------------------------
# Group cells
# ----------------------------------------------------------------------------

# Each input is tied to the value at which its gate passes its other
# inputs: NAND inputs and the AND inputs of an AOI high, the rest low. A
# fix can then take one input of a gate and leave the others tied. The
# scan flops' D, SI, SE and clock go low, so the tree stays as it is and
# the flops stay off the chains until a fix takes them.
set tie_high_pins {
    NAND2x1_ASAP7_75t_R {A B}
    AOI21x1_ASAP7_75t_R {A1 A2}
    OAI21x1_ASAP7_75t_R {B}
}

set group_cells {}
set group_width 0
foreach {role count master_name} $spare_cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "spares: no master $master_name"
    }
    for {set index 0} {$index < $count} {incr index} {
        lappend group_cells [list [expr {$count > 1 ? "$role$index" : $role}] $master]
        incr group_width [$master getWidth]
    }
}

# A group is laid out in a block of rows a little wider than the lanes
# between SRAM hold strips are narrow, and the legalizer then finds free
# sites near it.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set block_width  [um 3.24]
set block_rows   8
set block_height [expr {$block_rows * $row_height}]

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------

proc overlaps {box boxes} {
    lassign $box x0 y0 x1 y1
    foreach other $boxes {
        lassign $other ox0 oy0 ox1 oy1
        if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
            return 1
        }
    }
    return 0
}

proc allowed {x y} {
    set half_width  [expr {$::block_width / 2}]
    set half_height [expr {$::block_height / 2}]
    set box [list [expr {$x - $half_width}] [expr {$y - $half_height}] [expr {$x + $half_width}] [expr {$y + $half_height}]]
    if {[lindex $box 0] < $::area_x0 || [lindex $box 1] < $::area_y0 || [lindex $box 2] > $::area_x1 || [lindex $box 3] > $::area_y1} {
        return 0
    }
    return [expr {![overlaps $box $::keepouts]}]
}

# Nearest place for a group block, searched in rings of one row height,
# within one pitch of the grid point
proc nearest_allowed {x y} {
    if {[allowed $x $y]} {
        return [list $x $y]
    }
    set step  $::row_height
    set reach [um $::spare_pitch]
    for {set ring $step} {$ring <= $reach} {incr ring $step} {
        set best ""
        set best_distance 0
        for {set offset [expr {-$ring}]} {$offset <= $ring} {incr offset $step} {
            foreach {dx dy} [list $offset [expr {-$ring}] $offset $ring [expr {-$ring}] $offset $ring $offset] {
                set candidate_x [expr {$x + $dx}]
                set candidate_y [expr {$y + $dy}]
                if {[allowed $candidate_x $candidate_y]} {
                    set distance [expr {abs($dx) + abs($dy)}]
                    if {$best eq "" || $distance < $best_distance} {
                        set best [list $candidate_x $candidate_y]
                        set best_distance $distance
                    }
                }
            }
        }
        if {$best ne ""} {
            return $best
        }
    }
    return ""
}

# A regular grid of at most the pitch in each direction. A point on an
# SRAM moves to the nearest allowed place, and one that lands within half
# a pitch of a group already taken is dropped, so the pin channels between
# SRAM columns carry one column of groups.
set columns [expr {int(ceil(($area_x1 - $area_x0) / double([um $spare_pitch])))}]
set rows    [expr {int(ceil(($area_y1 - $area_y0) / double([um $spare_pitch])))}]
set pitch_x [expr {($area_x1 - $area_x0) / double($columns)}]
set pitch_y [expr {($area_y1 - $area_y0) / double($rows)}]
set half_x  [expr {$pitch_x / 2}]
set half_y  [expr {$pitch_y / 2}]
set sites {}
set dropped 0
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {round($area_x0 + ($column + 0.5) * $pitch_x)}]
        set y [expr {round($area_y0 + ($row + 0.5) * $pitch_y)}]
        set place [nearest_allowed $x $y]
        if {$place eq ""} {
            incr dropped
            continue
        }
        lassign $place place_x place_y
        set taken 0
        foreach site $sites {
            if {abs([lindex $site 0] - $place_x) < $half_x && abs([lindex $site 1] - $place_y) < $half_y} {
                set taken 1
                break
            }
        }
        if {$taken} {
            incr dropped
        } else {
            lappend sites $place
        }
    }
}
puts [format "spares: grid %d x %d at %.2f x %.2f um, %d groups, %d points dropped" $columns $rows \
    [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}] [llength $sites] $dropped]

# Logic that a known fix will take gets a group at its centre unless one
# already stands near enough
if {[info exists spare_near]} {
    foreach {label patterns} $spare_near {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach inst [$block getInsts] {
            set name [string map {\\ {}} [$inst getName]]
            foreach pattern $patterns {
                if {[string match $pattern $name]} {
                    set box [$inst getBBox]
                    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
                    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
                    incr count
                    break
                }
            }
        }
        if {$count == 0} {
            error "spares: no cell of $label matches $patterns"
        }
        set centre_x [expr {$sum_x / $count}]
        set centre_y [expr {$sum_y / $count}]
        set nearest ""
        foreach site $sites {
            set distance [expr {abs([lindex $site 0] - $centre_x) + abs([lindex $site 1] - $centre_y)}]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
            }
        }
        if {$nearest ne "" && $nearest <= [um [expr {$spare_near_bound - $spare_allowance}]]} {
            puts [format "spares: %s (%d cells) has a group %.1f um from its centre" $label $count [expr {$nearest / double($dbu)}]]
            continue
        }
        set place [nearest_allowed $centre_x $centre_y]
        if {$place eq ""} {
            error "spares: no allowed place near $label"
        }
        lappend sites $place
        puts [format "spares: %s (%d cells) gets a group of its own at %.1f %.1f um" $label $count \
            [expr {[lindex $place 0] / double($dbu)}] [expr {[lindex $place 1] / double($dbu)}]]
    }
}

# ----------------------------------------------------------------------------
# Cells and ties
# ----------------------------------------------------------------------------

set spares {}
set group 0
foreach site $sites {
    lassign $site centre_x centre_y
    set prefix [format "spare_g%02d" $group]
    set low  [odb::dbNet_create $block "${prefix}_low"]
    set high [odb::dbNet_create $block "${prefix}_high"]

    # Widest first, row by row from the south-west corner of the block
    set x0 [expr {$centre_x - $block_width / 2}]
    set y  [expr {$centre_y - $block_height / 2}]
    set x  $x0
    foreach cell [lsort -decreasing -command {apply {{a b} {
        expr {[[lindex $a 1] getWidth] - [[lindex $b 1] getWidth]}}}} $group_cells] {
        lassign $cell role master
        set inst [odb::dbInst_create $block $master "${prefix}_$role"]
        if {$x + [$master getWidth] > $x0 + $block_width} {
            set x $x0
            incr y $row_height
        }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr x [$master getWidth]
        lappend spares $inst

        set master_name [$master getName]
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            set iterm [$inst findITerm [$mterm getName]]
            if {[$mterm getIoType] eq "OUTPUT"} {
                if {[string match TIEHI* $master_name]} {
                    $iterm connect $high
                } elseif {[string match TIELO* $master_name]} {
                    $iterm connect $low
                }
                continue
            }
            if {[dict exists $tie_high_pins $master_name] && [$mterm getName] in [dict get $tie_high_pins $master_name]} {
                $iterm connect $high
            } else {
                $iterm connect $low
            }
        }
    }
    incr group
}

# ----------------------------------------------------------------------------
# Places of the group cells
# ----------------------------------------------------------------------------

# A flop with its padding needs 27 free sites in a row, which are rare in
# the dense lanes of the pin channels. Each cell, the widest first, gets
# the nearest free gap to its group's grid point ahead of the legalizer,
# which would otherwise leave a flop in the first gap it finds, up to
# 50 um away, and push a whole group some 5 um aside in a dense corner.
# The search looks 11 um up and down and 8 um aside first, then twice and
# four times as far.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_x0     [$core xMin]
set row_y0     [$core yMin]
set occupied [dict create]
foreach inst [$block getInsts] {
    if {[lsearch -exact $spares $inst] >= 0} {
        continue
    }
    set box [$inst getBBox]
    for {set row [expr {([$box yMin] - $row_y0) / $row_height}]} \
        {$row * $row_height + $row_y0 < [$box yMax]} {incr row} {
        dict lappend occupied $row [list [$box xMin] [$box xMax]]
    }
}

proc free_gap {centre_x centre_y width rows reach_um} {
    set margin [expr {2 * $::site_width}]
    set need   [expr {$width + 2 * $margin}]
    set reach  [um $reach_um]
    set best ""
    set best_distance 0
    set centre_row [expr {($centre_y - $::row_y0) / $::row_height}]
    for {set offset -$rows} {$offset <= $rows} {incr offset} {
        set row [expr {$centre_row + $offset}]
        set y [expr {$row * $::row_height + $::row_y0}]
        set intervals [lsort -integer -index 0 [expr {[dict exists $::occupied $row] ? [dict get $::occupied $row] : {}}]]
        set free_x [expr {$centre_x - $reach}]
        foreach interval [concat $intervals [list [list [expr {$centre_x + $reach}] [expr {$centre_x + $reach}]]]] {
            lassign $interval start end
            if {$start - $free_x >= $need} {
                set x [expr {min(max($centre_x - $width / 2, $free_x + $margin), $start - $margin - $width)}]
                set x [expr {$::row_x0 + (($x - $::row_x0 + $::site_width - 1) / $::site_width) * $::site_width}]
                set box [list $x $y [expr {$x + $width}] [expr {$y + $::row_height}]]
                if {$x + $width <= $start - $margin && $x >= $centre_x - $reach && $x + $width <= $centre_x + $reach && \
                    [allowed_box $box]} {
                    set distance [expr {abs($x + $width / 2 - $centre_x) + abs($y - $centre_y)}]
                    if {$best eq "" || $distance < $best_distance} {
                        set best [list $x $y]
                        set best_distance $distance
                    }
                }
            }
            set free_x [expr {max($free_x, $end)}]
        }
    }
    return $best
}

proc allowed_box {box} {
    lassign $box x0 y0 x1 y1
    if {$x0 < $::area_x0 || $y0 < $::area_y0 || $x1 > $::area_x1 || $y1 > $::area_y1} {
        return 0
    }
    return [expr {![overlaps $box $::keepouts]}]
}

set group 0
foreach site $sites {
    lassign $site centre_x centre_y
    foreach inst $spares {
        if {![string match [format "spare_g%02d_*" $group] [$inst getName]]} {
            continue
        }
        set width [[$inst getMaster] getWidth]
        set place [free_gap $centre_x $centre_y $width 40 8.0]
        if {$place eq ""} {
            set place [free_gap $centre_x $centre_y $width 80 16.0]
        }
        if {$place eq ""} {
            set place [free_gap $centre_x $centre_y $width 160 16.0]
        }
        if {$place eq ""} {
            puts "spares: no free gap near the group for [$inst getName]"
            continue
        }
        $inst setLocation {*}$place
        set row [expr {([lindex $place 1] - $row_y0) / $row_height}]
        dict lappend occupied $row [list [expr {[lindex $place 0] - 2 * $site_width}] \
            [expr {[lindex $place 0] + $width + 2 * $site_width}]]
    }
    incr group
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

# Start cells are locked, and the keep-outs and everything outside the area
# are blocked, while the spares take free sites near their blocks.
foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]] && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus LOCKED
    }
}
set blockages {}
foreach box [concat $keepouts [list \
        [list [$core xMin] [$core yMin] $area_x0 [$core yMax]] \
        [list $area_x1 [$core yMin] [$core xMax] [$core yMax]] \
        [list $area_x0 $area_y1 $area_x1 [$core yMax]]]] {
    lassign $box x0 y0 x1 y1
    set x0 [expr {max($x0, [$core xMin])}]
    set y0 [expr {max($y0, [$core yMin])}]
    set x1 [expr {min($x1, [$core xMax])}]
    set y1 [expr {min($y1, [$core yMax])}]
    if {$x1 > $x0 && $y1 > $y0} {
        lappend blockages [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
    }
}

# The check runs once the blockages are gone, since start cells stand in
# the hold strips.
detailed_placement
foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
}
check_placement -verbose
dict for {name state} $start {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus [lindex $state 4]
    }
}

# ----------------------------------------------------------------------------
# Checks and record
# ----------------------------------------------------------------------------

set moved 0
dict for {name state} $start {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]] ne [lrange $state 0 3]} {
        incr moved
    }
}
set misplaced 0
foreach inst $spares {
    $inst setDoNotTouch 1
    set box [$inst getBBox]
    set cell_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$box xMin] < $area_x0 || [$box xMax] > $area_x1 || [$box yMin] < $area_y0 || [$box yMax] > $area_y1 || \
        [overlaps $cell_box $keepouts]} {
        puts "spares: [$inst getName] at [$inst getLocation] is outside the allowed area"
        incr misplaced
    }
}
puts "spares: [llength $spares] cells in [llength $sites] groups, $moved start cells moved or changed, $misplaced misplaced"
if {$moved > 0 || $misplaced > 0} {
    error "spares: $moved start cells moved or changed, $misplaced spares misplaced"
}

set out [open $reports/spare_cells.rpt w]
puts $out [format "%-22s %d" groups [llength $sites]]
puts $out [format "%-22s %d" spare_cells [llength $spares]]
puts $out [format "%-22s %d" start_cells [dict size $start]]
puts $out [format "%-22s %.2f" grid_pitch_x_um [expr {$pitch_x / $dbu}]]
puts $out [format "%-22s %.2f" grid_pitch_y_um [expr {$pitch_y / $dbu}]]
set group 0
foreach site $sites {
    set prefix [format "spare_g%02d" $group]
    set sum_x 0
    set sum_y 0
    set shift 0
    set count 0
    foreach inst $spares {
        if {[string match ${prefix}_* [$inst getName]]} {
            set box [$inst getBBox]
            incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
            incr count
        }
    }
    set centre_x [expr {$sum_x / double($count)}]
    set centre_y [expr {$sum_y / double($count)}]
    puts $out [format "group %s %.2f %.2f target %.2f %.2f" $prefix [expr {$centre_x / $dbu}] [expr {$centre_y / $dbu}] \
        [expr {[lindex $site 0] / double($dbu)}] [expr {[lindex $site 1] / double($dbu)}]]
    incr group
}
close $out

save_checkpoint spares
report_cell_mix spares
