# ============================================================================
# layout_hooks.tcl    Layout tool settings outside OpenROAD's commands
# ============================================================================

# Long late nets get a rule that keeps the next tracks free on the upper
# layers, where setup repair on global routes finds that it gains time.
proc give_late_nets_room {} {
    set_opt_config -wide_late_nets 1
}
