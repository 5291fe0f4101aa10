# ============================================================================
# route.tcl    Top routing settings
# ============================================================================

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

# Signals stay on M2 to M7 and never go above, and the trunk keeps to M6
# and M7. The partitions own M1 to M6 under their outlines, so the top
# crosses them on M7 alone.
set signal_layers          M2-M7
set clock_layers           M6-M7
set clock_wire_layer       M6
set clock_ports            {clk clk_reg}
set partition_master       mde_partition

# The partition abstracts keep the top off M1 to M4 up to the pins, but
# leave gaps on M5 and M6 where the partition has no metal of its own. Every
# partition is blocked on M5 and M6 as well, short of its north and south
# edges by 0.5 um, where the M5 pins stand. An inset on the east and west
# edges too let the router run wires along the edge between the M4 pins,
# and two of them shorted on M3.
set partition_blocked_layers {M5 M6}
set partition_block_inset    0.5

set layer_adjustment       0.0
set congestion_iterations  100

# ----------------------------------------------------------------------------
# Clock trunks
# ----------------------------------------------------------------------------

set clock_reroute_rounds   6
set clock_reroute_reach    1.5
set stray_rule_width       {M2:M3 0.09 M4:M5 0.12}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The worst paths after global routing run from the candidate pins
# straight into their partitions. The estimates there put the top's
# registers, from which the input budgets count, about 60 ps later than
# extraction does on the routed wires, so these paths read -32 to -42 ps
# on global routes and within 15 ps of zero once extracted. The gate
# stands at 50 ps.
set setup_margin           5.0
set hold_margin            10.0
set route_setup_limit      50.0

# The scan links from the west edge to partitions 2 and 3 run 720 um along
# the corridor. With plain wires they took 578 ps a millimetre against the
# 336 ps of the best M6 wire, and missed by 54 ps after routing (run r063).
set wide_late_nets         1

# Setup repair runs once more after hold repair. Hold buffers on the
# short input paths into the top's logic (recon_ready, src_valid) took up
# to 48 ps of setup slack, which the first pass never saw.
set setup_after_hold       1
