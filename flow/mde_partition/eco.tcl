# ============================================================================
# eco.tcl    Partition timing repair on extracted parasitics
# ============================================================================

# The candidate valid paths into the sequencer and the source banks left
# routing 21 ps short, since hold buffers stand on them (run r063). The
# setup margin is the top's.
set signal_layers  M2-M6
set setup_margin   12.0
set hold_margin    5.0
