# ============================================================================
# mde_partition.sdc    Partition constraints, functional and shift modes
# ============================================================================

# Times in ps, capacitance in fF. MODE selects func (default) or shift.
set mode func
if {[info exists ::env(MODE)]} {
    set mode $::env(MODE)
}

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

set period [dict get {func 709 shift 5000} $mode]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views exist at the typical corner only, so they carry 10%.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

# Functional mode holds the scan multiplexers and clock gate test pins at 0,
# shift mode at 1. scan_en is quasi-static: a change must settle for one
# shift period before the next clock edge (Johor-MDE Specification,
# section 10.3). The scan enable check times that bound on the routed
# level with this case analysis lifted.
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets, from the mean clock arrival at the registers
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set reference [at_mean_arrival clk]

# Neighbour hops
# A registered hop between two partitions through a 10 um channel. Each side
# keeps 318 ps for its own register and wire, and 370 ps stand outside it.
set hop_max      370
set hop_min_in   0
set hop_min_out  -30

# Inner edge: spine lanes in, return lanes out
set inner_inputs  [get_ports {spine_in_* ctrl_in_*}]
set inner_outputs [get_ports {recon_out_* msg_own_* msg_fwd_*}]
set_input_delay  {*}$reference -max $hop_max     $inner_inputs
set_input_delay  {*}$reference -min $hop_min_in  $inner_inputs
set_output_delay {*}$reference -max $hop_max     $inner_outputs
set_output_delay {*}$reference -min $hop_min_out $inner_outputs

# Outer edge: return lanes in, spine lanes out
set outer_inputs  [get_ports {recon_in_* msg_in_*}]
set outer_outputs [get_ports {spine_out_* ctrl_out_*}]
set_input_delay  {*}$reference -max $hop_max     $outer_inputs
set_input_delay  {*}$reference -min $hop_min_in  $outer_inputs
set_output_delay {*}$reference -max $hop_max     $outer_outputs
set_output_delay {*}$reference -min $hop_min_out $outer_outputs

# Candidate stream, south edge
# The top counts its 280 ps from its own registers' mean arrival, about
# 600 ps down its tree, so its late derate and the early derate on the
# partition's clock path take as much as a hop between two partitions
# (runs r037 and r039). At FF the partition's registers are clocked up to
# 33 ps after the top's, so the valid and tag bits, which decide the next
# ready, keep hold 45 ps early here, on the short branches inside, and the
# top needs no hold buffers in front of them (run r038). The pixel and rate
# bits only reach the port register and need none.
set cand_max 370
set cand_control {cand_valid}
set cand_beat    {}
for {set bit 0} {$bit < 192} {incr bit} {
    if {$bit >= 176} {
        lappend cand_control "cand_data\[$bit\]"
    } else {
        lappend cand_beat "cand_data\[$bit\]"
    }
}
set_input_delay  {*}$reference -max $cand_max [get_ports {cand_valid cand_data*}]
set_input_delay  {*}$reference -min -45       [get_ports $cand_control]
set_input_delay  {*}$reference -min 0         [get_ports $cand_beat]
set_output_delay {*}$reference -max $cand_max [get_ports cand_ready]
set_output_delay {*}$reference -min 0         [get_ports cand_ready]

# Reset and scan enable, north edge
# The budget on scan_en is timed only in layout, where the case analysis
# is lifted. The scan enable check puts the chip's budget and the top's
# tree in front of the pin instead.
set_input_delay  {*}$reference -max 300 [get_ports {reset_n scan_en}]
set_input_delay  {*}$reference -min 0   [get_ports {reset_n scan_en}]

# Scan chains
# Shift mode takes the top's 2 ns scan budget. In functional mode the scan
# links are timed as neighbour hops, since the top's wire from its own
# scan pins, which have 70 ps outside, stands in front of them.
set scan_max [dict get [list func $hop_max shift 2000] $mode]
set_input_delay  {*}$reference -max $scan_max [get_ports scan_in*]
set_input_delay  {*}$reference -min 0         [get_ports scan_in*]
set_output_delay {*}$reference -max $scan_max [get_ports scan_out*]
set_output_delay {*}$reference -min 0         [get_ports scan_out*]
