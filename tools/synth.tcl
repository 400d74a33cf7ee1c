# =============================================================================
# synth.tcl                  Gate netlist of the posadas block
# =============================================================================

set top        posadas
set rtl_files  $::env(POSADAS_RTL)
set sdc_file   $::env(POSADAS_SDC)
set netlist    $::env(POSADAS_NETLIST)
set report_dir $::env(POSADAS_REPORTS)
set stage_dir  $::env(POSADAS_STAGES)

set cell_dir   $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set sram_dir   $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set srams      {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8}

file mkdir $report_dir

set_thread_count $::env(NUM_CORES)

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

# The slow corner goes first since it sets the units, and the macros last
read_liberty $cell_dir/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach sram $srams {
    read_liberty $sram_dir/lib/${sram}_TT_1p8V_25C.lib
}

read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
foreach sram $srams {
    read_lef $sram_dir/lef/$sram.lef
}

# Every register must have a scan twin of the same timing, so enable flops,
# dual-output flops and latches are barred along with the kit's probe and
# power-domain cells.
set_dont_use {
    sky130_fd_sc_hd__probe_p_*
    sky130_fd_sc_hd__probec_p_*
    sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__edf*
    sky130_fd_sc_hd__sedf*
    sky130_fd_sc_hd__sdf*
    sky130_fd_sc_hd__dfxbp_*
    sky130_fd_sc_hd__dfrbp_*
    sky130_fd_sc_hd__dfsbp_*
    sky130_fd_sc_hd__dfbb*
    sky130_fd_sc_hd__dl*
}

# -----------------------------------------------------------------------------
# Design rules and registers
# -----------------------------------------------------------------------------

# Registers keep their names, polarity and equal copies, so that the sign-off
# RTL check and the equivalence checker can pair them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set_reset_inputs {rst_n presetn}

# One tie cell for each constant output, so that the scan_out ports can be
# taken over by the chains one by one
set_tie_cells -per_port

# Gates found by synthesis have their test enable tied low here; the scan
# insertion step joins it to scan_en.
set_clock_gating -cells sky130_fd_sc_hd__sdlclkp_1 -min_bits 4

# -----------------------------------------------------------------------------
# Sources and constraints
# -----------------------------------------------------------------------------

# Units stay modules so that every cell carries its unit's name. Their ports
# are registered, so little is lost at the borders.
set_keep_hierarchy {
    apb_bridge config_regs hit_ingress cluster_builder pixel_store
    close_queue close_lane event_output histogram
}

read_rtl -top $top {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# An instantiated gate whose enable is constant would otherwise be removed
set_dont_touch [get_cells -hierarchical -filter "ref_name == sky130_fd_sc_hd__sdlclkp_1"]

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

synthesize -stages $stage_dir
write_hints $stage_dir

report_results     > $report_dir/synth_results.txt
report_estimate    > $report_dir/synth_estimate.txt
report_cell_usage  > $report_dir/synth_cells.txt
report_checks -path_count 20 > $report_dir/synth_paths.txt
report_self_check  > $report_dir/synth_self_check.txt

write_netlist -flat -paths $netlist

# -----------------------------------------------------------------------------
# Cell count by unit
# -----------------------------------------------------------------------------

# Counted from the written netlist, whose names begin with the unit instance
set counts {}
set areas  {}
set source [open $netlist r]
while {[gets $source line] >= 0} {
    if {![regexp {^\s+(sky130\S+)\s+\\?(\S+)\s+\($} $line -> master name]} {
        continue
    }
    set unit $top
    regexp {^([^.]+)\.} $name -> unit
    set area [get_property [lindex [get_lib_cells */$master] 0] area]
    dict incr counts $unit
    if {![dict exists $areas $unit]} {
        dict set areas $unit 0.0
    }
    dict set areas $unit [expr {[dict get $areas $unit] + $area}]
}
close $source

set total_count 0
set total_area  0.0
set table [open $report_dir/synth_units.txt w]
puts $table [format "%-20s %8s %12s" unit cells area_um2]
foreach unit [lsort [dict keys $counts]] {
    set count [dict get $counts $unit]
    set area  [dict get $areas $unit]
    puts $table [format "%-20s %8d %12.1f" $unit $count $area]
    incr total_count $count
    set total_area [expr {$total_area + $area}]
}
puts $table [format "%-20s %8d %12.1f" total $total_count $total_area]
close $table
