# ============================================================================
# eco.tcl    Top timing repair on extracted parasitics
# ============================================================================

# The setup margin keeps about 10 ps at sign-off, whose slack now reads
# within 2 ps of this stage's (run r042).
set signal_layers  M2-M7
set setup_margin   12.0
set hold_margin    5.0
