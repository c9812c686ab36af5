# Slew repair on the routed top
#
# Run T20's sign-off failed the slew limit (320 ps) at one pin in every mode and corner: the net from
# place4639 (BUFx5, output slew 70 ps) ran 105 um east to eight loads, and its far load,
# u_table/u_way3/u_vector/_203_/A2, read 343.7 ps at SS. The ECO stage swaps flavours alone against slew, and
# a faster driver does not shorten a wire. This stage reads the ECO's last database, extracts it afresh, and
# gives each signal net whose wire makes a load's slew at SS exceed SLEW_REPAIR_BOUND ps (the load's slew
# SLEW_REPAIR_WIRE ps or more above the driver's) a buffer at the centroid of its far loads, those more
# than half the farthest load's distance from the driver, which then drives them. A net whose far loads
# have less than SLEW_REPAIR_GUARD ps of setup slack is left and named, and so is a net whose driver makes
# the slew; the stage fails if such a net is over the specification's 320 ps. Slews at the slices' pins are
# counted and reported but not repaired. The new buffers are legalized, their
# nets and those of any cell that legalization moved lose their wires and are routed again, and the rows
# are filled. With SLEW_REPAIR_DRY_RUN = 1 the stage reports what it would do and writes nothing.
source flow/common/openroad.tcl

# Second session: make the repairs on the ECO's database and route them
# The first try made the edits and routed them in the session that had extracted and timed the database,
# and its detailed route took every net for unrouted (1,095,872 violations at 80% of its first iteration
# on T20's database). As in the ECO stage (eco.tcl and eco_apply.tcl), a fresh session reads the
# database, makes the listed edits and routes only the nets that lost their wires.
if {[info exists ::env(SLEW_REPAIR_ROUTE)] && $::env(SLEW_REPAIR_ROUTE)} {
    load_design $out/eco2.odb
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set buffer_cell [format "BUFx4_ASAP7_75t_%s" $primary_tag]
    set start [clock seconds]
    set handle [open $out/slew.repairs]
    set repairs [split [string trim [read $handle]] "\n"]
    close $handle

    # Insert the buffers
    # insert_buffer may name the buffer in its load's hierarchy and appends a number, so each new cell is
    # found as the driver of its first far load's new net.
    set new_cells {}
    set count 0
    foreach repair $repairs {
        lassign $repair net_name pin_names cx cy
        incr count
        insert_buffer -buffer_cell $buffer_cell -net $net_name -load_pins [get_pins $pin_names] \
            -location [list [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}]] \
            -buffer_name slew_repair_$count -net_name slew_repair_$count
        set first [lindex $pin_names 0]
        set iterm [[$block findInst [regsub {/[^/]+$} $first ""]] findITerm [regsub {^.*/} $first ""]]
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} {
                lappend new_cells [[$other getInst] getName]
            }
        }
    }
    if {[llength $new_cells] != [llength $repairs]} {
        error "slew repair: [llength $repairs] buffers inserted but [llength $new_cells] found"
    }

    # Legalize the new cells and take the wires off their nets and those of any cell that moved
    remove_fillers
    foreach inst [$block getInsts] {
        set location([$inst getName]) [$inst getLocation]
    }
    detailed_placement
    check_placement
    set changed $new_cells
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[info exists location($name)] && $location($name) ne [$inst getLocation] && $name ni $new_cells} {
            lappend changed $name
        }
    }
    set dirty [dict create]
    foreach name $changed {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set dirty [$net getName] $net
            }
        }
    }
    dict for {name net} $dirty {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts [format "slew repair: %d buffers, %d cells moved by legalization, %d nets to route again" \
        [llength $new_cells] [expr {[llength $changed] - [llength $new_cells]}] [dict size $dirty]]

    # Route
    set_global_routing_layers
    global_route -allow_congestion
    set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER] \
        -clock [setting MIN_CLOCK_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER]
    detailed_route -output_drc $out/slew_drc.rpt -verbose 1
    set violations [count_route_violations $out/slew_drc.rpt]
    if {$violations > 0} {
        error "slew repair: the route ended with $violations DRC violations ($out/slew_drc.rpt)"
    }
    fill_rows
    check_placement
    puts [format "slew repair: %d nets routed again, 0 DRC violations, %d s" [dict size $dirty] \
        [expr {[clock seconds] - $start}]]

    # Lockup latches into the slices' scan inputs in the fastest flavour
    # The top times a slice's scan input by the slice's view. Flat, run T20's lockup latch
    # scan_lockup_13_14 (DLLx1 RVT, 226.5 ps of slew over 14.2 fF into slice 3) reached
    # u_slice3/u_row_merge/_7865_/SI through the slice's port and hold buffers 2.2 ps after the half
    # cycle, in every functional mode at SS, where the top's sign-off read the pin met. A flavour keeps the
    # cell's outline and pins, so the swap needs no routing; the latch launches on the falling edge, so the
    # faster output takes nothing from hold at the next rising edge.
    set lockup_swaps 0
    set swapped [dict create]
    foreach inst [$block getInsts] {
        if {![string match scan_lockup_* [$inst getName]] || ![string match DLL*_R [[$inst getMaster] getName]]} {
            continue
        }
        set drives_slice 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            foreach load [[$iterm getNet] getITerms] {
                if {[$load isInputSignal] && [[[$load getInst] getMaster] isBlock]} {
                    set drives_slice 1
                }
            }
        }
        if {!$drives_slice} {
            continue
        }
        set faster [[ord::get_db] findMaster [regsub {_R$} [[$inst getMaster] getName] "_SL"]]
        if {$faster eq "NULL"} {
            error "slew repair: no SLVT flavour of [[$inst getMaster] getName]"
        }
        dict set swapped [$inst getName] [list [[$inst getMaster] getName] [$faster getName]]
        $inst swapMaster $faster
        incr lockup_swaps
    }
    puts "slew repair: $lockup_swaps lockup latches into slice scan inputs swapped to SLVT"

    # The chain description names each lockup latch's cell, so it follows the swaps.
    set path $out/$top.chains
    set handle [open $path]
    set lines [split [read $handle] "\n"]
    close $handle
    set described 0
    set lines [lmap line $lines {
        if {[regexp {^lockup (\S+) (\S+)(.*)$} $line -> name master rest] && [dict exists $swapped $name]} {
            lassign [dict get $swapped $name] old_master new_master
            # A description that this stage wrote before already names the new cell.
            if {$master ni [list $old_master $new_master]} {
                error "slew repair: $path describes $name as $master, not $old_master"
            }
            incr described
            set line "lockup $name $new_master$rest"
        }
        set line
    }]
    if {$described != $lockup_swaps} {
        error "slew repair: $path describes $described of the $lockup_swaps swapped lockup latches"
    }
    set handle [open $path.tmp w]
    puts -nonewline $handle [join $lines "\n"]
    close $handle
    file rename -force $path.tmp $path

    # No timing here
    # Timed in this session (the tied gates freed, extraction, the gates tied again), T21's first database
    # lost the wire connections of the seven tie nets at their gates' enables, and sign-off's extraction read
    # them as open. The final stage extracts the database and sign-off times it.
    save_stage slew
    exit 0
}

