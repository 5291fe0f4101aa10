# ============================================================================
# scan_swap.tcl    Swap of plain flops for their scan twins
# ============================================================================

# Every DFFHQNxN becomes the SDFHxN of its flavour, with SE on the scan
# enable and SI tied low until the chains are stitched. Both cells store
# the inverse at QN, so the data pins keep their nets. The scan twin has
# more pins, so the flop is rebuilt under its own name rather than swapped.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable_net [[$block findBTerm scan_en] getNet]
set scan_low_net    [odb::dbNet_create $block scan_tie_low]
set tie_master      [$db findMaster TIELOx1_ASAP7_75t_L]
set tie_cell        [odb::dbInst_create $block $tie_master scan_tie_low_cell]
[$tie_cell findITerm L] connect $scan_low_net

set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $name -> drive vt]} {
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        error "no scan twin for $name at [$inst getName]"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable_net
    [$scan_flop findITerm SI] connect $scan_low_net
    incr swapped
}

# Flops with an asynchronous clear have no scan twin and stay as they are.
# The floorplan check holds their number to the level's reset synchronizers.
set masters [lmap inst [$block getInsts] {[$inst getMaster] getName}]
set cleared [llength [lsearch -all -regexp $masters {^DFFASRHQN}]]
set plain [expr {[llength [lsearch -all -regexp $masters {^DFF}]] - $cleared}]
puts "scan swap: $swapped flops swapped, $cleared flops with an asynchronous clear kept, $plain plain flops left"
if {$plain > 0} {
    error "$plain flops have no scan twin"
}
