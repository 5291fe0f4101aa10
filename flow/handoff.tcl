# ============================================================================
# handoff.tcl    Constraints of the routed top for one mode
# ============================================================================

set mode $::env(MODE)

# ----------------------------------------------------------------------------
# Technology, cells and both sign-off corners
# ----------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(HANDOFF_BLOCK_LEF)] {
    read_lef $lef
}

define_corners slow fast
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS) $::env(HANDOFF_BLOCK_SLOW_LIB)] {
    read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS) $::env(HANDOFF_BLOCK_FAST_LIB)] {
    read_liberty -corner fast $lib
}

# ----------------------------------------------------------------------------
# Routed top and its parasitics
# ----------------------------------------------------------------------------

read_db $::env(HANDOFF_DB)
read_spef -corner slow $::env(HANDOFF_SPEF)
read_spef -corner fast $::env(HANDOFF_SPEF)

# ----------------------------------------------------------------------------
# Constraints of the mode
# ----------------------------------------------------------------------------

# The port budgets are counted from the mean clock arrival at the
# registers, which the constraints measure only on a built tree. The
# parasitics are read first, so the arrivals are the routed ones.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

write_sdc -digits 4 $::env(HANDOFF_OUT)
puts "handoff: $mode constraints written to $::env(HANDOFF_OUT)"
