# Hold census of a database (flow/common/hold_census.tcl), run on its own
#
# Environment: LEVEL, OUT (the level's build folder, for a top's block views), CORNER (one corner),
# CENSUS_DB (database), CENSUS_PARASITICS (placement, global_route, or a SPEF file), CENSUS_REPORT (path).
# With global_route, the database is routed globally again before the estimate.

source flow/common/openroad.tcl
source flow/common/hold_census.tcl
foreach name {CENSUS_DB CENSUS_PARASITICS CENSUS_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "census: FAIL, $name is not set"
        exit 1
    }
}
load_design $::env(CENSUS_DB)
set ::clock_tree_built 1
load_constraints
set_wire_model
set parasitics $::env(CENSUS_PARASITICS)
switch -- $parasitics {
    placement {
        estimate_parasitics -placement
    }
    global_route {
        set_global_routing_layers
        global_route -allow_congestion
        estimate_parasitics -global_routing
    }
    default {
        if {![file exists $parasitics]} {
            puts "census: FAIL, $parasitics does not exist"
            exit 1
        }
        read_spef $parasitics
    }
}
report_slack "census $corner $parasitics"
hold_census $::env(CENSUS_REPORT)
