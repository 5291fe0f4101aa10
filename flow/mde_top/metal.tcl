# ============================================================================
# metal.tcl    Release 1.3 metal-only ECO of the top: hand-mapped rewiring
# ============================================================================

# The change of release 1.3 (Johor-MDE Specification, section 14) mapped by
# hand onto two spare groups of release 1.2: group 17 beside the combiner's
# status_set stage and the register port's sticky STATUS flops, and group 7
# beside the register port's read-data flops engine_rdata. Names of the
# start's nets and cells are those of the release 1.2 top, which the flow
# rebuilds exactly; the stage checks each start net below against its
# driver before it rewires, so a rebuilt start with other names stops it.
#
# The spare scan flops have an inverted output only (QN), so:
#   b = QN of spare_g17_sdfh0 = !status_set[9]
#   a = QN of spare_g17_sdfh1 = !status[9]
#
# status_set[9] <= reset_n && decision_write && pick_a[41]
#   _12550_ is !(reset_n && decision_write), the same term that status_set[8]
#   takes; _01197_ is !pick_a[41].
#   D = NOR2(_12550_, _01197_)
#
# status[9] <= reset ? 0 : (status[9] && !clear[9]) || status_set[9]
#   net12581 is write && select_status, _12500_ is host_wdata[9] and
#   net2850 the active-high reset of the register port's status flops, the
#   nets of status[8]'s own logic.
#   c = AO22(net12581, _12500_, a, a)       = clear[9] || !status[9]
#   D = AOI21(b, c, net2850)                = !(!set && (clear || !status) || reset)
#
# engine_rdata[9]: a STATUS read adds status[9] to read-data bit 9. The
#   bit's D input is OR2 eco_cell_455 of two terms; the late one, the read
#   multiplexer, stays as it is, and the early one, eco_net17392 (the
#   ETHRESH term of release 1.1), takes the new term. _11522_ is
#   !select_status; the term is made beside it and buffered over the 50 um
#   to group 7, where net6269 is the read enable (access && !host_write).
#   t = NOR2(_11522_, a)                          = select_status && status[9]
#   eco_cell_455/B = AO22(net6269, BUF(t), eco_net17392, 1)
#
# ID 0x4D44_4501 -> 0x4D44_4502: bit 0 falls and bit 1 rises when ID is read.
#   Bit 0: the ID's 1 enters read-data bit 0 only through the C input of
#   OA211 _23373_, as _11525_ = !select_id, so that input goes to a tie-high
#   net of group 17 and the term is gone; the other terms of the gate stay.
#   Bit 1: its D input is OR2 eco_cell_470, whose early input eco_net17402
#   (again the ETHRESH term) takes the new term. net9678 is select_id.
#   y_n = NAND2(net6269, net9678)                 = !(enable && select_id)
#   eco_cell_470/B = NAND2(INV(eco_net17402), y_n) = eco_net17402 || !y_n
#
# Read-data bits 0, 1 and 9 keep the late input of their last gate, so the
# read multiplexer's paths from host_addr (clk_reg to clk, 709 ps) gain no
# gate.

# Start nets taken by the change, each with the driver that the mapping
# was read from: net, driving instance, its output pin
set metal_start_nets {
    _12550_   _24396_                                  Y
    _01197_   {u_combiner.pick_a\[41\]$_DFFE_PP_}      QN
    net12581  load_slew12770                           Y
    _12500_   _24346_                                  Y
    net2850   rebuffer2850                             Y
    _11522_   _23368_                                  Y
    net6269   rebuffer6269                             Y
    net9678   load_slew9867                            Y
    eco_net17392  eco_cell_454                         Y
    eco_net17402  eco_cell_469                         Y
    _11525_   _23371_                                  Y
    _11722_   eco_cell_455                             Y
    _11616_   eco_cell_470                             Y
}

# Start cells whose pins the change moves; every other moved pin is a
# spare cell's
set metal_start_cells {eco_cell_455 eco_cell_470 _23373_}

# Connections: instance, pin, net. A net that the start lacks is made,
# under a name beginning metal_.
set metal_connections {
    spare_g17_nor0   A   _12550_
    spare_g17_nor0   B   _01197_
    spare_g17_nor0   Y   metal_status_set_9_d
    spare_g17_sdfh0  D   metal_status_set_9_d
    spare_g17_sdfh0  QN  metal_status_set_9_n

    spare_g17_ao22   A1  net12581
    spare_g17_ao22   A2  _12500_
    spare_g17_ao22   B1  metal_status_9_n
    spare_g17_ao22   B2  metal_status_9_n
    spare_g17_ao22   Y   metal_status_9_hold_n
    spare_g17_aoi21  A1  metal_status_set_9_n
    spare_g17_aoi21  A2  metal_status_9_hold_n
    spare_g17_aoi21  B   net2850
    spare_g17_aoi21  Y   metal_status_9_d
    spare_g17_sdfh1  D   metal_status_9_d
    spare_g17_sdfh1  QN  metal_status_9_n

    spare_g17_nor1   A   _11522_
    spare_g17_nor1   B   metal_status_9_n
    spare_g17_nor1   Y   metal_status_9_read
    spare_g17_buf    A   metal_status_9_read
    spare_g17_buf    Y   metal_status_9_read_buf
    spare_g07_ao22   A1  net6269
    spare_g07_ao22   A2  metal_status_9_read_buf
    spare_g07_ao22   B1  eco_net17392
    spare_g07_ao22   B2  spare_g07_high
    spare_g07_ao22   Y   metal_rdata_9_term
    eco_cell_455     B   metal_rdata_9_term

    _23373_          C   spare_g17_high

    spare_g07_nand0  A   net6269
    spare_g07_nand0  B   net9678
    spare_g07_nand0  Y   metal_id_read_n
    spare_g07_inv1   A   eco_net17402
    spare_g07_inv1   Y   metal_rdata_1_term_n
    spare_g07_nand1  A   metal_rdata_1_term_n
    spare_g07_nand1  B   metal_id_read_n
    spare_g07_nand1  Y   metal_rdata_1_term
    eco_cell_470     B   metal_rdata_1_term
}

# The AO22 of group 7 moves its B2 from the group's TIELO to its TIEHI
# (above), so that its second product is eco_net17392 alone.

# The used spare flops: clocked from the nearest ungated leaf net of clk and
# stitched into the nearest of the top's clk chains
set metal_flops       {spare_g17_sdfh0 spare_g17_sdfh1}
set metal_scan_chains {16 17 18}
