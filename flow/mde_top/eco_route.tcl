# ============================================================================
# eco_route.tcl    Top settings of the functional ECO's routing
# ============================================================================

# The buffer that the placement stage put on every switching input
set port_buffer  BUFx3_ASAP7_75t_R

# Repair of the new cells aims 140 ps past the period. With the 12 ps of
# the routed repair of release 1.0 the threshold compare closed at +7.2 ps
# on the stage's timer, and aiming further gave +13.9 ps with 88 fewer
# repair cells (run r050).
set eco_setup_margin  140.0
