# ============================================================================
# mde_top.sdc    Top-level constraints, functional and shift modes
# ============================================================================

# Times in ps, capacitance in fF. MODE selects func (default) or shift.
set mode func
if {[info exists ::env(MODE)]} {
    set mode $::env(MODE)
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set main_period     [dict get {func 709 shift 5000} $mode]
set register_period [dict get {func 10000 shift 5000} $mode]
create_clock -name clk     -period $main_period     [get_ports clk]
create_clock -name clk_reg -period $register_period [get_ports clk_reg]
set_clock_uncertainty -setup 21 [get_clocks {clk clk_reg}]
set_clock_uncertainty -hold 8   [get_clocks {clk clk_reg}]

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------

# clk_reg and clk have no phase relation. Requests and acknowledges cross
# through two-flop synchronizers, and address and data are held for the
# whole four-phase handshake, so every crossing wire is bounded to one main
# period, and hold across the crossing has no meaning.
set_max_delay 709 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk]
set_max_delay 709 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_reg]

# ----------------------------------------------------------------------------
# Reset pins
# ----------------------------------------------------------------------------

# rst_n and rst_reg_n are asynchronous at the pins and enter two-flop reset
# synchronizers, so their wires get the same bound and no hold check.
set_max_delay 709 -ignore_clock_latency -from [get_ports {rst_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_n rst_reg_n}]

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
set main     [at_mean_arrival clk]
set register [at_mean_arrival clk_reg]

# Source, from the prediction and transform pipe
set_input_delay  {*}$main -max 320 [get_ports {src_valid src_data*}]
set_input_delay  {*}$main -min 0   [get_ports {src_valid src_data*}]
set_output_delay {*}$main -max 280 [get_ports src_ready]
set_output_delay {*}$main -min 0   [get_ports src_ready]

# Candidate streams, from the adjacent pipe
set_input_delay  {*}$main -max 280 [get_ports {cand*_valid cand*_data*}]
set_input_delay  {*}$main -min 0   [get_ports {cand*_valid cand*_data*}]
set_output_delay {*}$main -max 280 [get_ports cand*_ready]
set_output_delay {*}$main -min 0   [get_ports cand*_ready]

# Reconstruction and decision, to the loop filter
set_input_delay  {*}$main -max 280 [get_ports {recon_ready dec_ready}]
set_input_delay  {*}$main -min 0   [get_ports {recon_ready dec_ready}]
set_output_delay {*}$main -max 280 [get_ports {recon_valid recon_data* dec_valid dec_data*}]
set_output_delay {*}$main -min 0   [get_ports {recon_valid recon_data* dec_valid dec_data*}]

# Register port on clk_reg
# Shift mode runs clk_reg at 5 ns, so the port takes the scan budget there.
set register_budget [dict get {func 5000 shift 2000} $mode]
set_input_delay  {*}$register -max $register_budget [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay  {*}$register -min 0                [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay {*}$register -max $register_budget [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$register -min 0                [get_ports {reg_ack reg_rdata*}]

# The fall of rst_reg_n clears reg_ack and reg_rdata through the pin reset
# synchronizer's clear, and they must be low at the requester within one
# register period of the fall. The output budget is outside that period.
# The timer skips clear arcs unless told, and would leave the path out.
set ::sta_preset_clear_arcs_enabled 1
set_max_delay $register_period -ignore_clock_latency -from [get_ports rst_reg_n] -to [get_ports {reg_ack reg_rdata*}]

# Scan enable
# Timed only where the case analysis is lifted, in layout and in the scan
# enable check, both of which bound its paths by the shift period.
set_input_delay  {*}$main -max 280 [get_ports scan_en]
set_input_delay  {*}$main -min 0   [get_ports scan_en]

# Scan chains
# Chains 0 to 18 run on clk and chain 19 on clk_reg. The chip reads and
# drives the chain pins only in shift mode. In functional mode they take an
# outside delay of 70 ps, a tenth of the period, because the links from the
# west edge to partitions 2 and 3 run 720 um along the corridor and their
# wire alone takes most of the cycle (Johor-MDE Specification, section 10.3).
set scan_budget [dict get {func 70 shift 2000} $mode]
set main_scan_in  {}
set main_scan_out {}
for {set bit 0} {$bit < 19} {incr bit} {
    lappend main_scan_in  "scan_in\[$bit\]"
    lappend main_scan_out "scan_out\[$bit\]"
}
set main_scan_in  [get_ports $main_scan_in]
set main_scan_out [get_ports $main_scan_out]
set_input_delay  {*}$main     -max $scan_budget $main_scan_in
set_input_delay  {*}$main     -min 0            $main_scan_in
set_output_delay {*}$main     -max $scan_budget $main_scan_out
set_output_delay {*}$main     -min 0            $main_scan_out
set_input_delay  {*}$register -max $scan_budget [get_ports {scan_in[19]}]
set_input_delay  {*}$register -min 0            [get_ports {scan_in[19]}]
set_output_delay {*}$register -max $scan_budget [get_ports {scan_out[19]}]
set_output_delay {*}$register -min 0            [get_ports {scan_out[19]}]
