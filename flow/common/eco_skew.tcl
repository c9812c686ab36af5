# Clock skew edits of the ECO stage
#
# Sourced by eco.tcl in its timing session (both corners, extracted parasitics). Where a setup path still
# fails after the flavour swaps and its own logic has no cell left to speed up, the clock of one of its
# registers is moved:
#   - a launching register is clocked earlier, by taking the tree's delay buffers (delaybuf*) out of its
#     branch, or else by connecting its clock pin alone to a net higher up in its own gated branch;
#   - a capturing register is clocked later, by delay buffers ahead of its clock pin;
#   - a register whose clock pin's slew is over a bound joins a nearer buffer of its own gate's tree;
#   - a register on a port path far from the mean clock arrival of all such registers joins a buffer of its
#     own gate's tree whose arrival lies nearer that mean.
# A move shifts every register, clock gate and macro below the changed pin (its cone). It is made only
# where each of them keeps, on its data inputs and outputs, the setup guard and the hold target plus a
# margin after the shift, with clock arrivals read at SS (setup) and FF (hold) from this session. A pin
# that would then miss hold takes hold buffers (ECO_HOLD_BUFFER) where its setup allows, and a move that
# would leave more than ECO_SKEW_HOLD_ENDS such pins is not made.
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
proc skew_flop {inst} {
    set master [[$inst getMaster] getName]
    expr {[string match DFF* $master] || [string match SDF* $master] || [string match ASYNC_DFF* $master]}
}
proc skew_passes {inst} {
    set master [[$inst getMaster] getName]
    expr {[string match BUF* $master] || [string match INV* $master]}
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

# Hold repairs that a cone's move needs: {1 {{pin buffers} ...} ""} for the hold buffers ahead of the pins
# that would miss the hold target plus the margin, or {0 {} reason} where one of them cannot take them.
# Clocked earlier by shift_fast ps at FF, the cone's outputs reach their endpoints sooner: the endpoints of
# the hold paths through the cone's outputs are read. Clocked later, the cone's own data inputs need their
# data later: their pins are read, and their setup gains shift ps at SS. A pin named failing_pin (the
# setup path that the move is for) cannot take buffers. Hold buffers cost each pin twice their delay of
# setup against the guard.
proc skew_hold_repairs {cone direction shift shift_fast {failing_pin ""}} {
    set limit [expr {$::hold_target + $::skew_hold_margin}]
    set candidates {}
    if {$direction eq "earlier"} {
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
        # Every path's properties are read before any pin's: a pin query may update the timing and
        # free the path ends (a trial on run T7's filled top stopped in OpenSTA with the two interleaved).
        set ends {}
        if {[llength $pins] > 0} {
            foreach path [find_timing_paths -path_delay min -through $pins -group_path_count 2000 \
                    -endpoint_path_count 1 -slack_max [expr {$limit + $shift_fast}]] {
                lappend ends [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
            }
        }
        # A path may end at an output port (run T19's top: rsp_data[17], which get_pins does not find).
        foreach end $ends {
            lassign $end pin_name slack
            set object [get_pins -quiet $pin_name]
            if {$object eq ""} {
                set object [get_ports -quiet $pin_name]
            }
            lappend candidates [list $pin_name [expr {$slack - $shift_fast}] [get_property $object slack_max]]
        }
    } else {
        foreach entry $cone {
            lassign $entry inst clock_pin kind
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {[[$iterm getMTerm] getName] eq $clock_pin || $net eq "NULL"
                        || [$net getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} {
                    continue
                }
                set pin [skew_pin $iterm]
                if {$pin eq ""} {
                    continue
                }
                set hold [get_property $pin slack_min]
                if {$hold eq "" || [string match *INF* $hold]} {
                    continue
                }
                set setup [get_property $pin slack_max]
                if {![string match *INF* $setup]} {
                    set setup [expr {$setup + $shift}]
                }
                lappend candidates [list [get_full_name $pin] [expr {$hold - $shift_fast}] $setup]
            }
        }
    }
    set repairs {}
    foreach candidate $candidates {
        lassign $candidate pin_name hold setup
        if {$hold >= $limit} {
            continue
        }
        set count [expr {int(ceil(($limit - $hold) / $::hold_delay))}]
        set reason ""
        if {$pin_name eq $failing_pin} {
            set reason "its failing pin"
        } elseif {[get_ports -quiet $pin_name] ne ""} {
            set reason "an output port, which takes no hold buffer here"
        } elseif {$::hold_buffer eq ""} {
            set reason "no hold buffer is set"
        } elseif {[eco_find_inst [regsub {/[^/]+$} $pin_name ""]] eq "NULL"} {
            set reason "no instance"
        } elseif {![string match *INF* $setup] && $setup < $::guard + 2 * $count * $::hold_delay} {
            set reason [format "setup %.1f ps" $setup]
        }
        if {$reason ne ""} {
            return [list 0 {} [format "%s would hold at %.1f ps against %.1f (%s)" $pin_name $hold $limit $reason]]
        }
        lappend repairs [list $pin_name $count]
    }
    if {[llength $repairs] > $::skew_hold_ends} {
        return [list 0 {} [format "%d pins would take hold buffers, more than %d" [llength $repairs] \
            $::skew_hold_ends]]
    }
    return [list 1 $repairs ""]
}

# Can a cone be clocked earlier by shift ps at SS and shift_fast ps at FF? Its inputs must keep the setup
# guard, and the pins that its outputs reach sooner take hold buffers: {1 repairs ""} or {0 {} reason}, as
# skew_hold_repairs gives them.
proc skew_earlier_fits {cone shift shift_fast} {
    set setup_in [lindex [skew_cone_slacks $cone] 0]
    if {$setup_in - $shift < $::guard} {
        return [list 0 {} [format "its inputs' setup %.1f ps" $setup_in]]
    }
    return [skew_hold_repairs $cone earlier $shift $shift_fast]
}

# Can a cone be clocked later? Its outputs must keep the setup guard, and its own data inputs take hold
# buffers; the failing pin itself must keep its hold.
proc skew_later_fits {cone shift shift_fast failing_pin} {
    set setup_out [lindex [skew_cone_slacks $cone] 2]
    if {$setup_out - $shift < $::guard} {
        return [list 0 {} [format "its outputs' setup %.1f ps" $setup_out]]
    }
    return [skew_hold_repairs $cone later $shift $shift_fast $failing_pin]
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
# Hold endpoints that one move may leave to hold buffers. In run T17's first round the top clocked 13
# crossbar clock gates 24 to 48 ps later and took two delay buffers out of macro branches, at 49 to 116 hold
# endpoints a move, nearly all scan inputs of the shifted registers: 1,669 of the round's 1,708 hold
# endpoints, 3,774 buffers, 4,188 placed cells moved by legalization, and an incremental route that stopped
# with DRT-1231 (as in T16). Its other 50 moves cost 3 endpoints or fewer, and R17's slice moves 1 or none.
set skew_hold_ends [optional_setting ECO_SKEW_HOLD_ENDS 16]
set skew_buffer_cell [optional_setting ECO_SKEW_BUFFER BUFx12_ASAP7_75t_$primary_tag]
# Delay of one skew buffer with its short wire, ps: run R9's BUFx12 LVT ahead of a stage 5 register took
# 24.2 ps at SS and 14.7 ps at FF at sign-off.
set skew_delay [optional_setting ECO_SKEW_DELAY_SS 24]
set skew_delay_fast [optional_setting ECO_SKEW_DELAY_FF 15]
set skew_levels [optional_setting ECO_SKEW_LEVELS 2]
set skew_reach [optional_setting ECO_SKEW_REACH 40]
set clock_slew_bound [optional_setting ECO_CLOCK_SLEW_SS 62]
set clock_slew_room [optional_setting ECO_CLOCK_SLEW_ROOM 10]

# The failing setup paths, read before any query: the worst path to each endpoint
set skew_paths {}
foreach path [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 \
        -slack_max $setup_target] {
    lappend skew_paths [list [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
set skew_block [ord::get_db_block]

# Expected gain of each register, gate and macro clocked earlier, in ps at SS
set launch_gain [dict create]
set moved_cones {}
proc skew_gain {name} {
    expr {[dict exists $::launch_gain $name] ? [dict get $::launch_gain $name] : 0}
}
proc skew_add_gain {name shift} {
    dict set ::launch_gain $name [expr {[skew_gain $name] + $shift}]
}

# Launching registers clocked earlier
# Every register and macro whose outputs miss setup is a start point, read from its output pins' slack:
# the worst path to each endpoint alone hides the others (run R9's first ECO pass saw only the worst of
# the hold queue's pointer registers and moved it alone). Each start point in turn, worst first: the delay
# buffers of its branch come out first, since they move its neighbours on that branch too, and then the
# register alone may join a net higher up its branch. A move whose cone holds an endpoint of the start
# point's failing paths gains those paths nothing.
# The same walk reads each register's clock pin slew at SS for the slew step below.
set launches [dict create]
set slow_clocks {}
foreach inst [$skew_block getInsts] {
    if {[skew_gate $inst] || [skew_buffer $inst]} {
        continue
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL"} {
        set clock [$inst findITerm clk]
    }
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
        continue
    }
    if {![[$inst getMaster] isBlock] && [[$clock getMTerm] getName] eq "CLK"} {
        set pin [skew_pin $clock]
        if {$pin ne ""} {
            set slew [get_property $pin slew_max]
            if {$slew ne "" && ![string match *INF* $slew] && $slew > $clock_slew_bound} {
                lappend slow_clocks [list $inst $slew]
            }
        }
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin [skew_pin $iterm]
        if {$pin eq ""} {
            continue
        }
        set slack [get_property $pin slack_max]
        if {$slack ne "" && ![string match *INF* $slack] && $slack < $setup_target
                && (![dict exists $launches [$inst getName]] || $slack < [dict get $launches [$inst getName]])} {
            dict set launches [$inst getName] $slack
        }
    }
}
puts "eco skew: [dict size $launches] start points of failing setup paths"

# The endpoints of a start point's failing paths
proc skew_launch_ends {name} {
    set pins {}
    set inst [[ord::get_db_block] findInst $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set pin [skew_pin $iterm]
            if {$pin ne ""} {
                lappend pins $pin
            }
        }
    }
    set ends {}
    foreach path [find_timing_paths -path_delay max -through $pins -group_path_count 5000 -endpoint_path_count 1 \
            -slack_max $::setup_target] {
        lappend ends [regsub {/[^/]+$} [get_full_name [get_property $path endpoint]] ""]
    }
    return [lsort -unique $ends]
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
    set needed [expr {$setup_target - [dict get $launches $name] - [skew_gain $name]}]
    if {$needed <= 0} {
        continue
    }
    set chain [skew_chain $clock]
    set ends [skew_launch_ends $name]

    # Runs of delay buffers in the branch, nearest first. A run takes a higher delay buffer only where
    # that one drives the run's last alone, so that removing it moves no other branch.
    set runs {}
    set run {}
    foreach cell $chain {
        set single [expr {[llength $run] == 0 || [llength [[[skew_output $cell] getNet] getITerms]] == 2}]
        if {[regexp {(^|/)delaybuf_[^/]*$} [$cell getName]] && $single} {
            lappend run $cell
        } else {
            if {[llength $run] > 0} {
                lappend runs $run
            }
            set run [expr {[regexp {(^|/)delaybuf_[^/]*$} [$cell getName]] ? [list $cell] : {}}]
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
        if {[lsearch -exact $moved_cones [$bottom getName]] >= 0} {
            continue
        }
        set cone [skew_cone [[skew_output $bottom] getNet]]
        set inside 0
        foreach end_name $ends {
            if {[skew_in_cone $cone [eco_find_inst $end_name]]} {
                set inside 1
                break
            }
        }
        if {$inside} {
            puts [format "eco skew: %s keeps %s, its failing paths end in the same cone" $name \
                [lmap cell $run {$cell getName}]]
            continue
        }
        # The bottom buffers of the run, as many as the cone allows, and no more than the shift needed
        set chosen {}
        for {set count 1} {$count <= [llength $run]} {incr count} {
            set part [lrange $run 0 [expr {$count - 1}]]
            set part_top [lindex $part end]
            set shift [expr {[skew_arrival [skew_output $bottom] max] - [skew_arrival [skew_clock_input $part_top] max]}]
            set shift_fast [expr {[skew_arrival [skew_output $bottom] min] - [skew_arrival [skew_clock_input $part_top] min]}]
            lassign [skew_earlier_fits $cone $shift $shift_fast] fits repairs reason
            if {!$fits} {
                puts [format "eco skew: %s keeps %s, its cone (%d cells) cannot be clocked %.1f ps earlier at SS (%.1f at FF): %s" \
                    $name [lmap cell $part {$cell getName}] [llength $cone] $shift $shift_fast $reason]
                break
            }
            set chosen [list $part $shift $shift_fast $repairs]
            if {$shift >= $needed} {
                break
            }
        }
        if {[llength $chosen] == 0} {
            continue
        }
        lassign $chosen part shift shift_fast repairs
        lappend skew_edits [list remove {*}[lmap cell $part {$cell getName}]]
        lappend moved_cones [$bottom getName]
        foreach repair $repairs {
            lappend skew_hold_inserts $repair
        }
        set needed [expr {$needed - $shift}]
        foreach entry $cone {
            skew_add_gain [[lindex $entry 0] getName] $shift
        }
        puts [format "eco skew: %s clocked %.1f ps earlier at SS (%.1f at FF): removing %s, cone of %d cells, %d hold repairs" \
            $name $shift $shift_fast [lmap cell $part {$cell getName}] [llength $cone] [llength $repairs]]
    }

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
            lassign [skew_earlier_fits $cone $shift $shift_fast] fits repairs reason
            if {!$fits} {
                puts [format "eco skew: %s stays on its branch, it cannot be clocked %.1f ps earlier at SS (%.1f at FF): %s" \
                    $name $shift $shift_fast $reason]
            } else {
                lappend skew_edits [list tap [[$clock getInst] getName]/[[$clock getMTerm] getName] [[$best getNet] getName]]
                foreach repair $repairs {
                    lappend skew_hold_inserts $repair
                }
                skew_add_gain $name $shift
                set needed [expr {$needed - $shift}]
                puts [format "eco skew: %s clocked %.1f ps earlier at SS (%.1f at FF) from net %s, %d hold repairs" \
                    $name $shift $shift_fast [[$best getNet] getName] [llength $repairs]]
            }
        }
    }
}

# Capturing registers clocked later
# An endpoint whose path still misses after the launch moves gets delay buffers ahead of its clock pin,
# one for each ECO_SKEW_DELAY_SS ps of the deficit, as many as its cone's slacks allow, unless its
# failing path starts in that cone. Another data input of the cone that would then miss hold gets hold
# buffers where its setup slack allows; the failing pin itself must keep its hold (skew_later_fits).
set delayed [dict create]
foreach entry $skew_paths {
    lassign $entry path_start path_end slack
    set start_inst [regsub {/[^/]+$} $path_start ""]
    set expected [expr {$slack + [skew_gain $start_inst]}]
    if {$expected >= $setup_target} {
        continue
    }
    set inst [eco_find_inst [regsub {/[^/]+$} $path_end ""]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [skew_gain [$inst getName]] != 0
            || [dict exists $delayed [$inst getName]]} {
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
    if {[skew_in_cone $cone [eco_find_inst $start_inst]]} {
        puts [format "eco skew: %s left at %.1f ps expected, its path starts below its own clock pin" $path_end $expected]
        continue
    }
    set wanted [expr {int(ceil(($setup_target - $expected) / double($skew_delay)))}]
    set count 0
    set repairs {}
    set reason ""
    while {$count < $wanted} {
        lassign [skew_later_fits $cone [expr {($count + 1) * $skew_delay}] [expr {($count + 1) * $skew_delay_fast}] \
            $path_end] fits next_repairs reason
        if {!$fits} {
            break
        }
        incr count
        set repairs $next_repairs
    }
    if {$count == 0} {
        puts [format "eco skew: %s left at %.1f ps expected, its cone cannot be clocked later: %s" $path_end $expected \
            $reason]
        continue
    }
    lappend skew_edits [list delay [[$clock getInst] getName]/CLK $count $skew_buffer_cell]
    foreach repair $repairs {
        lappend skew_hold_inserts $repair
    }
    dict set delayed [$inst getName] 1
    puts [format "eco skew: %s clocked about %d ps later with %d %s (expected %.1f ps), %d hold repairs" \
        [$inst getName] [expr {$count * $skew_delay}] $count $skew_buffer_cell $expected [llength $repairs]]
}

# Clock pins over the slew bound
# A register's clock pin whose slew at SS exceeds ECO_CLOCK_SLEW_SS ps stands at the end of a long wire of
# its net. It joins the output net of another buffer of the same gate's tree (of the root's tree for an
# ungated register) that stands nearer, within ECO_SKEW_REACH um, whose loads' slew is ECO_CLOCK_SLEW_ROOM
# ps under the bound, and whose clock arrival the register's cone takes: earlier as a launch move, later as
# a capture move, with their hold repairs; the smallest change of arrival is taken. Run T7's top left
# u_table/u_update/_13688_ 34 um from its leaf buffer, 61.2 ps at TT against the limit of 60 (68.2 ps at
# SS, where its leaf buffer's output had 24.5), so the bound at SS is 62 ps.
# The worst input slew at SS on a net's loads, ps
proc skew_net_slew {net} {
    set worst 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set pin [skew_pin $iterm]
        if {$pin eq ""} {
            continue
        }
        set slew [get_property $pin slew_max]
        if {$slew ne "" && ![string match *INF* $slew] && $slew > $worst} {
            set worst $slew
        }
    }
    return $worst
}
# The buffers of a tree below a net, down to the next clock gates; each tree is walked once
set skew_trees [dict create]
proc skew_tree_buffers {net} {
    set key [$net getName]
    if {[dict exists $::skew_trees $key]} {
        return [dict get $::skew_trees $key]
    }
    set buffers {}
    set queue [list $net]
    while {[llength $queue] > 0} {
        set queue [lassign $queue next]
        foreach iterm [$next getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[skew_buffer $inst]} {
                lappend buffers $inst
                set output [skew_output $inst]
                if {$output ne "" && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    dict set ::skew_trees $key $buffers
    return $buffers
}
# The top of a register's tree, from its clock chain: the output net of its clock gate, or the net at the
# top of the chain (the root's net for an ungated register)
proc skew_tree_top {clock chain} {
    foreach cell $chain {
        if {[skew_gate $cell]} {
            return [[skew_output $cell] getNet]
        }
        set input [skew_clock_input $cell]
        if {$input ne "" && $input ne "NULL" && [$input getNet] ne "NULL"} {
            set top_net [$input getNet]
        }
    }
    if {[info exists top_net]} {
        return $top_net
    }
    return [$clock getNet]
}
# The net of the tree below top_net that a register's clock pin would best join: {net shift distance repairs}
# or "". A buffer's output net qualifies within ECO_SKEW_REACH um of the register and nearer than before_um,
# with its loads' slew ECO_CLOCK_SLEW_ROOM ps under the slew bound, with an arrival at SS within bound ps of
# mean where a mean is given, and where the register's cone takes the change of arrival: earlier as a launch
# move, later as a capture move, each with its hold repairs. The smallest change of arrival at SS is taken.
proc skew_best_tap {inst clock top_net before_um {mean ""} {bound 0}} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [$inst getLocation] x y
    set cone [list [list $inst [[$clock getMTerm] getName] sink]]
    set arrival [skew_arrival $clock max]
    set arrival_fast [skew_arrival $clock min]
    set best ""
    foreach buffer [skew_tree_buffers $top_net] {
        set output [skew_output $buffer]
        if {$output eq "" || [$output getNet] eq "NULL" || [$output getNet] eq [$clock getNet]} {
            continue
        }
        lassign [$buffer getLocation] bx by
        set distance [expr {(abs($bx - $x) + abs($by - $y)) / double($dbu)}]
        if {$distance > $::skew_reach || $distance >= $before_um
                || [skew_net_slew [$output getNet]] > $::clock_slew_bound - $::clock_slew_room} {
            continue
        }
        set target [skew_arrival $output max]
        set target_fast [skew_arrival $output min]
        if {$target eq "" || $target_fast eq "" || ($mean ne "" && abs($target - $mean) > $bound)} {
            continue
        }
        set shift [expr {$arrival - $target}]
        set shift_fast [expr {$arrival_fast - $target_fast}]
        if {$shift >= 0} {
            lassign [skew_earlier_fits $cone $shift [expr {max($shift_fast, 0)}]] fits repairs reason
        } else {
            lassign [skew_later_fits $cone [expr {-$shift}] [expr {max(-$shift_fast, 0)}] ""] fits repairs reason
        }
        if {$fits && ($best eq "" || abs($shift) < abs([lindex $best 1]))} {
            set best [list [$output getNet] $shift $distance $repairs]
        }
    }
    return $best
}

set slew_moves 0
set slew_left 0
set dbu [$skew_block getDbUnitsPerMicron]
foreach entry $slow_clocks {
    lassign $entry inst slew
    set clock [$inst findITerm CLK]
    set name [$inst getName]
    if {[skew_gain $name] != 0 || [dict exists $delayed $name]} {
        puts [format "eco skew: %s clock slew %.1f ps at SS left, its clock was moved for setup" $name $slew]
        incr slew_left
        continue
    }
    lassign [$inst getLocation] x y
    set current [skew_driver [$clock getNet]]
    set current_distance 1e9
    if {$current ne ""} {
        lassign [[$current getInst] getLocation] cx cy
        set current_distance [expr {(abs($cx - $x) + abs($cy - $y)) / double($dbu)}]
    }
    set best [skew_best_tap $inst $clock [skew_tree_top $clock [skew_chain $clock]] $current_distance]
    if {$best eq ""} {
        puts [format "eco skew: %s clock slew %.1f ps at SS left, no nearer buffer of its tree takes it" $name $slew]
        incr slew_left
        continue
    }
    lassign $best net shift distance repairs
    lappend skew_edits [list tap $name/[[$clock getMTerm] getName] [$net getName]]
    foreach repair $repairs {
        lappend skew_hold_inserts $repair
    }
    incr slew_moves
    puts [format "eco skew: %s clock slew %.1f ps at SS: joins net %s, %.1f um away (%.1f before), %.1f ps %s, %d hold repairs" \
        $name $slew [$net getName] $distance $current_distance [expr {abs($shift)}] \
        [expr {$shift >= 0 ? "earlier" : "later"}] [llength $repairs]]
}
puts [format "eco skew: %d clock pins over %.0f ps at SS moved, %d left" $slew_moves $clock_slew_bound $slew_left]

# Port registers far from the mean
# Sign-off holds every register on a port path within 5% of the period of the mean arrival of them all, at
# every corner. A port register more than ECO_PORT_SKEW_SS ps from that mean at SS joins another buffer's
# net of its own gate's tree (of the root's tree for an ungated register), within ECO_SKEW_REACH um, whose
# arrival brings it inside the bound and whose cone takes the change, as a clock-slew move does; the
# smallest change of arrival is taken. Run T9's top left the head of scan chain 12, u_table/u_xbar/_4873_,
# behind three levels of the crossbar's last_gclk tree, 55.6 ps after the mean at SS against 55.55 ps. This
# step found the same 211 port registers but read that one 79.2 ps from their mean, so its bound of 45 ps
# is stricter than sign-off's.
set port_skew_bound [optional_setting ECO_PORT_SKEW_SS 45]
set port_depth [optional_setting ECO_PORT_DEPTH 4]

# Find the registers of clk on port paths
# Paths are followed from each data port through buffers and inverters and at most ECO_PORT_DEPTH other
# cells; clk, tck, the resets, scan_en and the TAP's ports have no budget against clk in the func mode.
set clock_net [[$skew_block findBTerm clk] getNet]
set port_registers [dict create]
foreach bterm [$skew_block getBTerms] {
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
            if {[skew_flop $inst]} {
                if {[$iterm getMTerm] ne [[$inst findITerm CLK] getMTerm]} {
                    dict set port_registers [$inst getName] $inst
                }
                continue
            }
            if {[[$inst getMaster] isBlock] || [skew_gate $inst] || [$inst findITerm CLK] ne "NULL"} {
                continue
            }
            set next_depth [expr {[skew_passes $inst] ? $depth : $depth + 1}]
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
# Their arrivals at SS, for those on clk's own tree, and the top net of each one's tree
set port_arrivals [dict create]
set port_tops [dict create]
dict for {name inst} $port_registers {
    set clock [$inst findITerm CLK]
    set chain [skew_chain $clock]
    set root_net [$clock getNet]
    if {[llength $chain] > 0} {
        set root_input [skew_clock_input [lindex $chain end]]
        if {$root_input ne "" && $root_input ne "NULL"} {
            set root_net [$root_input getNet]
        }
    }
    set arrival [skew_arrival $clock max]
    if {$root_net eq $clock_net && $arrival ne ""} {
        dict set port_arrivals $name $arrival
        dict set port_tops $name [skew_tree_top $clock $chain]
    }
}
set port_mean 0.0
dict for {name arrival} $port_arrivals {
    set port_mean [expr {$port_mean + $arrival}]
}
set port_count [dict size $port_arrivals]
if {$port_count > 0} {
    set port_mean [expr {$port_mean / $port_count}]
}
puts [format "eco skew: %d port registers of clk, mean arrival %.1f ps at SS" $port_count $port_mean]

# Move the outliers; a register whose clock pin an earlier edit moved keeps it
set port_moves 0
set port_left 0
set tapped [dict create]
foreach edit $skew_edits {
    if {[lindex $edit 0] in {tap delay}} {
        dict set tapped [file dirname [lindex $edit 1]] 1
    }
}
dict for {name arrival} $port_arrivals {
    set deviation [expr {$arrival - $port_mean}]
    if {abs($deviation) <= $port_skew_bound} {
        continue
    }
    if {[skew_gain $name] != 0 || [dict exists $delayed $name] || [dict exists $tapped $name]} {
        puts [format "eco skew: %s %.1f ps from the port mean left, its clock was moved already" $name $deviation]
        incr port_left
        continue
    }
    set inst [dict get $port_registers $name]
    set clock [$inst findITerm CLK]
    set best [skew_best_tap $inst $clock [dict get $port_tops $name] 1e9 $port_mean $port_skew_bound]
    if {$best eq ""} {
        puts [format "eco skew: %s %.1f ps from the port mean left, no buffer of its tree within reach takes it" \
            $name $deviation]
        incr port_left
        continue
    }
    lassign $best net shift distance repairs
    lappend skew_edits [list tap $name/[[$clock getMTerm] getName] [$net getName]]
    foreach repair $repairs {
        lappend skew_hold_inserts $repair
    }
    incr port_moves
    puts [format "eco skew: %s %.1f ps from the port mean at SS: joins net %s, %.1f um away, %.1f ps %s, %d hold repairs" \
        $name $deviation [$net getName] $distance [expr {abs($shift)}] [expr {$shift >= 0 ? "earlier" : "later"}] \
        [llength $repairs]]
}
puts [format "eco skew: %d port registers over %.0f ps from the mean moved, %d left" $port_moves \
    $port_skew_bound $port_left]
puts [format "eco skew: %d clock edits, %d hold endpoints to repair with them" [llength $skew_edits] \
    [llength $skew_hold_inserts]]
