# ============================================================================
# spares.tcl    Top spare-cell groups
# ============================================================================

# Grid of groups over the top region, the fence of the placement between
# the channels beside partitions 1 and 2. Channels and corridor hold
# repeaters only. The pitch is the largest step between neighbouring groups
# in x and in y, and a logic cell may lie at most the pitch plus the
# allowance from the centre of its nearest group, measured along x plus
# along y.
set spare_pitch       19.0
set spare_allowance   6.0

# Groups keep off every SRAM and its halo, and off the strip along its pin
# edge where the hold buffers of its inputs stand.
set spare_macro_halo  1.08
set spare_hold_strip  3.24

# Cells of one group, by role, count and master. RVT throughout, since a
# spare idles for the life of the part and the fixes that it serves are
# short control paths. BUFx2 is the hold buffer that the flow's own hold
# repair uses.
set spare_cells {
    sdfh   2 SDFHx1_ASAP7_75t_R
    inv    2 INVx1_ASAP7_75t_R
    nand   2 NAND2x1_ASAP7_75t_R
    nor    2 NOR2x1_ASAP7_75t_R
    aoi21  1 AOI21x1_ASAP7_75t_R
    oai21  1 OAI21x1_ASAP7_75t_R
    ao22   1 AO22x1_ASAP7_75t_R
    xor    1 XOR2x1_ASAP7_75t_R
    buf    1 BUFx4_ASAP7_75t_R
    delay  1 BUFx2_ASAP7_75t_R
    tiehi  1 TIEHIx1_ASAP7_75t_R
    tielo  1 TIELOx1_ASAP7_75t_R
}

# Logic that the next metal fix takes, each with a group within the bound
# of its cells' centre. The register port's status flops and its read-data
# flops stand apart, east and west of the SRAMs of source buffer 0, and
# their common centre falls on an SRAM, so each has a bound of its own
# (run r063).
set spare_near_bound  15.0
set spare_near {
    register_status  {u_register_port.status*}
    register_read    {u_register_port.engine_rdata*}
    combiner         {u_combiner.status_set* u_combiner.share_verdict* u_combiner.ctu_verdict*}
}
