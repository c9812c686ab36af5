# Scan chain order by clock leaf
#
# The stitch stage orders each chain by location before the clock tree exists, so two neighbours in a
# chain hang on different leaves of the tree about two times in three, and such a hop's hold slack
# follows the skew between the leaves (run R12's tree before hold repair: every scan hop whose two flops
# shared a leaf net had at least 10 ps of hold slack at FF, and all 321 failing hops sat on two leaves).
# Once the tree is built, each run of flops between two fixed elements is ordered again, one leaf net
# after another, so that most neighbours share a leaf. A run is a stretch of flops of one clock source and
# one edge between the chain's ports, lockup latches and blocks; its first and last flop keep their
# places, so the lockup rules and the rule that keeps a crossing capture off the chain's end hold as the
# stitch stage left them, and every chain keeps its flops and its length.
#
# reorder_chains IN OUT reads the stitch stage's description IN, relinks the scan inputs in the loaded
# block and writes the new description OUT.

# Point of an instance
proc reorder_point {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc reorder_distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Leaf net of a flop's clock pin
proc reorder_leaf {inst} {
    set net [[$inst findITerm CLK] getNet]
    return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

# Clock root and edge of a flop: the run key
# The root is the port or first other cell met from the clock pin back through buffers and clock gates.
proc reorder_key {inst} {
    set iterm [$inst findITerm CLK]
    set root none
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            break
        }
        if {[llength [$net getBTerms]]} {
            set root [[lindex [$net getBTerms] 0] getName]
            break
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        set source [$driver getInst]
        set master [[$source getMaster] getName]
        if {[regexp {^ICG} $master]} {
            set iterm [$source findITerm CLK]
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            set iterm [$source findITerm A]
        } else {
            set root [$source getName]
            break
        }
    }
    return [list $root [regexp {^(SDFL|DFFL)} [[$inst getMaster] getName]]]
}

# New order of a run's interior
# Leaves are visited one after another, each walked nearest first from where the last one ended; the leaf
# of the run's last flop comes last, so the walk ends beside it.
proc reorder_interior {first interior last} {
    set groups [dict create]
    foreach inst $interior {
        dict lappend groups [reorder_leaf $inst] $inst
    }
    set point [reorder_point $first]
    set current [reorder_leaf $first]
    set final_leaf [reorder_leaf $last]
    set order {}
    while {[dict size $groups]} {
        if {![dict exists $groups $current]} {
            # Nearest other leaf, keeping the last flop's leaf for the end
            set best ""
            dict for {leaf members} $groups {
                if {$leaf eq $final_leaf && [dict size $groups] > 1} {
                    continue
                }
                foreach inst $members {
                    set distance [reorder_distance $point [reorder_point $inst]]
                    if {$best eq "" || $distance < [lindex $best 0]} {
                        set best [list $distance $leaf]
                    }
                }
            }
            set current [lindex $best 1]
        }
        set members [dict get $groups $current]
        dict unset groups $current
        while {[llength $members]} {
            set best ""
            set index 0
            foreach inst $members {
                set distance [reorder_distance $point [reorder_point $inst]]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $index]
                }
                incr index
            }
            set inst [lindex $members [lindex $best 1]]
            set members [lreplace $members [lindex $best 1] [lindex $best 1]]
            lappend order $inst
            set point [reorder_point $inst]
        }
        set current ""
    }
    return $order
}

# Hops of a flop sequence: shared leaves and wire length in um
proc reorder_hops {flops} {
    set shared 0
    set length 0
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    for {set i 1} {$i < [llength $flops]} {incr i} {
        set a [lindex $flops [expr {$i - 1}]]
        set b [lindex $flops $i]
        if {[reorder_leaf $a] eq [reorder_leaf $b]} {
            incr shared
        }
        set length [expr {$length + [reorder_distance [reorder_point $a] [reorder_point $b]]}]
    }
    return [list $shared [expr {double($length) / $dbu}]]
}

