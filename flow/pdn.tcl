# =============================================================================
# pdn.tcl                    Core and SRAM power grid
# =============================================================================

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPB$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^vccd1$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VNB$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------

# Only the met5 straps reach the die edge, so the block is fed at their west
# and east ends, where the chip grid continues.
define_pdn_grid -name core -voltage_domains CORE -pins met5

add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
# The met4 pitch over the cells is set by the static drop budget, not by
# the rails: the drop is almost all on the met5 straps from the die edges,
# and each met4 pair with its via stacks takes signal tracks on met2 to met4.
add_pdn_stripe -grid core -layer met4 -width 1.60 -pitch $::env(POSADAS_STRAP_PITCH) -offset 13.57
add_pdn_stripe -grid core -layer met5 -width 1.60 -pitch 27.20 -offset 13.60 \
    -extend_to_boundary

add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# -----------------------------------------------------------------------------
# SRAM grid
# -----------------------------------------------------------------------------

# The macros obstruct met1 to met4 only, so the core's met5 straps run over
# them and drop onto their vccd1 and vssd1 columns on met4.
define_pdn_grid -name sram -macro -voltage_domains CORE \
    -cells {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} \
    -halo {2.0 2.0 2.0 2.0} -grid_over_boundary

add_pdn_connect -grid sram -layers {met4 met5}
