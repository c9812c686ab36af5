# Stage timing by mode

source flow/common/openroad.tcl
set stage $::env(STAGE)
set mode $::env(MODE)
load_design $out/$stage.odb

# Read the mode's constraints
# Test controls keep the mode's case analysis here. Clocks propagate once the tree is built.
if {$stage ni {placed stitched}} {
    set ::clock_tree_built 1
}
release_tied_gates
read_sdc $::env(SDC)

# Read parasitics
# The final stage leaves its extracted SPEF beside its database, global routing keeps its routes in the
# database, and earlier stages are estimated from placement.
set spef $out/$stage.spef
set_wire_model
if {[file exists $spef]} {
    read_spef $spef
    set parasitics "extracted"
} elseif {$stage eq "groute"} {
    estimate_parasitics -global_routing
    set parasitics "global routes"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# Report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out/$stage.$mode.$corner.timing
report_checks -path_delay min -group_path_count 5 -digits 1 >> $out/$stage.$mode.$corner.timing
set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set hold_tns [sta::total_negative_slack_cmd min]
puts [format "timing: %s %s %s at %s, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps (%s)" \
    $top $stage $mode $corner [expr {min($wns, 0.0) * 1e12}] [expr {$tns * 1e12}] \
    [expr {min($hold, 0.0) * 1e12}] [expr {$hold_tns * 1e12}] $parasitics]
