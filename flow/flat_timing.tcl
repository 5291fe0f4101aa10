# ============================================================================
# flat_timing.tcl    Flat timing of the top and its partitions
# ============================================================================

set started [clock milliseconds]
set corner  $::env(FLAT_CORNER)
set mode    $::env(FLAT_MODE)
set report  $::env(FLAT_REPORT)
set paths   $::env(FLAT_PATHS)

# ----------------------------------------------------------------------------
# Figures and verdict
# ----------------------------------------------------------------------------

set lines    {}
set failures {}

proc figure {key value} {
    lappend ::lines [format "%-44s %s" $key $value]
}

proc fail {reason} {
    lappend ::failures $reason
}

proc finish {} {
    figure runtime_s [format %.1f [expr {([clock milliseconds] - $::started) / 1000.0}]]
    figure result [expr {[llength $::failures] ? "FAIL" : "PASS"}]
    foreach reason $::failures {
        figure failure $reason
    }
    set out [open $::report w]
    puts $out [join $::lines \n]
    close $out
    puts [join $::lines \n]
    exit [expr {[llength $::failures] ? 1 : 0}]
}

figure corner $corner
figure mode $mode

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# A missing file fails the run before anything is read, so that a level
# that has not reached its final stage never passes on old results.
set inputs [dict create \
    top_netlist       $::env(FLAT_TOP_NETLIST) \
    top_spef          $::env(FLAT_TOP_SPEF) \
    partition_netlist $::env(FLAT_PARTITION_NETLIST) \
    partition_spef    $::env(FLAT_PARTITION_SPEF) \
    sdc               $::env(FLAT_SDC)]
dict for {key file} $inputs {
    figure $key $file
    if {![file readable $file]} {
        fail "missing $key $file"
    }
}
foreach lib $::env(FLAT_LIBS) {
    if {![file readable $lib]} {
        fail "missing library $lib"
    }
}
if {[llength $failures]} {
    finish
}

# ----------------------------------------------------------------------------
# One corner, both netlists, one design
# ----------------------------------------------------------------------------

# The partition's own timing view is not read, so every copy links to the
# partition netlist and is timed cell by cell.
foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}
read_verilog [dict get $inputs partition_netlist]
read_verilog [dict get $inputs top_netlist]
link_design mde_top

set partitions [lsort [lmap cell [get_cells -filter "ref_name == mde_partition" *] {get_full_name $cell}]]
figure partitions [llength $partitions]
if {![llength $partitions]} {
    fail "no mde_partition instance in the top netlist"
    finish
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Each partition copy takes the partition's SPEF under its instance path.
# A net across a partition edge is joined from the pieces in both files.
read_spef [dict get $inputs top_spef]
foreach name $partitions {
    read_spef -path $name [dict get $inputs partition_spef]
}

with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
}
if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated drivers} \
        $annotation -> unannotated listed partial]} {
    fail "no annotation count"
    finish
}

# An input port that nothing reads has no wire, so the extraction writes
# no net for it. Such a port drives no delay and is counted apart.
set listed_drivers [regexp -all -inline {\S+} $listed]
if {[llength $listed_drivers] != $unannotated} {
    fail "[llength $listed_drivers] of $unannotated unannotated drivers listed"
}
set unread_ports 0
foreach driver $listed_drivers {
    set port [get_ports -quiet $driver]
    if {$port eq "" || [get_property $port direction] ne "input"} {
        continue
    }
    set net [get_nets -quiet [get_full_name $port]]
    set loads [expr {$net eq "" ? {} : [get_pins -quiet -of_objects $net -filter "direction == input"]}]
    if {![llength $loads]} {
        incr unread_ports
    }
}

