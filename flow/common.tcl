# ============================================================================
# common.tcl    Libraries, corners and checkpoints of every stage
# ============================================================================

set level     $::env(LEVEL)
set top       $::env(TOP)
set stage_dir $::env(STAGE_DIR)
set reports   $::env(REPORT_DIR)
set platform  $::env(PLATFORM_DIR)

# Settings of the layout tool's own that no OpenROAD command takes
source $::env(LAYOUT_HOOKS)

# ----------------------------------------------------------------------------
# Technology, cells and macros
# ----------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
    read_lef $lef
}

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# Setup is judged at SS and hold at FF. The SRAMs have a typical view only,
# which serves both corners under its own derate. A hardened block has a
# view of its own at each corner.
define_corners slow fast
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS) $::env(BLOCK_SLOW_LIBS)] {
    read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS) $::env(BLOCK_FAST_LIBS)] {
    read_liberty -corner fast $lib
}

# ----------------------------------------------------------------------------
# Stage start and end
# ----------------------------------------------------------------------------

proc read_constraints {} {
    set ::env(MODE) func
    read_sdc $::env(SDC_FILE)

    # The scan enable stays free in the layout, so that its tree is built
    # and repaired like any other input.
    unset_case_analysis [get_ports scan_en]

    # Sign-off holds the scan enable steady in both modes. Where it crosses
    # the die from the west edge, as at the top, its paths are bounded by
    # the shift period rather than by one main cycle.
    if {$::env(SCAN_ENABLE_MAX_DELAY) ne ""} {
        set_max_delay $::env(SCAN_ENABLE_MAX_DELAY) -from [get_ports scan_en]
    }

    source $::platform/setRC.tcl
    set_dont_use $::env(LAYOUT_DONT_USE)
}

proc open_checkpoint {stage} {
    read_db $::stage_dir/$stage.odb
    read_constraints
}

proc save_checkpoint {stage} {
    write_db $::stage_dir/$stage.odb
    write_def $::stage_dir/$stage.def
}

proc stage_settings {stage} {
    uplevel #0 [list source flow/$::level/$stage.tcl]
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Cell count, threshold flavours and utilization of the standard cells over
# the core less macros. Taps and fill are not counted as cells.
proc report_cell_mix {stage} {
    set block [ord::get_db_block]
    set cells 0
    set cell_area 0.0
    set macro_area 0.0
    set ties 0
    array set flavour {L 0 R 0 SL 0 other 0}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE CORE_SPACER}} {
            continue
        }
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[string match TIE* [$master getName]]} {
            incr ties
        }
        if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
            incr flavour($vt)
        } else {
            incr flavour(other)
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / 1.0e6}]
    set free_area [expr {$core_area - $macro_area}]
    set slvt_share [expr {$cells ? 100.0 * $flavour(SL) / $cells : 0.0}]
    set lines [list \
        [format "%-22s %s" stage $stage] \
        [format "%-22s %d" cells $cells] \
        [format "%-22s %d" tie_cells $ties] \
        [format "%-22s %d" cells_lvt $flavour(L)] \
        [format "%-22s %d" cells_rvt $flavour(R)] \
        [format "%-22s %d" cells_slvt $flavour(SL)] \
        [format "%-22s %.1f" slvt_share_pct $slvt_share] \
        [format "%-22s %.1f" cell_area_um2 $cell_area] \
        [format "%-22s %.1f" macro_area_um2 $macro_area] \
        [format "%-22s %.1f" core_area_um2 $core_area] \
        [format "%-22s %.1f" utilization_pct [expr {$free_area > 0 ? 100.0 * $cell_area / $free_area : 0.0}]]]
    set out [open $::reports/${stage}_cells.rpt w]
    puts $out [join $lines \n]
    close $out
    puts [join $lines \n]
    if {$slvt_share > 28.0} {
        puts "WARNING: SLVT share $slvt_share% is over the 28% leakage budget"
    }
}

# Setup at SS and hold at FF, with the worst paths
proc report_stage_timing {stage} {
    set lines [list \
        [format "%-22s %.1f" setup_wns_ps [worst_slack -max -corner slow]] \
        [format "%-22s %.1f" setup_tns_ps [total_negative_slack -max -corner slow]] \
        [format "%-22s %.1f" hold_wns_ps [worst_slack -min -corner fast]]]
    set out [open $::reports/${stage}_timing.rpt w]
    puts $out [join $lines \n]
    close $out
    puts [join $lines \n]

    report_checks -corner slow -path_delay max -group_path_count 20 -format full_clock_expanded \
        -fields {fanout capacitance slew input_pin} -digits 1 > $::reports/${stage}_setup_paths.rpt
    report_checks -corner fast -path_delay min -group_path_count 5 -digits 1 > $::reports/${stage}_hold_paths.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $::reports/${stage}_drv.rpt
}
