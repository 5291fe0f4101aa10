# ============================================================================
# eco_hooks.tcl    Layout tool commands of the functional ECO
# ============================================================================

# The layout tool's netlist update pairs registers, blocks and ports by
# name, proves which of their inputs keep their function, and keeps every
# cell that still serves. New cells are left near their loads, unlegalized.
proc update_design_netlist {netlist} {
    set changed [update_netlist $netlist]
    puts "eco: netlist update gave $changed nets other pins"
}
