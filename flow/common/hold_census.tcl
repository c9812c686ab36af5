# Hold census: hold slack by endpoint class and the clock of each scan hop
#
# hold_census PATH writes PATH (a summary) and PATH.endpoints (one line an endpoint: class, pin, slack in
# ps) from the session's loaded design, constraints and parasitics, for the one corner loaded or the corner
# named by the second argument. Classes: scan (a flop's SI pin, or a lockup latch's D pin), data (a flop's
# other data pins), gate (clock gate enables), macro (inputs of SRAM macros and hardened blocks) and port
# (output ports). A scan hop is traced from its SI (or lockup D) pin back through buffers to the flop or
# latch that launches it, and the summary gives the clock arrival difference between the two and whether
# they hang on the same leaf net of the tree.

proc census_bin {slack} {
    return [expr {int(floor($slack / 5.0)) * 5}]
}

# Driving instance of a net, or NULL
proc census_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Launching element of a scan pin, through buffers and delay cells
proc census_launch {iterm} {
    set buffers 0
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return [list NULL $buffers]
        }
        set driver [census_driver $net]
        if {$driver eq "NULL"} {
            return [list NULL $buffers]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB)} $master]} {
            incr buffers
            set iterm [$inst findITerm A]
            continue
        }
        if {[regexp {^(SDF|DFF|DLL|DHL)} $master]} {
            return [list $inst $buffers]
        }
        return [list NULL $buffers]
    }
    return [list NULL $buffers]
}

# Clock pin arrival and the leaf net of an element
# OpenSTA gives times in the constraints' unit, which is the ps of the kit's Liberty.
proc census_clock {inst corner_args} {
    set pin [$inst findITerm CLK]
    set net [$pin getNet]
    set name [$inst getName]/CLK
    set arrival [get_property [get_pins $name] arrival_max_rise]
    return [list $arrival [expr {$net eq "NULL" ? "" : [$net getName]}]]
}

proc hold_census {path {corner ""}} {
    set block [ord::get_db_block]
    set corner_args [expr {$corner eq "" ? {} : [list -corner $corner]}]
    set classes {scan data gate macro port}
    set counts [dict create]
    set bins [dict create]
    set worst [dict create]
    set unconstrained 0
    set lines {}
    set hops {}
    foreach class $classes {
        dict set counts $class 0
        dict set bins $class [dict create]
    }

    # Collect endpoints
    set endpoints {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set master_name [$master getName]
        if {[$master isBlock]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]
                    && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
                    lappend endpoints [list macro [$inst getName]/[[$iterm getMTerm] getName] $iterm]
                }
            }
            continue
        }
        if {[regexp {^ICG} $master_name]} {
            foreach pin {ENA SE} {
                set iterm [$inst findITerm $pin]
                if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                    lappend endpoints [list gate [$inst getName]/$pin $iterm]
                }
            }
        } elseif {[regexp {^(SDF|DFF)} $master_name]} {
            foreach pin {D SI SE} {
                set iterm [$inst findITerm $pin]
                if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                    continue
                }
                lappend endpoints [list [expr {$pin eq "SI" ? "scan" : "data"}] [$inst getName]/$pin $iterm]
            }
        } elseif {[regexp {^D[HL]L} $master_name]} {
            set iterm [$inst findITerm D]
            set kind [expr {[string match *scan_lockup* [$inst getName]] ? "scan" : "data"}]
            lappend endpoints [list $kind [$inst getName]/D $iterm]
        }
    }

    # Slack of each endpoint
    foreach endpoint $endpoints {
        lassign $endpoint class name iterm
        set slack [get_property [get_pins $name] slack_min]
        if {![string is double -strict $slack] || abs($slack) > 1e6} {
            incr unconstrained
            continue
        }
        dict incr counts $class
        set bin [census_bin $slack]
        set class_bins [dict get $bins $class]
        dict incr class_bins $bin
        dict set bins $class $class_bins
        if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
            dict set worst $class [list $slack $name]
        }
        lappend lines [format "%s %s %.2f" $class $name $slack]
        if {$class eq "scan"} {
            lassign [census_launch $iterm] launch buffers
            if {$launch ne "NULL"} {
                lappend hops [list $name [$iterm getInst] $launch $buffers $slack]
            }
        }
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT"} {
            continue
        }
        set slack [get_property [get_ports [$bterm getName]] slack_min]
        if {![string is double -strict $slack] || abs($slack) > 1e6} {
            incr unconstrained
            continue
        }
        dict incr counts port
        set class_bins [dict get $bins port]
        dict incr class_bins [census_bin $slack]
        dict set bins port $class_bins
        if {![dict exists $worst port] || $slack < [lindex [dict get $worst port] 0]} {
            dict set worst port [list $slack [$bterm getName]]
        }
        lappend lines [format "port %s %.2f" [$bterm getName] $slack]
    }

    # Clock of each scan hop
    set shared 0
    set skew_bins [dict create]
    set skews {}
    set buffered 0
    set hop_bins [dict create]
    foreach hop $hops {
        lassign $hop name capture launch buffers slack
        lassign [census_clock $capture $corner_args] capture_arrival capture_leaf
        lassign [census_clock $launch $corner_args] launch_arrival launch_leaf
        set skew [expr {$capture_arrival - $launch_arrival}]
        lappend skews $skew
        dict incr skew_bins [census_bin $skew]
        set same [expr {$capture_leaf ne "" && $capture_leaf eq $launch_leaf}]
        incr shared $same
        dict incr hop_bins [list [expr {$same ? "shared" : "apart"}] [census_bin $slack]]
        if {$buffers > 0} {
            incr buffered
        }
    }

    # Write
    set handle [open $path w]
    puts $handle "# Hold census (flow/common/hold_census.tcl): slack in ps by endpoint class, 5 ps bins"
    foreach class $classes {
        set count [dict get $counts $class]
        if {$count == 0} {
            puts $handle [format "class %-5s endpoints 0" $class]
            continue
        }
        lassign [dict get $worst $class] worst_slack worst_name
        puts $handle [format "class %-5s endpoints %d worst %.1f at %s" $class $count $worst_slack $worst_name]
        set class_bins [dict get $bins $class]
        foreach bin [lsort -integer [dict keys $class_bins]] {
            puts $handle [format "bin %-5s %5d %5d %d" $class $bin [expr {$bin + 5}] [dict get $class_bins $bin]]
        }
    }
    puts $handle "unconstrained $unconstrained"
    set hop_count [llength $hops]
    puts $handle [format "hops %d traced, %d through buffers, %d on a shared leaf net" $hop_count $buffered $shared]
    if {$hop_count} {
        set sorted [lsort -real $skews]
        puts $handle [format "hop skew ps (capture less launch): min %.1f median %.1f max %.1f" [lindex $sorted 0] \
            [lindex $sorted [expr {$hop_count / 2}]] [lindex $sorted end]]
        foreach bin [lsort -integer [dict keys $skew_bins]] {
            puts $handle [format "bin skew %5d %5d %d" $bin [expr {$bin + 5}] [dict get $skew_bins $bin]]
        }
        foreach key [lsort -index 1 -integer [lsort -index 0 [dict keys $hop_bins]]] {
            lassign $key leaf bin
            puts $handle [format "bin hop-%-6s %5d %5d %d" $leaf $bin [expr {$bin + 5}] [dict get $hop_bins $key]]
        }
    }
    close $handle
    set handle [open $path.endpoints w]
    puts $handle [join $lines "\n"]
    close $handle
    puts "census: wrote $path ([llength $lines] endpoints, $hop_count scan hops, $shared on a shared leaf)"
}