load_design $out/eco2.odb
set ::clock_tree_built 1
release_tied_gates
set ::env(SF_TEST_FREE) 0
read_sdc $::env(SDC)
apply_dont_use
set block [ord::get_db_block]
set start [clock seconds]
set bound [expr {[info exists ::env(SLEW_REPAIR_BOUND)] ? $::env(SLEW_REPAIR_BOUND) : 300.0}]
set wire_part [expr {[info exists ::env(SLEW_REPAIR_WIRE)] ? $::env(SLEW_REPAIR_WIRE) : 100.0}]
set guard [expr {[info exists ::env(SLEW_REPAIR_GUARD)] ? $::env(SLEW_REPAIR_GUARD) : 40.0}]
# The specification's slew limit, ps
set limit [expr {[info exists ::env(SLEW_REPAIR_LIMIT)] ? $::env(SLEW_REPAIR_LIMIT) : 320.0}]
set dry_run [expr {[info exists ::env(SLEW_REPAIR_DRY_RUN)] && $::env(SLEW_REPAIR_DRY_RUN)}]
set buffer_cell [format "BUFx4_ASAP7_75t_%s" $primary_tag]
set dbu [$block getDbUnitsPerMicron]

# Extract
define_process_corner -ext_model_index 0 $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/slew.spef
read_spef $out/slew.spef
report_slack "slew repair before"

