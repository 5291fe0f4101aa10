# ============================================================================
# eco_route.tcl    Top settings of the functional ECO's routing
# ============================================================================

# The buffer that the placement stage put on every switching input
set port_buffer  BUFx3_ASAP7_75t_R
