# ============================================================================
# parasitics.tcl    Extracted parasitics of a routed checkpoint
# ============================================================================

# The layout tool's own extractor put the top's clock about 3.5% earlier
# than sign-off's extraction of the same routes (run r042), so the routed
# stages take their parasitics from OpenRCX with the same rules and cut
# resistances, in a session of its own on the checkpoint's DEF.
proc read_routed_parasitics {def name} {
    set spef $::stage_dir/$name.spef
    set ::env(EXTRACT_DEF)  $def
    set ::env(EXTRACT_SPEF) $spef
    exec {*}$::env(EXTRACT_CMD) flow/extract.tcl >& $::stage_dir/logs/extract_$name.log
    read_spef -corner slow $spef
    read_spef -corner fast $spef

    # The port budgets count from the register nearest the mean clock
    # arrival, which is found when the SDC is read. It is read again on the
    # extracted clock, as sign-off reads it, and the parasitics after it,
    # because the timer keeps the nets it reduced for the first reading.
    read_constraints
    set_propagated_clock [all_clocks]
    read_spef -corner slow $spef
    read_spef -corner fast $spef
}
