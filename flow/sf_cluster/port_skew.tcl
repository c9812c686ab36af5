# Port registers near their mean arrival
# Sourced by the top's cts_repair hook, after the slices' branches have moved and before timing repair.
# Sign-off holds every register of clk on a port path within 5% of the period (55.55 ps) of the mean arrival
# of them all, at every corner. The chain heads and tails are port registers (scan_in and scan_out carry
# budgets in func), and stitching and reordering choose them by place and leaf, not by their tree's depth:
# run T18's top had the head of chain 12, u_table/u_update/_14949_, three levels down the update engine's
# compare gate tree, 97.5 ps after the mean at SS, and its ECO found no buffer of that tree within its reach.
# Here each port register more than port_skew_bound ps from the mean joins another net of its own tree (the
# nets below its clock gate's output, or below the clock port for an ungated one) that brings it inside the
# bound: of the nets whose arrival lies within port_skew_bound less port_skew_room of the mean, the nearest
# ones are tried in turn and the first whose measured arrival is inside the bound, with every load of the net
# under port_slew_bound at SS, is kept. A late register that no net takes gets a buffer of its own at its
# tree's top, beside the clock gate, kept on the same terms. On T19's tree the head of chain 12 again stood
# 87.0 ps after the mean; the gate's own output net, 44.5 um away, brought it to 43.5 ps, but over a wire
# that the gate (ICGx1) drives. The slew bound is the ECO's for clock pins at SS (62 ps, which read 61.2 ps
# at TT on run T7's top, against sign-off's 60), less its 10 ps of room. The walk that finds the port
# registers is the ECO's (eco_skew.tcl), which counted the same 213 registers as sign-off on T18.
set port_skew_bound 45.0
set port_skew_room 10.0
set port_skew_tries 4
set port_skew_reach 80.0
set port_slew_bound 52.0
set port_depth 4
set port_buffer_cell [format "BUFx4_ASAP7_75t_%s" $primary_tag]

proc port_flop {inst} {
    set master [[$inst getMaster] getName]
    expr {[string match DFF* $master] || [string match SDF* $master] || [string match ASYNC_DFF* $master]}
}
proc port_passes {inst} {
    set master [[$inst getMaster] getName]
    expr {[string match BUF* $master] || [string match INV* $master]}
}
proc port_net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Top of a clock pin's own tree and the port at its root
# The top is the output net of the nearest clock gate above the pin, or the clock port's net for an ungated
# pin; the walk passes buffers and clock gates only.
proc port_tree_top {net} {
    set top ""
    while {1} {
        if {[llength [$net getBTerms]] > 0} {
            if {$top eq ""} {
                set top $net
            }
            return [list $top [[lindex [$net getBTerms] 0] getName]]
        }
        set driver [port_net_driver $net]
        if {$driver eq ""} {
            return [list "" ""]
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            if {$top eq ""} {
                set top $net
            }
            set net [[$driver findITerm CLK] getNet]
        } elseif {[string match BUF* $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return [list "" ""]
        }
        if {$net eq "NULL"} {
            return [list "" ""]
        }
    }
}

# Nets below a tree top through buffers, the top itself included unless it is a port's net
proc port_tree_nets {top} {
    set nets {}
    if {[llength [$top getBTerms]] == 0} {
        lappend nets $top
    }
    set queue [list $top]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} {
                continue
            }
            set output [$inst findITerm Y]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} {
                continue
            }
            lappend nets [$output getNet]
            lappend queue [$output getNet]
        }
    }
    return $nets
}

# Arrival at a net's sinks, read at its first sink
proc port_net_arrival {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return [arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
    return ""
}

# Worst slew at SS on a net's loads, ps
proc port_net_slew {net} {
    set worst 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
        if {$slew ne "" && ![string match *INF* $slew] && $slew > $worst} {
            set worst $slew
        }
    }
    return $worst
}

# Whether a clock pin on a net meets the bounds, with the arrival and the net's slew
proc port_fits {name net} {
    set moved [arrival $name/CLK]
    set slew [port_net_slew $net]
    set fits [expr {abs($moved - $::port_mean) <= $::port_skew_bound && $slew <= $::port_slew_bound}]
    return [list $fits $moved $slew]
}

# Registers of clk on port paths
set clock_net [[$block findBTerm $::clock_port] getNet]
set port_registers [dict create]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [regexp {^(clk|tck|rst_n|trst_n|scan_en|tap_.*)$} [$bterm getName]]} {
        continue
    }
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set queue [list [list $net 0]]
    set seen [dict create]
    while {[llength $queue] > 0} {
        set queue [lassign $queue item]
        lassign $item net depth
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[port_flop $inst]} {
                if {[$iterm getMTerm] ne [[$inst findITerm CLK] getMTerm]} {
                    dict set port_registers [$inst getName] $inst
                }
                continue
            }
            if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]
                    || [$inst findITerm CLK] ne "NULL"} {
                continue
            }
            set next_depth [expr {[port_passes $inst] ? $depth : $depth + 1}]
            if {$next_depth > $port_depth} {
                continue
            }
            foreach other [$inst getITerms] {
                if {($forward ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
                    lappend queue [list [$other getNet] $next_depth]
                }
            }
        }
    }
}

