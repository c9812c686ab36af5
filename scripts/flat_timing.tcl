# Flat timing across the hierarchy

# Read the arguments
# MODE and CORNER pick the constraints and the Liberty corner. TOP_NETLIST and BLOCK_NETLIST are the final
# netlists of the top and the slice. SPEF is the whole cluster's, stitched from both levels' SPEFs.
foreach name {MODE CORNER TOP_NETLIST BLOCK_NETLIST SPEF SDC} {
    if {![info exists ::env($name)]} {
        puts "flat: FAIL, $name is not set"
        exit 1
    }
}
foreach name {TOP_NETLIST BLOCK_NETLIST SPEF SDC} {
    if {![file exists $::env($name)]} {
        puts "flat: FAIL, $name $::env($name) does not exist"
        exit 1
    }
}
set mode $::env(MODE)
set ::env(LEVEL) sf_cluster
if {![info exists ::env(OUT)]} {
    set ::env(OUT) [file dirname $::env(TOP_NETLIST)]
}
source flow/common/settings.tcl
set corner $::env(CORNER)
set_thread_count $threads
suppress_message STA 1212

# Read the kit and both netlists
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach library [concat [cell_libraries $corner] $macro_libraries] {
    read_liberty $library
}
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(BLOCK_NETLIST)

# Link flat
# A hierarchical link keeps a net that crosses a slice boundary as two nets, and the parasitics of the stitched
# net then miss the drivers on the other side. Flat, each such net is one net named as at the top.
link_design sf_cluster
set block [ord::get_db_block]

# Free the clock gates held open
# The kit's ICG times an open gate (ENA or SE at 1) by a falling arc alone, so OpenSTA passes no rising edge
# through it and the registers behind it would stay untimed. Every mode but shift holds scan_en constant, so
# there the SE pins are disconnected and lose no gating check. Shift leaves scan_en free and keeps them, so
# that its paths to the gates are timed. Enables tied high are disconnected in every mode. This is done before
# the SDC, whose port budgets measure the clock at the registers, and before the SPEF, because a disconnect
# drops a net's parasitics.
set released_scan 0
set released_tied 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set scan_enable [$inst findITerm SE]
    if {$mode ne "shift" && [$scan_enable getNet] ne "NULL"} {
        $scan_enable disconnect
        incr released_scan
    }
    set enable [$inst findITerm ENA]
    set net [$enable getNet]
    if {$net eq "NULL"} {
        continue
    }
    foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [string match TIEHI* [[[$driver getInst] getMaster] getName]]} {
            $enable disconnect
            incr released_tied
            break
        }
    }
}
puts "flat: $released_scan clock gates timed without their scan enable, $released_tied with a tied enable as free"

# Read parasitics
# Each net that crosses a slice boundary is one net of the stitched SPEF, named as at the top. Read per slice
# with -path, the slice's half of such a net would stay apart from the top's half.
read_spef $::env(SPEF)

# Read the mode's constraints
# Clocks propagate through the built trees of both levels. The constraints start their search for a mode
# register at a slice pin, which a flat link no longer has, so each such pin is replaced by the loads of the
# top net that reaches it. The rewritten constraints are kept beside the reports.
set ::clock_tree_built 1
set handle [open $::env(TOP_NETLIST)]
set top_netlist [read $handle]
close $handle
set handle [open $::env(SDC)]
set constraints [read $handle]
close $handle
foreach {reference slice port} [regexp -all -inline {\[get_pins (u_slice\d+)/(\w+)\]} $constraints] {
    set start [string first "sf_slice $slice (" $top_netlist]
    if {$start < 0} {
        puts "flat: FAIL, $slice is not in $::env(TOP_NETLIST)"
        exit 1
    }
    set connections [string range $top_netlist $start [string first ");" $top_netlist $start]]
    if {![regexp "\\.$port\\(\\s*(\\S+)\\s*\\)" $connections match net]} {
        puts "flat: FAIL, $slice/$port is not connected in $::env(TOP_NETLIST)"
        exit 1
    }
    set flat_pins "\[get_pins -of_objects \[get_nets {$net}\] -filter {direction == input}\]"
    set constraints [string map [list $reference $flat_pins] $constraints]
    puts "flat: $slice/$port found through net $net"
}

