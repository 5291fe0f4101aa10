# ============================================================================
# scan_enable_timing.tcl    Settling time of scan_en on a routed level
# ============================================================================

set started [clock milliseconds]
set level   $::env(SCAN_ENABLE_LEVEL)
set corner  $::env(SCAN_ENABLE_CORNER)
set report  $::env(SCAN_ENABLE_REPORT)
set paths   $::env(SCAN_ENABLE_PATHS)
set bound   $::env(SCAN_ENABLE_BOUND)
set outside [expr {[info exists ::env(SCAN_ENABLE_OUTSIDE)] ? $::env(SCAN_ENABLE_OUTSIDE) : ""}]

# ----------------------------------------------------------------------------
# Figures and verdict
# ----------------------------------------------------------------------------

set lines    {}
set failures {}

proc figure {key value} {
    lappend ::lines [format "%-36s %s" $key $value]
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

# Setup against the bound at SS, hold at FF
set check [dict get {SS setup FF hold} $corner]
set side  [dict get {setup max hold min} $check]
figure level $level
figure corner $corner
figure check $check
figure bound_ps [expr {$check eq "setup" ? $bound : "none"}]
figure outside_ps [expr {$outside eq "" ? "sdc" : $outside}]

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set inputs [dict create \
    netlist $::env(SCAN_ENABLE_NETLIST) \
    spef    $::env(SCAN_ENABLE_SPEF) \
    sdc     $::env(SCAN_ENABLE_SDC)]
if {$level eq "mde_top"} {
    dict set inputs partition_netlist $::env(SCAN_ENABLE_PARTITION_NETLIST)
    dict set inputs partition_spef    $::env(SCAN_ENABLE_PARTITION_SPEF)
}
dict for {key file} $inputs {
    figure $key $file
    if {![file readable $file]} {
        fail "missing $key $file"
    }
}
foreach lib $::env(SCAN_ENABLE_LIBS) {
    if {![file readable $lib]} {
        fail "missing library $lib"
    }
}
if {![string is double -strict $bound] || $bound <= 0} {
    fail "bound '$bound' is no positive number of ps"
}
if {$outside ne "" && ![string is double -strict $outside]} {
    fail "outside delay '$outside' is no number of ps"
}
if {[llength $failures]} {
    finish
}

# ----------------------------------------------------------------------------
# Design and parasitics
# ----------------------------------------------------------------------------

# At the top every partition copy links to the partition netlist and takes
# its SPEF under its instance path, as in the flat timing.
foreach lib $::env(SCAN_ENABLE_LIBS) {
    read_liberty $lib
}
if {$level eq "mde_top"} {
    read_verilog [dict get $inputs partition_netlist]
}
read_verilog [dict get $inputs netlist]
link_design $level

set partitions [lmap cell [get_cells -quiet -filter "ref_name == mde_partition" *] {get_full_name $cell}]
figure partitions [llength $partitions]
if {$level eq "mde_top" && ![llength $partitions]} {
    fail "no mde_partition instance in the top netlist"
    finish
}
read_spef [dict get $inputs spef]
foreach name $partitions {
    read_spef -path $name [dict get $inputs partition_spef]
}

# ----------------------------------------------------------------------------
# Constraints, with the scan enable free
# ----------------------------------------------------------------------------

set ::env(MODE) func
set ::clock_tree_built 1
read_sdc [dict get $inputs sdc]
set_propagated_clock [all_clocks]
set scan_enable [get_ports -quiet scan_en]
if {$scan_enable eq ""} {
    fail "no scan_en port"
    finish
}

# Sign-off holds scan_en at 0 by case analysis. It is lifted here, and
# every path from the pin is bounded by the settling time instead of the
# main period.
unset_case_analysis $scan_enable
set_max_delay $bound -from $scan_enable

# The partition's own SDC puts a single-cycle budget in front of its pin.
# For the settling time the chip and the top's tree stand there instead.
if {$outside ne ""} {
    set_input_delay {*}[at_mean_arrival clk] -max $outside $scan_enable
}

# Hold is timed from a change at an edge of every clock, so that a change
# launched by one edge never reaches a scan flop inside that edge's hold
# window. The SDC times the pin against clk alone.
foreach clock [all_clocks] {
    set_input_delay {*}[at_mean_arrival [get_name $clock]] -min 0 -add_delay $scan_enable
}

# ----------------------------------------------------------------------------
# Every endpoint from scan_en
# ----------------------------------------------------------------------------

# The drivers along each path are kept for the parasitics check below.
set ends {}
set tree_drivers {}
foreach end [find_timing_paths -from $scan_enable -path_delay $side \
                 -group_path_count 10000000 -endpoint_path_count 1] {
    set name  [get_full_name [get_property $end endpoint]]
    set slack [get_property $end slack]
    if {![string is double -strict $slack]} {
        continue
    }
    if {![dict exists $ends $name] || [dict get $ends $name] > $slack} {
        dict set ends $name $slack
    }
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output" || [get_property $pin is_port]} {
            dict set tree_drivers [get_full_name $pin] 1
        }
    }
}
figure endpoints_timed [dict size $ends]
if {![dict size $ends]} {
    fail "no $check path from scan_en"
    finish
}

