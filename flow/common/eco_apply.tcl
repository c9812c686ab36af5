# ECO swaps, clock skew edits, hold buffers and port repeaters on the pass's input database

source flow/common/openroad.tcl
set eco_in $::env(ECO_IN)
set eco_out $::env(ECO_OUT)
set physical $::env(ECO_PHYSICAL)

# Detailed route whose error lines are kept
# OpenROAD raises an error with its code alone (DRT-1231); the pin that it names is only in the log, so the
# route's log is copied to ECO_OUT.route.log and its error lines are returned with the code.
proc eco_detailed_route {out eco_out} {
    set log $out/$eco_out.route.log
    if {![catch {tee -file $log [list detailed_route -output_drc $out/eco_drc.rpt -verbose 1]} message]} {
        return ""
    }
    set lines {}
    if {[file exists $log]} {
        set handle [open $log]
        foreach line [split [read $handle] "\n"] {
            if {[string match {*\[ERROR*} $line]} {
                lappend lines [string trim $line]
            }
        }
        close $handle
    }
    return [string trim "$message [join $lines { }]"]
}

# Second and third sessions of a pass whose incremental route did not finish
# The incremental route below writes ECO_OUT.preroute.odb (edits made, cells legalized, fillers out) and
# ECO_OUT.reroute (why it stopped) and ends its session; eco.tcl then starts this file again.
# ECO_REROUTE = 1: the pins that the reason names (DRT-1231 names a pin without an access point, on a net
# that the ECO may not have touched) lose the wires of every net on their cells, beside the nets that the
# edits made dirty, and the incremental route runs again from the same database. Where it stops again, or
# the reason names no pin of the database, it writes the new reason and ends.
# ECO_REROUTE = 2: every signal and clock net loses its wires and is routed as the route stage routes
# groute.odb: pin access, global route, detailed route from the guides. Supply nets keep their special
# wiring. Trial R13's slice and runs R14, R15 and T16 took this path at once after DRT-1231 at an SE pin, and
# setup read worse after it: R15's slice -49.6 ps against -33.6 ps before the edits, T16's top -118.7 ps
# against -64.5 ps.
if {[info exists ::env(ECO_REROUTE)] && $::env(ECO_REROUTE) == 1} {
    set handle [open $out/$eco_out.reroute]
    set reason [string trim [read $handle]]
    close $handle
    load_design $out/$eco_out.preroute.odb
    set block [ord::get_db_block]
    source flow/common/eco_names.tcl
    set start [clock seconds]
    set cells [dict create]
    foreach token [split $reason " \t\n'\"(),;"] {
        set slash [string last "/" $token]
        if {$slash <= 0} {
            continue
        }
        set inst [eco_find_inst [string range $token 0 [expr {$slash - 1}]]]
        if {$inst ne "NULL" && [$inst findITerm [string range $token [expr {$slash + 1}] end]] ne "NULL"} {
            dict set cells [$inst getName] $inst
        }
    }
    if {[dict size $cells] == 0} {
        set handle [open $out/$eco_out.reroute w]
        puts $handle "$reason; the reason names no pin of the database"
        close $handle
        puts "eco reroute: the incremental route $reason; it names no pin of the database, so every net is routed again in a new session"
        exit 0
    }
    set cleared 0
    dict for {name inst} $cells {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
                incr cleared
            }
        }
    }
    puts [format "eco reroute: the incremental route %s; %d nets on %s lose their wires, and it runs again" \
        $reason $cleared [join [dict keys $cells] ", "]]
    set_global_routing_layers
    global_route -allow_congestion
    set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER] \
        -clock [setting MIN_CLOCK_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER]
    set message [eco_detailed_route $out $eco_out]
    if {$message ne ""} {
        set again "stopped again: $message"
    } else {
        set violations [count_route_violations $out/eco_drc.rpt]
        set again [expr {$violations > 0 ? "ended again with $violations DRC violations" : ""}]
    }
    if {$again ne ""} {
        set handle [open $out/$eco_out.reroute w]
        puts $handle "$reason; with the wires of its pins' nets taken off, $again"
        close $handle
        puts [format "eco reroute: the incremental route %s after %d s; every net is routed again in a new session" \
            $again [expr {[clock seconds] - $start}]]
        exit 0
    }
    fill_rows
    check_placement
    puts [format "eco reroute: incremental route again, %d DRC violations, %d s" $violations \
        [expr {[clock seconds] - $start}]]
    save_stage $eco_out
    file delete -force $out/$eco_out.preroute.odb $out/$eco_out.reroute
    exit 0
}
if {[info exists ::env(ECO_REROUTE)] && $::env(ECO_REROUTE) == 2} {
    set handle [open $out/$eco_out.reroute]
    set reason [string trim [read $handle]]
    close $handle
    load_design $out/$eco_out.preroute.odb
    set start [clock seconds]
    set cleared 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr cleared
        }
    }
    puts "eco reroute: the incremental route $reason; $cleared nets lose their wires"
    set_global_routing_layers
    pin_access
    global_route -congestion_iterations 50 -allow_congestion -verbose
    set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER] \
        -clock [setting MIN_CLOCK_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER]
    detailed_route -output_drc $out/eco_drc.rpt -drc_report_iter_step 10 -verbose 1
    set violations [count_route_violations $out/eco_drc.rpt]
    fill_rows
    check_placement
    puts [format "eco reroute: %d nets routed again, %d DRC violations, %d s" $cleared $violations \
        [expr {[clock seconds] - $start}]]
    save_stage $eco_out
    file delete -force $out/$eco_out.preroute.odb $out/$eco_out.reroute
    exit 0
}

