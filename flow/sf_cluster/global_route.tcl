# Top global routing

# Repair slew on placement estimates
# On global-route parasitics, repair_design routes each net that it buffers again before the next one, and
# on the top's trial database it had not ended after an hour, where the slice's took minutes. The top's
# slew and capacitance are repaired on placement estimates with the same margins, and timing repair still
# reads the routes. The repaired cells are legalized and every net is routed again, because the router's
# incremental mode crashed (signal 11 in addDirtyNet) on the nets that the repair had made without it.
rename repair_design repair_design_on_routes
proc repair_design {args} {
    estimate_parasitics -placement
    repair_design_on_routes {*}$args
    detailed_placement
    global_route -allow_congestion
    estimate_parasitics -global_routing
}

source flow/common/global_route.tcl