# The scan enable of every scan flop and the test enable of every clock
# gate must be among them. Spare flops have SE tied low and are counted
# apart.
set expected 0
set spare 0
set unreached {}
set enabled_cells [concat [get_cells -hierarchical -filter "ref_name =~ SDF*" *] \
                       [get_cells -hierarchical -filter "ref_name =~ ICG*" *]]
foreach cell $enabled_cells {
    set name [get_full_name $cell]
    if {[string match spare_* [lindex [split $name /] end]]} {
        incr spare
        continue
    }
    incr expected
    if {![dict exists $ends $name/SE]} {
        lappend unreached $name/SE
    }
}
set other [expr {[dict size $ends] - ($expected - [llength $unreached])}]
figure scan_enable_pins $expected
figure scan_enable_pins_spare $spare
figure scan_enable_pins_untimed [llength $unreached]
figure other_endpoints $other
foreach pin [lrange $unreached 0 9] {
    figure untimed_pin $pin
}
if {!$expected} {
    fail "no scan flop or clock gate in the netlist"
}
if {[llength $unreached]} {
    fail "[llength $unreached] scan enable pins with no timed $check path from scan_en"
}

set slacks [dict values $ends]
set failing 0
foreach slack $slacks {
    if {$slack < 0} {
        incr failing
    }
}
set worst [tcl::mathfunc::min {*}$slacks]
set worst_pin ""
dict for {name slack} $ends {
    if {$slack == $worst} {
        set worst_pin $name
        break
    }
}
figure endpoints_failing $failing
figure worst_slack_ps [format %.1f $worst]
figure worst_endpoint $worst_pin
if {$failing} {
    fail [format "%d endpoints miss %s, worst slack %.1f ps" $failing $check $worst]
}

# ----------------------------------------------------------------------------
# Parasitics of the scan enable tree
# ----------------------------------------------------------------------------

# Every driver on the worst path to each endpoint must carry parasitics.
with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
}
if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated drivers} \
        $annotation -> unannotated listed partial]} {
    fail "no annotation count"
    finish
}
set bare 0
foreach driver [regexp -all -inline {\S+} $listed] {
    if {[dict exists $tree_drivers $driver]} {
        incr bare
    }
}
figure tree_drivers [dict size $tree_drivers]
figure tree_drivers_unannotated $bare
if {$bare} {
    fail "$bare drivers of the scan enable tree without parasitics"
}

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------

set out [open $paths w]
puts $out "Scan enable, $level, $check at $corner\n"
close $out
report_checks -from $scan_enable -path_delay $side -group_path_count 5 -format full_clock_expanded \
    -fields {fanout capacitance slew} -digits 1 >> $paths

finish
