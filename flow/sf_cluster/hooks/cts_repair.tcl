# Macro clock pins beside their buffers

# Slices clocked ahead of their balance point
# The tree builder's target for a slice's clock pin is the registers' mean arrival less the slice's mean
# insertion delay (cts.tcl). On run T17's global routes, 93 of the top's 101 failing setup endpoints started
# at slice outputs (the worst -100.7 ps, from u_slice0/tbl_req_op[1] into the crossbar's entry clock gates),
# while every slice input kept 86 ps or more of setup slack at SS, and the paths from slice outputs 20 ps or
# more of hold slack at FF. Each slice's branch is therefore tried on every tap that arrives no later than
# its own, its wire buffer at that tap's sink nearest the slice, and it keeps the one that brings the clock
# pin nearest block_clock_advance ps ahead of the target, if that is earlier than where it stands. The nets
# between the clock port and the root buffer, at the inputs of the repeaters (wire*) that placement's repair
# put on that wire, count as taps here too.
set block_clock_advance 40
foreach inst [$block getInsts] {
    if {![string match wire* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL" || [lsearch -exact $taps $net] >= 0 || ![ungated $net]} {
        continue
    }
    lappend taps $net
    dict set tap_arrival [$net getName] [arrival [$inst getName]/A]
    puts [format "cts: tap %s added at %.1f ps" [$net getName] [dict get $tap_arrival [$net getName]]]
}

# Hang a branch's wire buffer on a tap net, at the tap's sink nearest the branch, and return the clock pin's
# arrival
proc hang_branch {wire_buffer net x y pin_name} {
    set best ""
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [$iterm getInst] eq $wire_buffer} {
            continue
        }
        lassign [$iterm getAvgXY] found sink_x sink_y
        set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $sink_x $sink_y]
        }
    }
    set input [$wire_buffer findITerm A]
    $input disconnect
    $input connect $net
    if {$best ne ""} {
        $wire_buffer setLocation [lindex $best 1] [lindex $best 2]
    }
    estimate_parasitics -placement
    return [arrival $pin_name]
}

estimate_parasitics -placement
set updated {}
foreach branch $branches {
    lassign $branch count target x y net pin_name wire_name
    set macro [$block findInst [regsub {/[^/]+$} $pin_name ""]]
    if {$macro eq "NULL" || [[$macro getMaster] getName] ni [setting BLOCKS]} {
        lappend updated $branch
        continue
    }
    set wanted [expr {$target - $block_clock_advance}]
    set wire_buffer [$block findInst $wire_name]
    lassign [$wire_buffer getLocation] old_x old_y
    set branch_start [arrival $pin_name]
    set best [list [expr {abs($branch_start - $wanted)}] $net $branch_start $old_x $old_y]
    foreach tap $taps {
        if {$tap eq $net || [dict get $tap_arrival [$tap getName]] > [dict get $tap_arrival [$net getName]]} {
            continue
        }
        set arrival_now [hang_branch $wire_buffer $tap $x $y $pin_name]
        puts [format "cts: slice branch %d on %s (%.1f ps): clock pin at %.1f ps, against %.1f ps" $count \
            [$tap getName] [dict get $tap_arrival [$tap getName]] $arrival_now $wanted]
        if {$arrival_now < $branch_start && abs($arrival_now - $wanted) < [lindex $best 0]} {
            lassign [$wire_buffer getLocation] new_x new_y
            set best [list [expr {abs($arrival_now - $wanted)}] $tap $arrival_now $new_x $new_y]
        }
    }
    lassign $best error chosen arrival_best best_x best_y
    set input [$wire_buffer findITerm A]
    $input disconnect
    $input connect $chosen
    $wire_buffer setLocation $best_x $best_y
    puts [format "cts: slice branch %d stays on %s: clock pin at %.1f ps (%.1f before), target %.1f ps less %d" \
        $count [$chosen getName] $arrival_best $branch_start $target $block_clock_advance]
    lappend updated [list $count $target $x $y $chosen $pin_name $wire_name]
}
set branches $updated
detailed_placement
estimate_parasitics -placement
foreach branch $branches {
    lassign $branch count target x y net pin_name wire_name
    set macro [$block findInst [regsub {/[^/]+$} $pin_name ""]]
    if {$macro ne "NULL" && [[$macro getMaster] getName] in [setting BLOCKS]} {
        puts [format "cts: %s clocked at %.1f ps, %.1f ps ahead of its balance point" $pin_name \
            [arrival $pin_name] [expr {$target - [arrival $pin_name]}]]
    }
}

# Port registers near their mean arrival (port_skew.tcl)
source flow/sf_cluster/port_skew.tcl

# Split the wide macro branches
# A branch buffer that drives three table macros over 51 um left their clock pins at 71.5 ps at TT, over
# the 60 ps clock slew limit, so each branch wider than the leaf span gets a buffer for its far macros.
set leaf_splits_before $leaf_splits
foreach inst [$block getInsts] {
    if {![string match *macro_clock_pins* [$inst getName]]} {
        continue
    }
    set sinks [lmap iterm [[[$inst findITerm Y] getNet] getITerms] {
        expr {[$iterm isInputSignal] ? $iterm : [continue]}
    }]
    if {[llength $sinks] > 1} {
        place_leaf $inst $sinks
    }
}
detailed_placement
global_connect
estimate_parasitics -placement
puts "cts: [expr {$leaf_splits - $leaf_splits_before}] macro clock branches split"
