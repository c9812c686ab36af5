# Placement

source flow/common/openroad.tcl
source flow/common/floorplan_util.tcl
load_design $out/scan.odb
load_constraints
set_wire_model
apply_dont_use
set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER]
set start [clock seconds]

# Build a buffer tree on a net by recursive bisection of its sinks
# repair_design buffers a net of thousands of scan enables as one long chain, which takes over a
# nanosecond. A tree of clusters of at most leaf_size sinks keeps it to a few stages.
proc bisect {pins leaf_size} {
    if {[llength $pins] <= $leaf_size} {
        return [list $pins]
    }
    set xs [lmap pin $pins {lindex [$pin getAvgXY] 1}]
    set ys [lmap pin $pins {lindex [$pin getAvgXY] 2}]
    set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -command [list apply {{index a b} {
        expr {[lindex [$a getAvgXY] $index] - [lindex [$b getAvgXY] $index]}}} $index] $pins]
    set half [expr {[llength $sorted] / 2}]
    return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $leaf_size] \
        [bisect [lrange $sorted $half end] $leaf_size]]
}

proc build_buffer_tree {net leaf_size} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_$::primary_tag]
    set level 0
    while {1} {
        set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $sinks] <= $leaf_size} {
            break
        }
        set groups [bisect $sinks $leaf_size]
        foreach group $groups {
            set name "[$net getName]_tree${level}_[incr ::tree_count]"
            set buffer [odb::dbInst_create $block $master $name]

            # Give the net its own name, since Verilog forbids a net and an instance of one name.
            set branch [odb::dbNet_create $block ${name}_out]
            set x 0
            set y 0
            foreach sink $group {
                lassign [$sink getAvgXY] found sink_x sink_y
                incr x $sink_x
                incr y $sink_y
                $sink disconnect
                $sink connect $branch
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $branch
            $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
            $buffer setPlacementStatus PLACED
        }
        puts "flow: [$net getName] tree level $level, [llength $groups] buffers"
        incr level
    }
    global_connect
}

# Place globally
# The scan enable is held out of the placer's own buffering and gets its tree once cells have places.
set scan_net [[[ord::get_db_block] findBTerm scan_en] getNet]
set_dont_touch [get_nets [$scan_net getName]]
global_placement -timing_driven -density [setting PLACE_DENSITY]
unset_dont_touch [get_nets [$scan_net getName]]
set tree_count 0
build_buffer_tree $scan_net 24
tie_gates_locally
estimate_parasitics -placement
report_slack "global placement"

# Repair slew, capacitance and fanout
repair_design
estimate_parasitics -placement
report_slack "repair_design"

# Legalize
detailed_placement
estimate_parasitics -placement
report_slack "detailed placement"

# Repair setup
# repair_design sizes the buffer trees of wide fanouts for slew alone, so their drivers are sized again
# for the clock on legal places, and the cells moved by the repair are legalized once more.
repair_timing -setup -setup_margin [setting PLACE_SETUP_MARGIN]
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_slack "repair_timing"

# Connect the supplies of the repair buffers
stage_hook place
global_connect

# Report
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out/placed.timing
report_checks -path_delay min -group_path_count 5 -digits 1 >> $out/placed.timing
report_design_area
set counts [count_cells]
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ([dict get $counts area] + [macro_area] + [physical_area]) / $core_area}]
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *_SL [[$inst getMaster] getName]]} {
        incr slvt
    }
}
puts [format "placed: %d standard cells (%.0f um2), %d taps, %d macros, utilization %.1f%%, SLVT %.1f%%, %d s" \
    [dict get $counts standard] [dict get $counts area] [dict get $counts physical] [dict get $counts macro] \
    $utilization [expr {100.0 * $slvt / [dict get $counts standard]}] [expr {[clock seconds] - $start}]]
save_stage placed

# Draw the layout
# The power grid, taps and blockages are left out, so the cells, macros and pins show. Cells are drawn only
# when they span a few pixels, so the picture is wide and the README's copy is scaled down from it.
set picture_options {}
foreach option {Nets/Power Nets/Ground Instances/Physical/* Blockages/*} {
    lappend picture_options -display_option [list $option false]
}
save_image -width 2400 {*}$picture_options $out/placed.png