# An output that nothing reads, as on every spare cell, has no wire
# either, and is counted apart in the same way.
set open_outputs 0
foreach driver $listed_drivers {
    set pin [get_pins -quiet $driver]
    if {$pin eq ""} {
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        incr open_outputs
        continue
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set ports [get_ports -quiet -of_objects $net]
    if {![llength $loads] && ![llength $ports]} {
        incr open_outputs
    }
}
set unannotated [expr {$unannotated - $unread_ports - $open_outputs}]
figure unread_input_ports $unread_ports
figure open_outputs $open_outputs
figure unannotated_nets $unannotated
figure partly_annotated_nets $partial
if {$unannotated + $partial > 0} {
    fail "$unannotated nets without and $partial nets with partial parasitics"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The top's SDC is read once the tree is marked as built, so its port
# budgets count from the mean clock arrival over every register of the
# hierarchy. The top's own timing takes the mean of its own registers.
set ::env(MODE) $mode
set ::clock_tree_built 1
read_sdc [dict get $inputs sdc]
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Clock insertion and skew
# ----------------------------------------------------------------------------

# Level of a pin: the partition instance it lies in, or top
proc level_of {pin} {
    set name [get_full_name $pin]
    set first [lindex [split $name /] 0]
    if {[string first / $name] > 0 && $first in $::partitions} {
        return $first
    }
    return top
}

# Every register and SRAM clock pin of clk. A sink's insertion is taken
# midway between its early and late arrival, as the tree reports of the
# flow take it, so the derates do not widen the skew. The latest late and
# earliest early arrivals are reported beside it and not judged.
set insertion_limit 650.0
set skew_limit      120.0
set sinks [all_registers -rise_clock clk -clock_pins]
set sram_sinks 0
set unclocked 0
set levels {}
set high_pin ""
set low_pin ""
set high -1e9
set low 1e9
set late_high -1e9
set early_low 1e9
foreach pin $sinks {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        incr unclocked
        continue
    }
    if {[get_property [get_cells -of_objects $pin] ref_name] in $::env(FLAT_SRAM_CELLS)} {
        incr sram_sinks
    }
    set insertion [expr {($early + $late) / 2.0}]
    if {$insertion > $high} {
        set high $insertion
        set high_pin [get_full_name $pin]
    }
    if {$insertion < $low} {
        set low $insertion
        set low_pin [get_full_name $pin]
    }
    set late_high [expr {max($late_high, $late)}]
    set early_low [expr {min($early_low, $early)}]
    set level [level_of $pin]
    if {[dict exists $levels $level]} {
        lassign [dict get $levels $level] level_low level_high
        dict set levels $level [list [expr {min($level_low, $insertion)}] [expr {max($level_high, $insertion)}]]
    } else {
        dict set levels $level [list $insertion $insertion]
    }
}

figure clock_sinks [llength $sinks]
figure clock_sinks_sram $sram_sinks
figure clock_sinks_unclocked $unclocked
if {![llength $sinks] || $unclocked} {
    fail "[llength $sinks] clock sinks of clk, $unclocked without an arrival"
    finish
}
figure insertion_max_ps [format %.1f $high]
figure insertion_min_ps [format %.1f $low]
figure skew_ps [format %.1f [expr {$high - $low}]]
figure insertion_late_max_ps [format %.1f $late_high]
figure latency_spread_derated_ps [format %.1f [expr {$late_high - $early_low}]]
figure insertion_max_pin $high_pin
figure insertion_min_pin $low_pin
foreach level [lsort [dict keys $levels]] {
    lassign [dict get $levels $level] level_low level_high
    figure insertion_${level}_min_ps [format %.1f $level_low]
    figure insertion_${level}_max_ps [format %.1f $level_high]
}
if {$high > $insertion_limit} {
    fail [format "insertion %.1f ps over %.0f ps" $high $insertion_limit]
}
if {$high - $low > $skew_limit} {
    fail [format "skew %.1f ps over %.0f ps" [expr {$high - $low}] $skew_limit]
}

# ----------------------------------------------------------------------------
# Paths across a level boundary
# ----------------------------------------------------------------------------

# Every partition pin but its clock. A path counts once, at its endpoint,
# with the worst slack of the crossing paths that end there. Scan paths
# enter and leave the partitions by their own pins only, so an endpoint
# reached through a scan pin is counted apart from the data hops, which
# are sorted by the levels of their start and end.
set boundary {}
set data_pins {}
set scan_pins {}
foreach name $partitions {
    foreach pin [get_pins $name/*] {
        set port [get_property $pin name]
        if {$port eq "clk"} {
            continue
        }
        lappend boundary $pin
        if {[string match scan_* $port]} {
            lappend scan_pins $pin
        } else {
            lappend data_pins $pin
        }
    }
}
figure boundary_pins [llength $boundary]
figure boundary_scan_pins [llength $scan_pins]

# Worst slack at each endpoint of the paths through the pins given
proc crossing_slacks {pins side} {
    set worst {}
    foreach end [find_timing_paths -through $pins -path_delay $side \
                     -group_path_count 10000000 -endpoint_path_count 1] {
        set name  [get_full_name [get_property $end endpoint]]
        set slack [get_property $end slack]
        if {![dict exists $worst $name] || [lindex [dict get $worst $name] 0] > $slack} {
            dict set worst $name [list $slack [get_property $end startpoint] [get_property $end endpoint]]
        }
    }
    return $worst
}

proc slack_figures {prefix slacks} {
    set failing 0
    foreach slack $slacks {
        if {$slack < 0} {
            incr failing
        }
    }
    figure ${prefix}_paths [llength $slacks]
    figure ${prefix}_failing $failing
    figure ${prefix}_wns_ps [expr {[llength $slacks] ? [format %.1f [tcl::mathfunc::min {*}$slacks]] : "none"}]
    return $failing
}

set kinds {top_to_partition partition_to_top partition_to_partition top_to_top}
foreach {check side} {setup max hold min} {
    set worst [crossing_slacks $boundary $side]
    set scan  [crossing_slacks $scan_pins $side]
    set slacks {}
    set scan_slacks {}
    set kind_slacks {}
    dict for {name found} $worst {
        lassign $found slack start endpoint
        lappend slacks $slack
        if {[dict exists $scan $name]} {
            lappend scan_slacks $slack
            continue
        }
        set from [expr {[level_of $start] eq "top" ? "top" : "partition"}]
        set to   [expr {[level_of $endpoint] eq "top" ? "top" : "partition"}]
        dict lappend kind_slacks ${from}_to_${to} $slack
    }

    set failing [slack_figures boundary_${check} $slacks]
    foreach kind $kinds {
        if {[dict exists $kind_slacks $kind]} {
            slack_figures boundary_${check}_${kind} [dict get $kind_slacks $kind]
        }
    }
    slack_figures boundary_${check}_scan $scan_slacks
    if {![llength $slacks]} {
        fail "no $check path across a partition boundary"
    }
    if {$failing} {
        fail "$failing $check paths across a boundary with negative slack"
    }
}

# ----------------------------------------------------------------------------
# Whole design
# ----------------------------------------------------------------------------

set setup_wns [worst_slack -max]
set hold_wns  [worst_slack -min]
figure setup_wns_ps [format %.1f $setup_wns]
figure setup_tns_ps [format %.1f [total_negative_slack -max]]
figure hold_wns_ps [format %.1f $hold_wns]
figure hold_tns_ps [format %.1f [total_negative_slack -min]]
if {$setup_wns < 0} {
    fail [format "setup slack %.1f ps" $setup_wns]
}
if {$hold_wns < 0} {
    fail [format "hold slack %.1f ps" $hold_wns]
}

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------

proc heading {title} {
    set out [open $::paths a]
    puts $out "\n$title\n"
    close $out
}

close [open $paths w]
heading "Flat timing, mode $mode, corner $corner"
heading "Latency of clk, earliest early and latest late arrival, derates included"
report_clock_latency -clock clk -digits 1 >> $paths
foreach {title pins side count} {
    "Setup across a boundary, data hops" data_pins max 10
    "Setup across a boundary, scan"      scan_pins max 5
    "Hold across a boundary, data hops"  data_pins min 10
    "Hold across a boundary, scan"       scan_pins min 5
} {
    heading $title
    report_checks -through [set $pins] -path_delay $side -group_path_count $count \
        -format full_clock_expanded -fields {fanout capacitance slew} -digits 1 >> $paths
}
foreach {title side} {"Setup, whole design" max "Hold, whole design" min} {
    heading $title
    report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded \
        -fields {fanout capacitance slew} -digits 1 >> $paths
}
if {$unannotated + $partial > 0} {
    report_parasitic_annotation -report_unannotated >> $paths
}

finish