load_design $out/$eco_in.odb
set block [ord::get_db_block]
source flow/common/net_names.tcl
source flow/common/eco_names.tcl
name_nets_apart eco

# Swap each listed cell
set count 0
set handle [open $out/$eco_out.swaps]
foreach line [split [read $handle] "\n"] {
    if {[llength $line] != 2} {
        continue
    }
    lassign $line inst_name master_name
    set inst [$block findInst $inst_name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
        error "eco: cannot swap $inst_name to $master_name"
    }
    $inst swapMaster $master
    incr count
}
close $handle
puts "eco: $count swaps applied to $eco_in.odb"

# Insert the hold buffers
# Each listed endpoint pin gets its buffers in a chain ahead of it, placed at the pin's cell; legalization
# then finds them a place among the unchanged cells, which keep theirs.
set inserts {}
set handle [open $out/$eco_out.holds]
foreach line [split [read $handle] "\n"] {
    if {[llength $line] == 3} {
        lappend inserts $line
    }
}
close $handle
# insert_buffer may place a buffer in its load's hierarchy, so the new cells are found by their names'
# absence before the inserts.
foreach inst [$block getInsts] {
    set existing([$inst getName]) 1
}
set buffer_count 0
set dbu [$block getDbUnitsPerMicron]

# Clock skew edits
# remove: the tree's delay buffers named, in one run; their output loads join the run's input net.
# tap: a register's clock pin joins a net higher up its branch. delay: buffers ahead of a clock pin.
set clock_dirty {}
set handle [open $out/$eco_out.clocks]
set clock_edits [lmap line [split [read $handle] "\n"] {expr {[llength $line] > 0 ? $line : [continue]}}]
close $handle
foreach edit $clock_edits {
    set args [lassign $edit kind]
    switch $kind {
        remove {
            if {[llength $args] == 0} {
                error "eco: a remove edit names no buffer"
            }
            foreach name $args {
                if {[$block findInst $name] eq "NULL"} {
                    error "eco: no delay buffer $name"
                }
            }
            set top_inst [$block findInst [lindex $args end]]
            set input [[$top_inst findITerm A] getNet]
            set input_name [$input getName]
            # remove_buffers with no name strips every buffer, and it looks its arguments up as one list, which
            # escapes a name's brackets twice (run T13 stopped here on g_queue\[0\]): it gets each buffer as
            # the instance that its own name finds, and that must be exactly one.
            set cells {}
            foreach name $args {
                set cell [get_cells -quiet $name]
                if {[llength $cell] != 1} {
                    error "eco: the timer finds [llength $cell] instances for $name"
                }
                lappend cells $cell
            }
            remove_buffers {*}$cells
            set net [$block findNet $input_name]
            if {$net eq "NULL"} {
                set net [[[$block findInst [lindex $args 0]] findITerm A] getNet]
            }
            lappend clock_dirty $net
            puts "eco: removed $args, [$net getName] drives [expr {[llength [$net getITerms]] - 1}] pins"
        }
        tap {
            lassign $args pin_name net_name
            regexp {^(.*)/([^/]+)$} $pin_name -> inst_name mterm_name
            set iterm [[eco_find_inst $inst_name] findITerm $mterm_name]
            set old [$iterm getNet]
            set new [$block findNet $net_name]
            if {$new eq "NULL"} {
                error "eco: no net $net_name"
            }
            $iterm disconnect
            $iterm connect $new
            lappend clock_dirty $old $new
            puts "eco: $pin_name moved from [$old getName] to $net_name"
        }
        delay {
            lassign $args pin_name count master_name
            set inst [eco_find_inst [regsub {/[^/]+$} $pin_name ""]]
            lassign [$inst getLocation] x y
            for {set index 0} {$index < $count} {incr index} {
                set name eco_clock_$buffer_count
                insert_buffer -buffer_cell $master_name -load_pins [get_pins $pin_name] -location [list \
                    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name -net_name ${name}_net
                incr buffer_count
            }
            puts "eco: $count $master_name ahead of $pin_name"
        }
        default {
            error "eco: unknown clock edit $edit"
        }
    }
}

foreach entry $inserts {
    lassign $entry pin_name buffers master_name
    set pin [get_pins $pin_name]
    set inst [eco_find_inst [regsub {/[^/]+$} $pin_name ""]]
    lassign [$inst getLocation] x y
    for {set index 0} {$index < $buffers} {incr index} {
        set name eco_hold_$buffer_count
        insert_buffer -buffer_cell $master_name -load_pins $pin -location [list [expr {double($x) / $dbu}] \
            [expr {double($y) / $dbu}]] -buffer_name $name -net_name ${name}_net
        incr buffer_count
    }
}
# Repeaters on long port wires
# With ECO_REPEATER_SPAN set, an output port whose driver stands more than that many um from it gets
# repeaters, one for each span, spaced evenly along one of the two L-shaped paths between them: the one
# that runs the shorter length over macros (hard macros and slices), so that the repeaters stand in the
# channels that the wire takes. The scan stage places each scan output's port buffer at its slice's pin,
# so run T6's sixteen scan outputs ran 210 to 337 um to their ports, 637 ps of slew at scan_out[4], and
# missed output setup by 11.0 ps at sign-off; trial X4 repeated them and that miss was gone in the ECO's
# timing. Run T7 spaced them on the straight line, which crossed the slice: the legalizer put the two
# repeaters of scan_out[12] at the slice's edges 41 and 170 um apart, and that port missed by 15.6 ps.
# The length of a horizontal or vertical segment that runs over the hard macros and slices, whose outlines
# (macro_boxes: {xMin yMin xMax yMax} each) are collected once
proc macro_overlap {x1 y1 x2 y2} {
    set length 0
    foreach box $::macro_boxes {
        lassign $box box_x1 box_y1 box_x2 box_y2
        if {$y1 == $y2} {
            if {$y1 <= $box_y1 || $y1 >= $box_y2} {
                continue
            }
            set low [expr {max(min($x1, $x2), $box_x1)}]
            set high [expr {min(max($x1, $x2), $box_x2)}]
        } else {
            if {$x1 <= $box_x1 || $x1 >= $box_x2} {
                continue
            }
            set low [expr {max(min($y1, $y2), $box_y1)}]
            set high [expr {min(max($y1, $y2), $box_y2)}]
        }
        if {$high > $low} {
            set length [expr {$length + $high - $low}]
        }
    }
    return $length
}
# The point at a distance along the path of corners {x0 y0 x1 y1 x2 y2}
proc path_point {corners distance} {
    lassign $corners x0 y0 x1 y1 x2 y2
    set first [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $first} {
        set fraction [expr {$first > 0 ? double($distance) / $first : 0.0}]
        return [list [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}]]
    }
    set second [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    set fraction [expr {$second > 0 ? double($distance - $first) / $second : 0.0}]
    return [list [expr {$x1 + ($x2 - $x1) * $fraction}] [expr {$y1 + ($y2 - $y1) * $fraction}]]
}
set span [optional_setting ECO_REPEATER_SPAN 0]
set repeated_ports 0
if {$physical && $span > 0} {
    set macro_boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
            continue
        }
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            continue
        }
        lassign [$driver getAvgXY] found driver_x driver_y
        set distance [expr {(abs($driver_x - $port_x) + abs($driver_y - $port_y)) / double($dbu)}]
        set count [expr {int($distance / $span)}]
        if {$count == 0} {
            continue
        }
        set driver_master [[$driver getInst] getMaster]
        if {[string match BUF* [$driver_master getName]]} {
            set master_name [$driver_master getName]
        } else {
            regexp {_ASAP7_75t_(L|R|SL)$} [$driver_master getName] -> tag
            set master_name BUFx12f_ASAP7_75t_$tag
        }
        set across [list $driver_x $driver_y $port_x $driver_y $port_x $port_y]
        set down [list $driver_x $driver_y $driver_x $port_y $port_x $port_y]
        set across_over [expr {[macro_overlap $driver_x $driver_y $port_x $driver_y]
            + [macro_overlap $port_x $driver_y $port_x $port_y]}]
        set down_over [expr {[macro_overlap $driver_x $driver_y $driver_x $port_y]
            + [macro_overlap $driver_x $port_y $port_x $port_y]}]
        set corners [expr {$across_over <= $down_over ? $across : $down}]
        # The repeater nearest the port goes in first; each later one takes the driver's side of the net.
        for {set index $count} {$index >= 1} {incr index -1} {
            lassign [path_point $corners [expr {$distance * $dbu * $index / ($count + 1)}]] x y
            set x [expr {$x / double($dbu)}]
            set y [expr {$y / double($dbu)}]
            set name eco_repeater_$buffer_count
            insert_buffer -buffer_cell $master_name -net [get_nets [[$driver getNet] getName]] \
                -location [list $x $y] -buffer_name $name -net_name ${name}_net
            incr buffer_count
        }
        puts [format "eco: %s %.1f um from its driver, %d repeaters along the path %s first, %.1f um over macros" \
            [$bterm getName] $distance $count [expr {$corners eq $across ? "horizontal" : "vertical"}] \
            [expr {min($across_over, $down_over) / double($dbu)}]]
        incr repeated_ports
    }
}

