# =============================================================================
# grt_pre.tcl                Global routing capacity by layer
# =============================================================================

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Lower layers lose more to pin access and the met1 rails. Set here rather
# than at the floorplan, since the placer reads them too and would inflate
# the cells.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.20
set_global_routing_layer_adjustment met4 0.15

set_routing_layers -signal met1-met4 -clock met3-met4
