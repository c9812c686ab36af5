# Global routing

source flow/common/openroad.tcl
load_design $out/cts.odb
set ::clock_tree_built 1
load_constraints
set_wire_model
apply_dont_use
set_global_routing_layers
set start [clock seconds]

# Take the non-default rules off the clock nets
# The tree builder gives its nets double spacing. On the top, one gcell left over capacity by them kept the
# router in rounds that each relaxed a single net's rule, and its incremental rounds after repair ran for
# over 25 minutes, so the clock nets route with the default rule.
if {[setting CLOCK_NDR] == 0} {
    set relaxed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} {
            $net setNonDefaultRule NULL
            incr relaxed
        }
    }
    puts "global route: non-default rules taken off $relaxed clock nets"
}

# Route
# The clock gates whose enable is tied high are timed with that pin freed. Their tie nets were once routed
# here with the pin in place and the pin freed again, but OpenSTA then kept the tie's constant on the
# enable: a census of run R12's slice after that found the 1,367 endpoints behind the three always-on
# gates untimed, so repair here never saw them. The tie nets are routed with their pins at the end.
pin_access
global_route -congestion_iterations 50 -congestion_report_file $out/groute_congestion.rpt -verbose
estimate_parasitics -global_routing
report_slack "global route"

# Legalize and route again after each repair
# Repair routes the nets that it builds itself; the cells that legalization moves are routed incrementally.
# The first route above must end without overflow. The repair rounds add few cells, and a gcell or two that
# they leave over capacity is resolved by detailed routing.
proc legalize_and_route {} {
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
}

# Repair on routed parasitics
# Routed wires carry about a third more capacitance than global routes, so slew and capacitance keep a
# margin here; without it, sign-off of the routed slice found 137 pins over the slew limit.
repair_design -slew_margin 30 -cap_margin 20
legalize_and_route
report_slack "global route repair_design"
foreach round {1 2} {
    repair_timing -setup -setup_margin [setting CTS_SETUP_MARGIN]
    repair_timing -hold -setup_margin [setting CTS_SETUP_MARGIN] -hold_margin [setting CTS_HOLD_MARGIN] \
        -max_buffer_percent 30
    legalize_and_route
    report_slack "global route repair_timing $round"
}

# Repair slew and capacitance again
# The timing rounds buffer long nets with small cells and keep no slew margin: run R6's slice ended with
# 16 pins over the slew limit behind BUFx2 drivers of long pipeline nets that the first repair had passed.
repair_design -slew_margin 30 -cap_margin 20
legalize_and_route
report_slack "global route final repair_design"
stage_hook groute
check_placement -verbose

# Route the tie nets again with their pins
# Reconnecting the freed enables inside an incremental round marks their nets for routing, in case a
# repair round rerouted one without its pin.
global_route -start_incremental
restore_tied_gates
global_route -end_incremental -allow_congestion

# Report
# The first global route stops with an error while any overflow is left.
global_connect
set counts [count_cells]
puts [format "global route: %d standard cells (%.0f um2), no overflow after the first route, %d s" \
    [dict get $counts standard] [dict get $counts area] [expr {[clock seconds] - $start}]]
save_stage groute
