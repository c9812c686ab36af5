# Clock skew edits of the ECO stage
#
# Sourced by eco.tcl in its timing session (both corners, extracted parasitics). Where a setup path still
# fails after the flavour swaps and its own logic has no cell left to speed up, the clock of one of its
# registers is moved:
#   - a launching register is clocked earlier, by connecting its clock pin alone to a net higher up in its
#     own gated branch, or else by taking the tree's delay buffers (delaybuf*) out of its branch;
#   - a capturing register is clocked later, by delay buffers ahead of its clock pin.
# A move shifts every register, clock gate and macro below the changed pin (its cone). It is made only
# where each of them keeps, on its data inputs and outputs, the setup guard and the hold target plus a
# margin after the shift, with clock arrivals read at SS (setup) and FF (hold) from this session. A launch
# moved earlier may take hold buffers on the paths it then misses, where their endpoints' setup allows.
# The edits go to eco.clocks; eco_apply.tcl makes them, legalizes the new cells and routes the changed nets.
#
# Run R8's slice: the hold queue's pointer registers were clocked 80 ps late behind two delay buffers
# (268 endpoints at -26.3 ps); taking them out (trial X3) and one buffer ahead of a stage 5 register (trial
# X5) closed setup and hold at sign-off. Run T6's top: the update engine's flag register, 154 ps down its
# own gate's branch, missed that gate's enable by 14.2 ps.

# Cells of the clock network
proc skew_buffer {inst} {
    string match BUF* [[$inst getMaster] getName]
}
proc skew_gate {inst} {
    string match ICG* [[$inst getMaster] getName]
}
proc skew_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}
proc skew_clock_input {inst} {
    if {[skew_gate $inst]} {
        return [$inst findITerm CLK]
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return ""
}
proc skew_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}
proc skew_pin {iterm} {
    get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# Clock arrival at a pin in ps: late at SS, early at FF
proc skew_arrival {iterm type} {
    set pin [skew_pin $iterm]
    if {$pin eq ""} {
        return ""
    }
    set value [get_property $pin [expr {$type eq "max" ? "arrival_max_rise" : "arrival_min_rise"}]]
    if {$value eq "" || [string match *INF* $value]} {
        return ""
    }
    return $value
}

# The clock path of a register's clock pin: the buffers and gates that drive it, nearest first
proc skew_chain {iterm} {
    set chain {}
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            break
        }
        set driver [skew_driver $net]
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        if {![skew_buffer $inst] && ![skew_gate $inst]} {
            break
        }
        lappend chain $inst
        set iterm [skew_clock_input $inst]
        if {$iterm eq "" || $iterm eq "NULL"} {
            break
        }
    }
    return $chain
}

# The cone below a net: {instance clock-pin kind}, kind gate for a clock gate, sink for a register or macro
proc skew_cone {net} {
    set cone {}
    set queue [list $net]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin_name [[$iterm getMTerm] getName]
            if {[skew_buffer $inst] || ([skew_gate $inst] && $pin_name eq "CLK")} {
                if {[skew_gate $inst]} {
                    lappend cone [list $inst $pin_name gate]
                }
                set output [skew_output $inst]
                if {$output ne "" && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            } else {
                lappend cone [list $inst $pin_name sink]
            }
        }
    }
    return $cone
}

# Worst slacks of a cone's data pins in ps: {setup of inputs, hold of inputs, setup of outputs, hold of outputs}
proc skew_cone_slacks {cone} {
    set worst [list 1e9 1e9 1e9 1e9]
    foreach entry $cone {
        lassign $entry inst clock_pin kind
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[[$iterm getMTerm] getName] eq $clock_pin || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$iterm isInputSignal]} {
                set offset 0
            } elseif {[$iterm isOutputSignal] && $kind eq "sink"} {
                set offset 2
            } else {
                continue
            }
            set pin [skew_pin $iterm]
            if {$pin eq ""} {
                continue
            }
            foreach property {slack_max slack_min} index [list $offset [expr {$offset + 1}]] {
                set value [get_property $pin $property]
                if {$value ne "" && ![string match *INF* $value] && $value < [lindex $worst $index]} {
                    lset worst $index $value
                }
            }
        }
    }
    return $worst
}