set new_cells {}
foreach inst [$block getInsts] {
    if {![info exists existing([$inst getName])]} {
        lappend new_cells [$inst getName]
    }
}
puts "eco: [llength $new_cells] new cells, hold buffers ahead of [llength $inserts] endpoints"

# Legalize and route the new cells
# Fillers are taken out and the new buffers legalized; the nets of the new buffers and of any cell that
# legalization moved lose their wires and are routed again, and the other nets keep theirs. With the
# placed cells locked, legalization moved none of the new buffers off their overlaps.
if {[llength $new_cells] > 0 || [llength $clock_dirty] > 0} {
    set start [clock seconds]
    remove_fillers
    foreach inst [$block getInsts] {
        set location([$inst getName]) [$inst getLocation]
    }
    detailed_placement
    check_placement
    set changed $new_cells
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[info exists location($name)] && $location($name) ne [$inst getLocation]} {
            lappend changed $name
        }
    }
    set dirty [dict create]
    foreach net $clock_dirty {
        dict set dirty [$net getName] $net
    }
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
    puts [format "eco: %d cells moved by legalization" [expr {[llength $changed] - [llength $new_cells]}]]
    # The database before routing is kept for a full route in a new session (ECO_REROUTE above), which eco.tcl
    # starts when this incremental route stops with an error or ends with violations. Trial R13's slice
    # stopped here with DRT-1231 (u_pipeline/_5921_/SE without an access point inside a routing window, on
    # a net that the ECO did not touch); a second detailed route in the same session got past it but left
    # 168 spacing violations between the rails and gated clock nets that the ECO had not touched either.
    file delete -force $out/$eco_out.reroute
    write_db $out/$eco_out.preroute.odb
    set_global_routing_layers
    global_route -allow_congestion
    set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER] \
        -clock [setting MIN_CLOCK_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER]
    set message [eco_detailed_route $out $eco_out]
    if {$message ne ""} {
        set reason "stopped: $message"
    } else {
        set violations [count_route_violations $out/eco_drc.rpt]
        set reason [expr {$violations > 0 ? "ended with $violations DRC violations" : ""}]
    }
    if {$reason ne ""} {
        set handle [open $out/$eco_out.reroute w]
        puts $handle $reason
        close $handle
        puts [format "eco: the incremental route %s after %d s; it runs again in a new session" \
            $reason [expr {[clock seconds] - $start}]]
        exit 0
    }
    file delete -force $out/$eco_out.preroute.odb
    fill_rows
    check_placement
    puts [format "eco: %d nets routed again, %d DRC violations, %d s" [dict size $dirty] $violations \
        [expr {[clock seconds] - $start}]]
}
save_stage $eco_out
