# Clock tree

source flow/common/openroad.tcl
source flow/common/floorplan_util.tcl
load_design $out/stitched.odb
load_constraints
set_wire_model
apply_dont_use
set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER] \
    -clock [setting MIN_CLOCK_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER]
set block [ord::get_db_block]
set start [clock seconds]

# Take the macros off the clock
# The tree builder gives macros a tree of their own, which clocks them well ahead of the registers. Their
# clock pins leave the net for the build and join the register tree after it.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm clk]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        error "cts: macro [$inst getName] has no connected clk pin"
    }
    set bterms [[$pin getNet] getBTerms]
    if {[llength $bterms] != 1} {
        error "cts: macro [$inst getName] is not clocked straight from a port"
    }
    if {[info exists clock_port] && $clock_port ne [[lindex $bterms 0] getName]} {
        error "cts: macros are clocked from both $clock_port and [[lindex $bterms 0] getName]"
    }
    set clock_port [[lindex $bterms 0] getName]
    lappend macro_clocks $pin
    $pin disconnect
}
puts "cts: [llength $macro_clocks] macro clock pins held out of the tree, clocked from $clock_port"

# Build the tree
set buffers [lmap size [setting CTS_BUFFERS] {format "BUFx%s_ASAP7_75t_%s" $size $primary_tag}]
clock_tree_synthesis -buf_list $buffers -root_buf [lindex $buffers end] \
    -sink_clustering_enable -repair_clock_nets {*}[setting CTS_ARGS]
set tree_buffers [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] clkbuf*]]
stage_hook cts_tree

# Time the tree before the macros join it
set ::clock_tree_built 1
read_sdc $::env(SDC)
release_tied_gates
estimate_parasitics -placement

# Arrival of a pin in ps
proc arrival {pin_name} {
    return [expr {[get_property [get_pins $pin_name] arrival_max_rise] * 1.0}]
}

# Find the ungated tree nets
# A macro must hang ahead of every clock gate, so only nets that reach the macros' own clock port through
# buffers alone are taps. The tck tree is no tap: hung on it, a slice was once clocked by tck.
proc ungated {net} {
    while {1} {
        if {[llength [$net getBTerms]] > 0} {
            return [expr {[[lindex [$net getBTerms] 0] getName] eq $::clock_port}]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} {
            return 0
        }
    }
}

set taps {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match clkbuf* [$inst getName]] && ![string match ICG* $master]} {
        continue
    }
    set input [$inst findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]
    set net [$input getNet]
    if {$net ne "NULL" && [ungated $net] && [lsearch -exact $taps $net] < 0} {
        lappend taps $net
    }
}
set tap_arrival [dict create]
foreach net $taps {
    set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set sink [lindex $sinks 0]
    dict set tap_arrival [$net getName] [arrival [[$sink getInst] getName]/[[$sink getMTerm] getName]]
}

# Find the registers' mean arrival
set total 0.0
set count 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        set total [expr {$total + [arrival [$inst getName]/CLK]}]
        incr count
    }
}
set register_arrival [expr {$total / $count}]
puts [format "cts: %d ungated taps, registers clocked at %.1f ps on average" [llength $taps] \
    $register_arrival]

# Hang the macros on the register tree
# Each facing pair joins a tap through two buffers of its own: one at the tap drives the long wire, and one
# beside the pair drives the macros' clock pins, whose load is too large for that wire. The tap is the one
# nearest the pair among those whose arrival plus the branch's delay comes within a few ps of the pair's
# target, which is the registers' mean arrival plus the offset of its macro class.
set pairs [dict create]
foreach pin $macro_clocks {
    set inst [$pin getInst]
    set name [$inst getName]
    if {[[$inst getMaster] getName] in [setting BLOCKS]} {
        dict set pairs [list BLOCK $name] [list $pin]
        continue
    }
    set class [expr {[string match -nocase *tag* $name] ? "TAG" : "OTHER"}]
    lassign [$pin getAvgXY] found x y
    set placed 0
    dict for {key members} $pairs {
        lassign [[lindex $members 0] getAvgXY] found other_x other_y
        if {[lindex $key 0] eq $class && abs($other_x - $x) < [dbu 40] && abs($other_y - $y) < [dbu 100]} {
            dict lappend pairs $key $pin
            set placed 1
            break
        }
    }
    if {!$placed} {
        dict set pairs [list $class $name] [list $pin]
    }
}

# Read a hardened block's insertion delay
# The block's slow view gives the shortest and longest paths from its clock pin to its registers, and the
# top aims the block's clock pin so that their middle meets the top's registers.
proc block_insertion {master} {
    set path [file dirname $::out]/$master/$master.SS.lib
    set handle [open $path]
    set text [read $handle]
    close $handle
    set values {}
    foreach type {min_clock_tree_path max_clock_tree_path} {
        set pattern [format {timing_type : %s;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $type]
        if {![regexp $pattern $text -> value]} {
            error "cts: $path gives no $type"
        }
        lappend values $value
    }
    return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

# Driving instance of a net
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "cts: net [$net getName] has no driver"
}

# Choose a tap for a branch
# Taps within the arrival window are ranked by distance; without one, the nearest arrival wins. The result is
# the tap net and the place of its sink nearest the branch's loads.
proc choose_tap {x y target delay} {
    set window [setting MACRO_CLOCK_WINDOW]
    set best ""
    foreach net $::taps {
        set error [expr {abs([dict get $::tap_arrival [$net getName]] + $delay - $target)}]
        set nearest_distance ""
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            lassign [$iterm getAvgXY] found sink_x sink_y
            set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
            if {$nearest_distance eq "" || $distance < $nearest_distance} {
                set nearest_distance $distance
                set nearest_x $sink_x
                set nearest_y $sink_y
            }
        }
        set score [expr {$error <= $window ? $nearest_distance : 1e12 + $error * 1e6}]
        if {$best eq "" || $score < [lindex $best 0]} {
            set best [list $score $net $nearest_x $nearest_y]
        }
    }
    return [lrange $best 1 end]
}

