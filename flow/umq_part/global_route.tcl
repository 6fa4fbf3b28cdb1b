# ============================================================================
# global_route.tcl : routing capacity of umq_part before global route
# ============================================================================
# The SRAM row blocks M1 to M4 over 42 um, so about 200 nets at each
# abutted SRAM pair detour through the pin channels, and only the vertical
# layers cross the channel mouths. M3 therefore keeps most of its tracks and
# M5 all of them. M2 carries the cells' pins, and routes on it left most of
# the detailed router's violations in run R7, so 45% of its tracks are
# held back and horizontal routes move to M4. The cuts are set here and not
# in FASTROUTE_TCL, which the placer reads.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.0