# Their arrivals, for those of the clock port's tree
estimate_parasitics -placement
set port_arrivals [dict create]
set port_tops [dict create]
dict for {name inst} $port_registers {
    set clock [$inst findITerm CLK]
    if {[$clock getNet] eq "NULL"} {
        continue
    }
    lassign [port_tree_top [$clock getNet]] tree_top port
    if {$port ne $::clock_port} {
        continue
    }
    dict set port_arrivals $name [arrival $name/CLK]
    dict set port_tops $name $tree_top
}
set port_count [dict size $port_arrivals]
if {$port_count == 0} {
    error "cts: no port register of $::clock_port found"
}
set port_mean 0.0
dict for {name value} $port_arrivals {
    set port_mean [expr {$port_mean + $value}]
}
set port_mean [expr {$port_mean / $port_count}]
puts [format "cts: %d port registers of %s, mean arrival %.1f ps" $port_count $::clock_port $port_mean]

# Move the outliers
set port_moves 0
set port_left 0
set port_buffers 0
dict for {name value} $port_arrivals {
    set deviation [expr {$value - $port_mean}]
    if {abs($deviation) <= $port_skew_bound} {
        continue
    }
    set inst [dict get $port_registers $name]
    set clock [$inst findITerm CLK]
    set old_net [$clock getNet]
    lassign [$inst getLocation] x y
    set candidates {}
    foreach net [port_tree_nets [dict get $port_tops $name]] {
        if {$net eq $old_net} {
            continue
        }
        set net_arrival [port_net_arrival $net]
        if {$net_arrival eq "" || abs($net_arrival - $port_mean) > $port_skew_bound - $port_skew_room} {
            continue
        }
        set driver [port_net_driver $net]
        if {$driver eq ""} {
            continue
        }
        lassign [$driver getLocation] dx dy
        set distance [expr {(abs($dx - $x) + abs($dy - $y)) / double([$block getDbUnitsPerMicron])}]
        if {$distance <= $port_skew_reach} {
            lappend candidates [list $distance $net $net_arrival]
        }
    }
    set kept ""
    foreach candidate [lrange [lsort -real -index 0 $candidates] 0 [expr {$port_skew_tries - 1}]] {
        lassign $candidate distance net net_arrival
        $clock disconnect
        $clock connect $net
        estimate_parasitics -placement
        lassign [port_fits $name $net] fits moved slew
        puts [format "cts: port register %s on %s (%.1f um, %.1f ps): clock at %.1f ps against mean %.1f ps, slew %.1f ps" \
            $name [$net getName] $distance $net_arrival $moved $port_mean $slew]
        if {$fits} {
            set kept [list $net $moved]
            break
        }
        $clock disconnect
        $clock connect $old_net
    }

    # A buffer of its own at the top of its tree
    set tree_top [dict get $port_tops $name]
    if {$kept eq "" && $deviation > 0 && [llength [$tree_top getBTerms]] == 0} {
        incr port_buffers
        lassign [[port_net_driver $tree_top] getLocation] top_x top_y
        # insert_buffer buffers the load pin's own net, so the pin joins the top first.
        $clock disconnect
        $clock connect $tree_top
        estimate_parasitics -placement
        insert_buffer -buffer_cell $port_buffer_cell -net [$tree_top getName] -load_pins [get_pins $name/CLK] \
            -location [list [um $top_x] [um $top_y]] \
            -buffer_name port_clock_$port_buffers -net_name port_clock_$port_buffers
        set net [$clock getNet]
        set buffer [port_net_driver $net]
        estimate_parasitics -placement
        lassign [port_fits $name $net] fits moved slew
        set top_slew [port_net_slew $tree_top]
        puts [format "cts: port register %s on buffer %s at %s: clock at %.1f ps against mean %.1f ps, slew %.1f ps, %.1f ps at the top" \
            $name [$buffer getName] [$tree_top getName] $moved $port_mean $slew $top_slew]
        if {$fits && $top_slew <= $port_slew_bound} {
            set kept [list $net $moved]
        } else {
            $clock disconnect
            $clock connect $old_net
            [$buffer findITerm A] disconnect
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $net
        }
    }
    if {$kept eq ""} {
        estimate_parasitics -placement
        incr port_left
        puts [format "cts: port register %s %.1f ps from the mean left on %s" $name $deviation [$old_net getName]]
        continue
    }
    incr port_moves
    puts [format "cts: port register %s moves from %s (%.1f ps from the mean) to %s (%.1f ps)" $name \
        [$old_net getName] $deviation [[lindex $kept 0] getName] [expr {[lindex $kept 1] - $port_mean}]]
}
estimate_parasitics -placement
puts [format "cts: %d port registers over %.1f ps from the mean moved, %d left" $port_moves $port_skew_bound \
    $port_left]
