# ==============================================================================
# posadas_func.sdc           Functional mode constraints
# ==============================================================================

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk  -period 9.259 [get_ports clk]
create_clock -name pclk -period 40.0  [get_ports pclk]

set_clock_uncertainty -setup 0.28 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]
set_clock_uncertainty -setup 1.0  [get_clocks pclk]
set_clock_uncertainty -hold  1.0  [get_clocks pclk]

# ------------------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAMs have a typical view only, so they take twice the cell derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */sky130_sram_*]

# ------------------------------------------------------------------------------
# Test mode
# ------------------------------------------------------------------------------

# The layout flow reads this file with SDC_SCAN_FREE set to 1, which leaves
# scan_en and scan_mode free so that shift paths also get hold repair.
set scan_free 0
if {[info exists ::env(SDC_SCAN_FREE)]} {
    set scan_free $::env(SDC_SCAN_FREE)
}

if {!$scan_free} {
    # Scan shift and the reset synchronizer bypass are off in functional mode
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
}

# ------------------------------------------------------------------------------
# Port drive and load
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ------------------------------------------------------------------------------
# Core clock ports
# ------------------------------------------------------------------------------

set core_reference [at_mean_arrival clk]

set bus_inputs  [get_ports {hit_valid hit_data[*] event_ready hist_ready}]
set bus_outputs [get_ports {hit_ready event_valid event_data[*] hist_valid hist_data[*]}]

set_input_delay  {*}$core_reference -min 0.0 $bus_inputs
set_input_delay  {*}$core_reference -max 3.7 $bus_inputs
set_output_delay {*}$core_reference -min 0.0 $bus_outputs
set_output_delay {*}$core_reference -max 4.2 $bus_outputs

set_input_delay  {*}$core_reference -min 0.0 [get_ports t0]
set_input_delay  {*}$core_reference -max 5.1 [get_ports t0]

# ------------------------------------------------------------------------------
# APB ports
# ------------------------------------------------------------------------------

set apb_reference [at_mean_arrival pclk]

set apb_inputs  [get_ports {apb_sel apb_enable apb_write apb_addr[*] apb_wdata[*]}]
set apb_outputs [get_ports {apb_rdata[*] apb_ready apb_slverr}]

set_input_delay  {*}$apb_reference -min 0.0  $apb_inputs
set_input_delay  {*}$apb_reference -max 18.0 $apb_inputs
set_output_delay {*}$apb_reference -min 0.0  $apb_outputs
set_output_delay {*}$apb_reference -max 18.0 $apb_outputs

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------

# Chains 0 to 14 shift on clk and chain 15 on pclk. The scan ports carry no
# data in this mode and take the budgets of the other ports of their clock.
set core_scan_inputs  {}
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_inputs  "scan_in\[$chain\]"
    lappend core_scan_outputs "scan_out\[$chain\]"
}

set_input_delay  {*}$core_reference -min 0.0 [get_ports $core_scan_inputs]
set_input_delay  {*}$core_reference -max 3.7 [get_ports $core_scan_inputs]
set_output_delay {*}$core_reference -min 0.0 [get_ports $core_scan_outputs]
set_output_delay {*}$core_reference -max 4.2 [get_ports $core_scan_outputs]

set_input_delay  {*}$apb_reference -min 0.0  [get_ports {scan_in[15]}]
set_input_delay  {*}$apb_reference -max 18.0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb_reference -min 0.0  [get_ports {scan_out[15]}]
set_output_delay {*}$apb_reference -max 18.0 [get_ports {scan_out[15]}]

# ------------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------------

set_input_delay -clock clk  0.0 [get_ports rst_n]
set_input_delay -clock pclk 0.0 [get_ports presetn]

# Both resets are asserted asynchronously and released through a synchronizer
# in their own domain, so only their route to the synchronizers is bounded.
set_max_delay 9.0 -ignore_clock_latency -from [get_ports {rst_n presetn}]

# The synchronizers take the release, so no removal check applies
set_false_path -hold -from [get_ports {rst_n presetn}]

# ------------------------------------------------------------------------------
# APB bridge crossings
# ------------------------------------------------------------------------------

# clk and pclk are asynchronous. The request and acknowledge levels pass two
# stage synchronizers and the address and data are held while they cross, so
# every path between the clocks is bounded in length only.
set_max_delay 9.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]

# The other direction of the same handshake
set_max_delay 9.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]

# No hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# The other direction
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# ------------------------------------------------------------------------------
# Slew
# ------------------------------------------------------------------------------

# This equals the cell library's own limit and binds only at the SRAM address
# and mask pins, whose 0.04 ns limit no cell can drive.
set_max_transition 1.5 [current_design]