proc reorder_chains {in_path out_path} {
    set block [ord::get_db_block]

    # Cells by the name that the description gives, without escapes
    set by_name [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isSequential]} {
            dict set by_name [string map {\\ ""} [$inst getName]] $inst
        }
    }

    # Read the description
    set handle [open $in_path]
    set lines [split [string trimright [read $handle] "\n"] "\n"]
    close $handle

    # Cut the flop lines into runs
    # A run ends at any other line and where the clock root or edge changes.
    set runs {}
    set run {}
    set run_key ""
    set index 0
    foreach line $lines {
        if {[regexp {^flop (\S+) } $line -> name]} {
            if {![dict exists $by_name $name]} {
                error "scan order: $name of $in_path is not in the block"
            }
            set inst [dict get $by_name $name]
            set key [reorder_key $inst]
            if {[llength $run] && $key ne $run_key} {
                lappend runs $run
                set run {}
            }
            lappend run [list $index $inst $line]
            set run_key $key
        } elseif {[llength $run]} {
            lappend runs $run
            set run {}
        }
        incr index
    }
    if {[llength $run]} {
        lappend runs $run
    }

    # Order each run again
    set before_shared 0
    set after_shared 0
    set before_length 0.0
    set after_length 0.0
    set hops 0
    set kept 0
    set reordered 0
    foreach run $runs {
        set flops [lmap entry $run {lindex $entry 1}]
        lassign [reorder_hops $flops] shared length
        incr before_shared $shared
        set before_length [expr {$before_length + $length}]
        incr hops [expr {[llength $flops] - 1}]

        # Each hop must be a direct link from QN to SI, as the stitch stage leaves it
        set direct 1
        for {set i 1} {$i < [llength $flops]} {incr i} {
            set from [[[lindex $flops [expr {$i - 1}]] findITerm QN] getNet]
            set to [[[lindex $flops $i] findITerm SI] getNet]
            if {$from eq "NULL" || $from ne $to} {
                set direct 0
                break
            }
        }
        if {[llength $flops] < 4 || !$direct} {
            if {!$direct} {
                incr kept
                puts "scan order: run from [[lindex $flops 0] getName] kept, a hop is not a direct link"
            }
            incr after_shared $shared
            set after_length [expr {$after_length + $length}]
            continue
        }
        set order [concat [list [lindex $flops 0]] \
            [reorder_interior [lindex $flops 0] [lrange $flops 1 end-1] [lindex $flops end]] \
            [list [lindex $flops end]]]
        if {[llength $order] != [llength $flops] || [llength [lsort -unique $order]] != [llength $flops]} {
            error "scan order: run from [[lindex $flops 0] getName] lost or repeated a flop"
        }
        lassign [reorder_hops $order] shared length
        incr after_shared $shared
        set after_length [expr {$after_length + $length}]
        incr reordered

        # Relink: every scan input after the first takes its new neighbour's output
        set outputs [lmap inst $order {[$inst findITerm QN] getNet}]
        foreach inst [lrange $order 1 end] {
            [$inst findITerm SI] disconnect
        }
        for {set i 1} {$i < [llength $order]} {incr i} {
            [[lindex $order $i] findITerm SI] connect [lindex $outputs [expr {$i - 1}]]
        }

        # The description's lines follow the new order
        set positions [lmap entry $run {lindex $entry 0}]
        set text [dict create]
        foreach entry $run {
            dict set text [lindex $entry 1] [lindex $entry 2]
        }
        foreach position $positions inst $order {
            lset lines $position [dict get $text $inst]
        }
    }

    # Write the description
    set handle [open $out_path.tmp w]
    puts $handle [join $lines "\n"]
    close $handle
    file rename -force $out_path.tmp $out_path
    puts [format "scan order: %d runs ordered by clock leaf, %d kept; of %d hops %d shared a leaf before and %d after;\
        scan wire %.0f um before and %.0f um after; wrote %s" $reordered $kept $hops $before_shared $after_shared \
        $before_length $after_length $out_path]
}