set buffer_cell [format "BUFx%s_ASAP7_75t_%s" [setting MACRO_CLOCK_BUFFER] $primary_tag]
set branches {}
set branch_count 0
dict for {key pins} $pairs {
    incr branch_count
    if {[lindex $key 0] eq "BLOCK"} {
        set master [[[lindex $pins 0] getInst] getMaster]
        set target [expr {$register_arrival - [block_insertion [$master getName]]}]
    } else {
        set target [expr {$register_arrival + [setting MACRO_CLOCK_OFFSET_[lindex $key 0]]}]
    }

    # Centre of the pair
    set x 0
    set y 0
    foreach pin $pins {
        lassign [$pin getAvgXY] found pin_x pin_y
        incr x $pin_x
        incr y $pin_y
    }
    set x [expr {$x / [llength $pins]}]
    set y [expr {$y / [llength $pins]}]

    # Hang the pair on its tap
    lassign [choose_tap $x $y $target [setting MACRO_BRANCH_DELAY]] net tap_x tap_y
    foreach pin $pins {
        $pin connect $net
    }
    estimate_parasitics -placement
    set names [lmap pin $pins {sta::get_full_name [sta::find_pin [[$pin getInst] getName]/clk]}]

    # Buffer beside the pair
    # insert_buffer adds the hierarchy and a number to the name given, so each buffer is found as its net's driver.
    insert_buffer -buffer_cell $buffer_cell -net [$net getName] -load_pins [get_pins $names] \
        -location [list [um $x] [um $y]] \
        -buffer_name macro_clock_pins_$branch_count -net_name macro_clock_pins_$branch_count
    set pins_buffer [net_driver [[lindex $pins 0] getNet]]

    # Buffer at the tap
    insert_buffer -buffer_cell $buffer_cell -net [$net getName] -load_pins [get_pins [$pins_buffer getName]/A] \
        -location [list [um $tap_x] [um $tap_y]] \
        -buffer_name macro_clock_wire_$branch_count -net_name macro_clock_wire_$branch_count
    set wire_buffer [net_driver [[$pins_buffer findITerm A] getNet]]
    if {![string match *macro_clock_wire* [$wire_buffer getName]]} {
        error "cts: branch $branch_count has no wire buffer"
    }
    lappend branches [list $branch_count $target $x $y $net [lindex $names 0] [$wire_buffer getName]]
    puts [format "cts: macro clock branch %d from %s (%.1f ps, target %.1f ps), %.1f um to %s" $branch_count \
        [$net getName] [dict get $tap_arrival [$net getName]] $target \
        [um [expr {abs($tap_x - $x) + abs($tap_y - $y)}]] [join [lmap pin $pins {[$pin getInst] getName}] " "]]
}

# Correct each branch by its measured delay
# A branch's delay follows its length and load, so each built branch is timed, and its wire buffer moves to
# another tap where its macros miss their target by more than the window.
foreach round {1 2 3} {
    estimate_parasitics -placement
    set moved 0
    set updated {}
    foreach branch $branches {
        lassign $branch count target x y net pin_name wire_name
        set arrival_now [arrival $pin_name]
        if {abs($arrival_now - $target) <= [setting MACRO_CLOCK_WINDOW]} {
            lappend updated $branch
            continue
        }
        set delay [expr {$arrival_now - [dict get $tap_arrival [$net getName]]}]
        lassign [choose_tap $x $y $target $delay] new_net tap_x tap_y
        if {$new_net ne $net} {
            set wire_buffer [$block findInst $wire_name]
            set input [$wire_buffer findITerm A]
            $input disconnect
            $input connect $new_net
            $wire_buffer setLocation $tap_x $tap_y
            incr moved
            puts [format "cts: round %d, branch %d at %.1f ps against %.1f ps moves from %s to %s (%.1f ps)" $round \
                $count $arrival_now $target [$net getName] [$new_net getName] [dict get $tap_arrival [$new_net getName]]]
        }
        lappend updated [list $count $target $x $y $new_net $pin_name $wire_name]
    }
    set branches $updated
    if {$moved == 0} {
        break
    }
}
detailed_placement

# Order the chains by clock leaf
source flow/common/scan_reorder.tcl
reorder_chains $out/$top.stitched.chains $out/$top.chains

# Time with the built tree
# The constraints are read again, so the port delays count from the registers' mean clock arrival. The
# census gives the hold slack of each endpoint class before repair, the worst of both corners.
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
report_slack "clock tree"
report_clock_skew -digits 1
source flow/common/hold_census.tcl
hold_census $out/cts_hold.census

# Repair setup, then hold, at every loaded corner
stage_hook cts_repair
repair_design
repair_timing -setup -setup_margin [setting CTS_SETUP_MARGIN]
repair_timing -hold -setup_margin [setting CTS_SETUP_MARGIN] -hold_margin [setting CTS_HOLD_MARGIN] \
    -max_buffer_percent 30
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_slack "cts repair"
report_clock_skew -digits 1
foreach pin $macro_clocks {
    set name [[$pin getInst] getName]/clk
    puts [format "cts: %s clocked at %.1f ps" $name [arrival $name]]
}

# Report
global_connect
set counts [count_cells]
puts [format "cts: %d standard cells (%.0f um2), %d tree buffers, %d s" [dict get $counts standard] \
    [dict get $counts area] $tree_buffers [expr {[clock seconds] - $start}]]
save_stage cts