# Hold paths that a cone clocked earlier by shift ps (at FF) would miss: {1 {{endpoint-pin buffers} ...}}
# for the hold buffers they need, or {0 {}} where an endpoint's setup slack cannot take them.
proc skew_hold_repairs {cone shift} {
    set repairs {}
    set pins {}
    foreach entry $cone {
        lassign $entry inst clock_pin kind
        if {$kind ne "sink"} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set pin [skew_pin $iterm]
                if {$pin ne ""} {
                    lappend pins $pin
                }
            }
        }
    }
    if {[llength $pins] == 0} {
        return [list 1 {}]
    }
    set limit [expr {$::hold_target + $::skew_hold_margin + $shift}]
    set ends {}
    foreach path [find_timing_paths -path_delay min -through $pins -group_path_count 200 -endpoint_path_count 1 \
            -slack_max $limit] {
        lappend ends [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
    foreach end $ends {
        lassign $end pin_name slack
        set deficit [expr {$limit - $slack}]
        set count [expr {int(ceil($deficit / $::hold_delay))}]
        set setup [get_property [get_pins $pin_name] slack_max]
        if {$::hold_buffer eq "" || [[ord::get_db_block] findInst [regsub {/[^/]+$} $pin_name ""]] eq "NULL"
                || ($setup ne "INF" && $setup < $::guard + 2 * $count * $::hold_delay)} {
            return [list 0 {}]
        }
        lappend repairs [list $pin_name $count]
    }
    return [list 1 $repairs]
}

# Can a cone move by shift ps (SS) and shift_fast ps (FF)? Direction earlier or later. Earlier: inputs
# keep setup, outputs keep hold; later: inputs keep hold, outputs keep setup.
proc skew_cone_fits {cone direction shift shift_fast} {
    lassign [skew_cone_slacks $cone] setup_in hold_in setup_out hold_out
    set hold_limit [expr {$::hold_target + $::skew_hold_margin}]
    if {$direction eq "earlier"} {
        return [expr {$setup_in - $shift >= $::guard}]
    }
    return [expr {$hold_in - $shift_fast >= $hold_limit && $setup_out - $shift >= $::guard}]
}

# Is an instance inside a cone?
proc skew_in_cone {cone inst} {
    foreach entry $cone {
        if {[lindex $entry 0] eq $inst} {
            return 1
        }
    }
    return 0
}

set skew_edits {}
set skew_hold_inserts {}
set skew_hold_margin [optional_setting ECO_SKEW_HOLD_MARGIN 5]
set skew_buffer_cell [optional_setting ECO_SKEW_BUFFER BUFx12_ASAP7_75t_$primary_tag]
set skew_delay [optional_setting ECO_SKEW_DELAY_SS 15]
set skew_delay_fast [optional_setting ECO_SKEW_DELAY_FF 8]
set skew_levels [optional_setting ECO_SKEW_LEVELS 2]
set skew_reach [optional_setting ECO_SKEW_REACH 40]
if {![info exists hold_buffer]} {
    set hold_buffer [optional_setting ECO_HOLD_BUFFER ""]
    set hold_delay [optional_setting ECO_HOLD_BUFFER_DELAY 10]
}

# The failing setup paths, read before any query
set skew_paths {}
foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max $setup_target] {
    lappend skew_paths [list [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
set skew_block [ord::get_db_block]

# Expected gain of each launching and capturing instance, in ps at SS
set launch_gain [dict create]
set capture_loss [dict create]
set moved_cones {}

# Launching registers clocked earlier
set launches [dict create]
foreach entry $skew_paths {
    lassign $entry path_start path_end slack
    set inst [$skew_block findInst [regsub {/[^/]+$} $path_start ""]]
    if {$inst eq "NULL"} {
        continue
    }
    if {![dict exists $launches [$inst getName]] || $slack < [dict get $launches [$inst getName]]} {
        dict set launches [$inst getName] $slack
    }
}
set order {}
dict for {name slack} $launches {
    lappend order [list $slack $name]
}
foreach name [lmap entry [lsort -real -index 0 $order] {lindex $entry 1}] {
    set inst [$skew_block findInst $name]
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL"} {
        set clock [$inst findITerm clk]
    }
    if {$clock eq "NULL"} {
        continue
    }
    set needed [expr {$setup_target - [dict get $launches $name]}]
    set chain [skew_chain $clock]

    # A register alone moved up its own gated branch: its clock pin joins the output net of a buffer at
    # most ECO_SKEW_LEVELS levels up, or of its clock gate, within ECO_SKEW_REACH um of it, the nearest
    # that gives the needed shift
    if {$needed > 0 && ![skew_gate $inst] && ![[$inst getMaster] isBlock]} {
        set dbu [$skew_block getDbUnitsPerMicron]
        lassign [$inst getLocation] x y
        set best ""
        for {set level 1} {$level <= $skew_levels && $level < [llength $chain]} {incr level} {
            if {[skew_gate [lindex $chain [expr {$level - 1}]]]} {
                break
            }
            set cell [lindex $chain $level]
            lassign [$cell getLocation] cx cy
            if {(abs($cx - $x) + abs($cy - $y)) / double($dbu) > $skew_reach} {
                continue
            }
            set best [skew_output $cell]
            if {[skew_arrival $clock max] - [skew_arrival $best max] >= $needed} {
                break
            }
        }
        if {$best ne ""} {
            set shift [expr {[skew_arrival $clock max] - [skew_arrival $best max]}]
            set shift_fast [expr {[skew_arrival $clock min] - [skew_arrival $best min]}]
            set cone [list [list $inst [[$clock getMTerm] getName] sink]]
            lassign [skew_hold_repairs $cone $shift_fast] repairable repairs
            if {![skew_cone_fits $cone earlier $shift $shift_fast]} {
                puts [format "eco skew: %s stays on its branch, its inputs lack the setup for %.1f ps" $name $shift]
            } elseif {!$repairable} {
                puts [format "eco skew: %s stays on its branch, hold after %.1f ps at FF cannot be repaired" $name $shift_fast]
            } else {
                lappend skew_edits [list tap [[$clock getInst] getName]/[[$clock getMTerm] getName] [[$best getNet] getName]]
                foreach repair $repairs {
                    lappend skew_hold_inserts $repair
                }
                dict set launch_gain $name $shift
                set needed [expr {$needed - $shift}]
                puts [format "eco skew: %s clocked %.1f ps earlier at SS (%.1f at FF) from net %s, %d hold repairs" \
                    $name $shift $shift_fast [[$best getNet] getName] [llength $repairs]]
            }
        }
    }

    # Runs of delay buffers in the branch, nearest first
    set runs {}
    set run {}
    foreach cell $chain {
        if {[regexp {(^|/)delaybuf_[^/]*$} [$cell getName]]} {
            lappend run $cell
        } elseif {[llength $run] > 0} {
            lappend runs $run
            set run {}
        }
    }
    if {[llength $run] > 0} {
        lappend runs $run
    }
    foreach run $runs {
        if {$needed <= 0} {
            break
        }
        set bottom [lindex $run 0]
        set run_top [lindex $run end]
        if {[lsearch -exact $moved_cones [$run_top getName]] >= 0} {
            continue
        }
        set shift [expr {[skew_arrival [skew_output $bottom] max] - [skew_arrival [skew_clock_input $run_top] max]}]
        set shift_fast [expr {[skew_arrival [skew_output $bottom] min] - [skew_arrival [skew_clock_input $run_top] min]}]
        set cone [skew_cone [[skew_output $bottom] getNet]]
        if {![skew_cone_fits $cone earlier $shift $shift_fast]} {
            puts [format "eco skew: %s keeps %s, its cone (%d cells) lacks the setup for %.1f ps" $name \
                [lmap cell $run {$cell getName}] [llength $cone] $shift]
            continue
        }
        lassign [skew_hold_repairs $cone $shift_fast] repairable repairs
        if {!$repairable} {
            puts [format "eco skew: %s keeps %s, hold after %.1f ps at FF cannot be repaired" $name \
                [lmap cell $run {$cell getName}] $shift_fast]
            continue
        }
        lappend skew_edits [list remove {*}[lmap cell $run {$cell getName}]]
        lappend moved_cones [$run_top getName]
        foreach repair $repairs {
            lappend skew_hold_inserts $repair
        }
        set needed [expr {$needed - $shift}]
        dict set launch_gain $name [expr {[dict exists $launch_gain $name] ? [dict get $launch_gain $name] : 0} + $shift]
        foreach entry $cone {
            dict set launch_gain [[lindex $entry 0] getName] $shift
        }
        puts [format "eco skew: %s clocked %.1f ps earlier at SS (%.1f at FF): removing %s, cone of %d cells, %d hold repairs" \
            $name $shift $shift_fast [lmap cell $run {$cell getName}] [llength $cone] [llength $repairs]]
    }
}

# Capturing registers clocked later
# An endpoint whose path still misses after the launch moves gets delay buffers ahead of its clock pin,
# one for each ECO_SKEW_DELAY_SS ps of the deficit, as many as its cone's slacks allow, unless its
# failing path starts in that cone.
foreach entry $skew_paths {
    lassign $entry path_start path_end slack
    set start_inst [regsub {/[^/]+$} $path_start ""]
    set expected [expr {$slack + ([dict exists $launch_gain $start_inst] ? [dict get $launch_gain $start_inst] : 0)}]
    if {$expected >= $setup_target} {
        continue
    }
    set inst [$skew_block findInst [regsub {/[^/]+$} $path_end ""]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [dict exists $launch_gain [$inst getName]]} {
        puts [format "eco skew: %s left at %.1f ps expected" $path_end $expected]
        continue
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
        continue
    }
    if {[skew_gate $inst]} {
        set cone [concat [list [list $inst CLK gate]] [skew_cone [[skew_output $inst] getNet]]]
    } else {
        set cone [list [list $inst CLK sink]]
    }
    if {[skew_in_cone $cone [$skew_block findInst $start_inst]]} {
        puts [format "eco skew: %s left at %.1f ps expected, its path starts below its own clock pin" $path_end $expected]
        continue
    }
    set wanted [expr {int(ceil(($setup_target - $expected) / double($skew_delay)))}]
    set count 0
    while {$count < $wanted && [skew_cone_fits $cone later [expr {($count + 1) * $skew_delay}] \
            [expr {($count + 1) * $skew_delay_fast}]]} {
        incr count
    }
    if {$count == 0} {
        puts [format "eco skew: %s left at %.1f ps expected, its cone cannot be clocked later" $path_end $expected]
        continue
    }
    lappend skew_edits [list delay [[$clock getInst] getName]/CLK $count $skew_buffer_cell]
    dict set launch_gain [$inst getName] 0
    puts [format "eco skew: %s clocked about %d ps later with %d %s (expected %.1f ps)" [$inst getName] \
        [expr {$count * $skew_delay}] $count $skew_buffer_cell $expected]
}
puts [format "eco skew: %d clock edits, %d hold endpoints to repair with them" [llength $skew_edits] \
    [llength $skew_hold_inserts]]
