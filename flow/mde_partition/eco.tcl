# ============================================================================
# eco.tcl    Partition timing repair on extracted parasitics
# ============================================================================

# The candidate valid paths into the sequencer and the source banks left
# routing 21 ps short, since hold buffers stand on them (run r063). The
# setup margin is the top's.
set signal_layers  M2-M6
set setup_margin   12.0
set hold_margin    5.0

# Port registers
# Sign-off holds them within 35.45 ps of the mean clock arrival at SS.
# Leaf nets run below the tree's M5, so a long leaf arrives later once
# extracted than the tree's estimate: the msg_fwd registers of one leaf
# read 37 ps late at sign-off (run r063). Their leaf buffers above 25 ps
# take the strongest clock buffer, and the stage fails above 35 ps.
set port_register_late   25.0
set port_register_limit  35.0
set port_register_skip   {reset_n}
set port_leaf_buffer     BUFx12_ASAP7_75t_L