# Pin name of an instance terminal, and its slew at SS in ps
proc iterm_name {iterm} {
    return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}
proc iterm_slew {iterm} {
    set pin [get_pins -quiet [iterm_name $iterm]]
    if {$pin eq ""} {
        error "slew repair: OpenSTA finds no pin [iterm_name $iterm]"
    }
    set slew [get_property $pin slew_max]
    if {$slew eq "" || [string match *INF* $slew]} {
        return 0.0
    }
    return $slew
}

# Find the nets
# Every signal net with one driving cell and loads on cells; clock and supply nets are left to their own stages.
set repairs {}
set left 0
set block_nets 0
set block_slew 0.0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
        continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {$driver eq "" || [llength $loads] < 2 || [[[$driver getInst] getMaster] isBlock]} {
        continue
    }
    set worst 0.0
    set block_worst 0.0
    foreach iterm $loads {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set block_worst [expr {max($block_worst, [iterm_slew $iterm])}]
        } else {
            set worst [expr {max($worst, [iterm_slew $iterm])}]
        }
    }
    if {$block_worst > $bound} {
        incr block_nets
        set block_slew [expr {max($block_slew, $block_worst)}]
    }
    if {$worst <= $bound} {
        continue
    }
    set driver_slew [iterm_slew $driver]
    if {$worst - $driver_slew < $wire_part} {
        puts [format "slew repair: %s left, %.1f ps at its loads against %.1f ps at its driver %s (not the wire)" \
            [$net getName] $worst $driver_slew [iterm_name $driver]]
        if {$worst > $limit} {
            incr left
        }
        continue
    }

    # Far loads and their centroid
    lassign [$driver getAvgXY] found dx dy
    set far_distance 0
    set distances {}
    foreach iterm $loads {
        lassign [$iterm getAvgXY] found x y
        set distance [expr {abs($x - $dx) + abs($y - $dy)}]
        lappend distances [list $iterm $distance $x $y]
        set far_distance [expr {max($far_distance, $distance)}]
    }
    set far {}
    set sum_x 0
    set sum_y 0
    set slack_min 1e9
    foreach entry $distances {
        lassign $entry iterm distance x y
        if {$distance > $far_distance / 2} {
            lappend far $iterm
            incr sum_x $x
            incr sum_y $y
            set slack [get_property [get_pins [iterm_name $iterm]] slack_max]
            if {$slack ne "" && ![string match *INF* $slack]} {
                set slack_min [expr {min($slack_min, $slack)}]
            }
        }
    }
    set cx [expr {$sum_x / [llength $far]}]
    set cy [expr {$sum_y / [llength $far]}]
    if {$slack_min < $guard} {
        puts [format "slew repair: %s left, %.1f ps at a load, but its far loads have %.1f ps of setup slack" \
            [$net getName] $worst $slack_min]
        incr left
        continue
    }
    puts [format "slew repair: %s from %s, %.1f ps at a load (%.1f ps at the driver), %d of %d loads beyond %.1f um, setup slack %.1f ps: buffer at (%.1f, %.1f) um" \
        [$net getName] [iterm_name $driver] $worst $driver_slew [llength $far] [llength $loads] \
        [expr {$far_distance / 2.0 / $dbu}] $slack_min [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}]]
    lappend repairs [list [$net getName] [lmap iterm $far {iterm_name $iterm}] $cx $cy]
}
puts [format "slew repair: %d nets over %.0f ps at SS to buffer, %d over %.0f ps left" [llength $repairs] $bound \
    $left $limit]
puts [format "slew repair: %d nets reach slice pins over %.0f ps, the worst at %.1f ps; the slices' views set no slew limit on their pins, and these nets are not buffered here" \
    $block_nets $bound $block_slew]
if {$left > 0} {
    error "slew repair: $left nets over $limit ps cannot take a buffer here"
}
if {[llength $repairs] == 0 && !$dry_run} {
    save_stage slew
    exit 0
}
if {$dry_run} {
    puts "slew repair: dry run, nothing written"
    exit 0
}

# Hand the repairs to a session of its own
set handle [open $out/slew.repairs w]
foreach repair $repairs {
    puts $handle $repair
}
close $handle
set ::env(SLEW_REPAIR_ROUTE) 1
exec openroad -threads $threads -no_init -exit flow/sf_cluster/slew_repair.tcl >@ stdout 2>@ stderr
exit 0

