# ============================================================================
# route.tcl    Partition routing settings
# ============================================================================

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

# Nothing is routed above M6, which belongs to the top.
set signal_layers          M2-M6
set clock_layers           M5-M6
set clock_wire_layer       M5
set clock_ports            {clk}

# The router fills the gcells to their full capacity. Any adjustment left
# a few gcells beside the SRAM pin channels over it, while the detailed
# router closed every one of them.
set layer_adjustment       0.0
set congestion_iterations  100

# ----------------------------------------------------------------------------
# Clock trunks
# ----------------------------------------------------------------------------

set clock_reroute_rounds   6
set clock_reroute_reach    1.5

# Widths of 0.09 and 0.12 um are the next legal widths on M2 to M4.
set stray_rule_width       {M2:M3 0.09 M4 0.12}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The candidate valid paths into the sequencer read 39 ps short on global
# routes and 21 ps after routing, and the routed repair that follows takes
# them (run r063). The gate stands at 45 ps.
set setup_margin           5.0
set hold_margin            10.0
set route_setup_limit      45.0

# The spine lanes cross the partition from edge to edge, and their last
# wires to the output pins missed by up to 35 ps on global routes. Long
# late nets get spacing on the upper layers (run r063).
set wide_late_nets         1