# Port budgets against the top's registers
# The constraints count each port budget from the register nearest the mean clock arrival (at_mean_arrival).
# The top's sign-off reads the slices by their views, so its mean is that of the top's own registers; linked
# flat, the slices' registers join it, and on T18 with R18 the reference became a register inside slice 3 and
# output hold failed at FF by up to 5.5 ps on ports that the top's sign-off passed. Here the reference is the
# top register, rising-edge and not a clock gate or macro, nearest the mean of the top's registers of that
# clock at the loaded corner, with the same budgets.
proc flat_mean_arrival {clock} {
    # Both levels' trees are built, so every clock is propagated, as at_mean_arrival would have set it.
    set_propagated_clock [all_clocks]
    set latencies {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        set name [get_full_name $pin]
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {[string match u_slice* $name] || [string match ICG* $master] || [string match fakeram* $master]
                || [string match DFFL* $master]} {
            continue
        }
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {$early eq "" || $late eq "" || [string match *INF* "$early $late"]} {
            continue
        }
        lappend latencies [list $name [expr {($early + $late) / 2.0}]]
    }
    if {[llength $latencies] == 0} {
        puts "flat: FAIL, no top register of $clock for the port budgets"
        exit 1
    }
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $latencies {lindex $entry 1}]] / [llength $latencies]}]
    set best ""
    foreach entry $latencies {
        set off [expr {abs([lindex $entry 1] - $mean)}]
        if {$best eq "" || $off < [lindex $best 1]} {
            set best [list [lindex $entry 0] $off]
        }
    }
    puts [format "flat: %s budgets from %s, %.1f ps from the mean of %d top registers (%.1f ps)" $clock \
        [lindex $best 0] [lindex $best 1] [llength $latencies] $mean]
    return [list -clock $clock -reference_pin [get_pins [lindex $best 0]]]
}
set references [regexp -all {\[at_mean_arrival } $constraints]
set constraints [string map {{[at_mean_arrival } {[flat_mean_arrival }} $constraints]
puts "flat: $references port budget references taken from the top's registers"

set flat_sdc $::env(OUT)/flat.$mode.$corner.sdc
set handle [open $flat_sdc w]
puts -nonewline $handle $constraints
close $handle
read_sdc $flat_sdc

# Derate the slice macros
# Like the table's macros, the tag and pointer macros have only a typical view.
set slice_macros [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -early 0.90 $slice_macros
set_timing_derate -cell_delay -late 1.10 $slice_macros

# Check the annotation
# Every driven net with a load must carry extracted parasitics, so an unread SPEF cannot pass. Drivers
# without a load, such as the tree builder's dummy loads, have no wire to annotate. Loads are counted across
# the hierarchy, because a net from a slice port into the top has none in the slice.
proc hierarchy_loads {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} {
        return 0
    }
    set loads 0
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
        set other [$pins next]
        if {[$other is_leaf] && [$other is_load]} {
            incr loads
        }
    }
    $pins finish
    return $loads
}

set annotation_report $::env(OUT)/flat.$mode.$corner.annotation
report_parasitic_annotation -report_unannotated > $annotation_report
set handle [open $annotation_report]
set annotation_lines [split [read $handle] "\n"]
close $handle
set unannotated 0
set partial 0
set examples {}
set counted 0
set list ""
foreach line $annotation_lines {
    if {[regexp {^Found \d+ unannotated drivers} $line]} {
        set list whole
        set counted 1
        continue
    }
    if {[regexp {^Found \d+ partially unannotated drivers} $line]} {
        set list partial
        continue
    }

    # Partly annotated drivers list their unannotated loads below them, indented further
    if {$list eq "" || [string trim $line] eq "" || [regexp {^\s\s} $line]} {
        continue
    }
    set name [string trim $line]
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        puts "flat: FAIL, the annotation report names $name, which is not a pin"
        exit 1
    }
    if {[hierarchy_loads $pin] == 0} {
        continue
    }
    if {$list eq "whole"} {
        incr unannotated
    } else {
        incr partial
    }
    if {[llength $examples] < 5} {
        lappend examples $name
    }
}
if {!$counted} {
    puts "flat: FAIL, the annotation report in $annotation_report has no count of unannotated drivers"
    exit 1
}
if {[llength $examples]} {
    puts "flat: drivers without full parasitics include [join $examples {, }]"
}

# Report
set report $::env(OUT)/flat.$mode.$corner.timing
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
set setup [sta::worst_slack_cmd max]
set setup_total [sta::total_negative_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set hold_total [sta::total_negative_slack_cmd min]
puts [format "flat: %s at %s, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps, %d unannotated and %d partly annotated drivers" \
    $mode $corner [expr {min($setup, 0.0) * 1e12}] [expr {$setup_total * 1e12}] [expr {min($hold, 0.0) * 1e12}] \
    [expr {$hold_total * 1e12}] $unannotated $partial]
set failures {}
if {$unannotated > 0} {
    lappend failures "$unannotated drivers without parasitics"
}
if {$partial > 0} {
    lappend failures "$partial drivers partly without parasitics"
}
if {$setup < 0} {
    lappend failures [format "setup %.1f ps" [expr {$setup * 1e12}]]
}
if {$hold < 0} {
    lappend failures [format "hold %.1f ps" [expr {$hold * 1e12}]]
}

# Time the scan-enable tree
# In shift, scan_en must settle at every scan-enable and clock-gate test pin within the 5 ns of its budget.
# Its settling time runs from the tester's drive at the port to the latest of those pins, and no path from the
# port is a failure. Path properties are in the Liberty's unit, ps.
if {$mode eq "shift"} {
    set settle_paths [find_timing_paths -from [get_ports scan_en] -path_delay max -group_path_count 100000 \
        -endpoint_path_count 1]
    set settle 0.0
    set settle_pin ""
    set settle_slack inf
    foreach path_end $settle_paths {
        set points [get_property $path_end points]
        set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
        if {$delay > $settle} {
            set settle $delay
            set settle_pin [get_full_name [get_property [lindex $points end] pin]]
        }
        set settle_slack [expr {min($settle_slack, [get_property $path_end slack])}]
    }
    set scan_pins 0
    foreach inst [$block getInsts] {
        set scan_enable [$inst findITerm SE]
        if {$scan_enable eq "NULL" || [$scan_enable getNet] eq "NULL"} {
            continue
        }
        set tied 0
        foreach driver [[$scan_enable getNet] getITerms] {
            if {[$driver isOutputSignal] && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
                set tied 1
            }
        }
        incr scan_pins [expr {!$tied}]
    }
    if {[llength $settle_paths] == 0} {
        lappend failures "no path from scan_en"
    } elseif {[llength $settle_paths] < $scan_pins} {
        lappend failures "[expr {$scan_pins - [llength $settle_paths]}] of $scan_pins scan-enable pins untimed from scan_en"
    }
    if {[llength $settle_paths] > 0} {
        puts [format "flat: scan_en times %d of %d scan-enable pins and settles in %.1f ps at %s (%s), setup slack %.1f ps" \
            [llength $settle_paths] $scan_pins $settle $corner $settle_pin $settle_slack]
    }
}

if {[llength $failures]} {
    puts "flat: FAIL $mode at $corner, [join $failures {, }] (paths in $report)"
    exit 1
}
puts "flat: PASS $mode at $corner"
