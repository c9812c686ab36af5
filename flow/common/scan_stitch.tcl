# Scan chain stitching

# The stage runs on its own from $out/placed.odb, or inside a session that already holds the placed block.
set standalone [expr {[info commands ord::get_db_block] eq "" || [ord::get_db_block] eq "NULL"}]
if {$standalone} {
    source flow/common/openroad.tcl
    load_design $out/placed.odb
}
set db [ord::get_db]
set block [ord::get_db_block]
set top [$block getName]

# Kit cells
set lockup_master_name DLLx1_ASAP7_75t_R
set asynchronous_ports {rst_n trst_n}

# Clock that stays off the chains
# tck does not run with the shift clock, so its flops are tested through the TAP and not stitched.
set tap_clock tck

# Geometry procedures
proc inst_point {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_point {bterm} {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    set box [$::block getCoreArea]
    return [list [$box xMin] [$box yMin]]
}

proc pin_point {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Clock tracing
source flow/common/scan_clock.tcl

# Classify sequential cells
proc cell_kind {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return block
    }
    if {![$master isSequential]} {
        return logic
    }
    set name [$master getName]
    if {[regexp {^ICG} $name]} {
        return gate
    }
    if {[regexp {^D[HL]L} $name]} {
        return latch
    }
    if {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"} {
        return scan
    }
    return flop
}

proc falling_edge {inst} {
    return [regexp {^(SDFL|DFFL)} [[$inst getMaster] getName]]
}

# Capture from another clock or an asynchronous port
# A chain must not end on such a flop, because its captured value can be metastable at the scan output.
proc crosses_domain {inst} {
    set own [clock_source [$inst findITerm CLK]]
    set queue [list [$inst findITerm D]]
    set seen [dict create]
    set steps 0
    while {[llength $queue] && $steps < 400} {
        set iterm [lindex $queue 0]
        set queue [lrange $queue 1 end]
        incr steps
        set net [$iterm getNet]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] in $::asynchronous_ports} {
                return 1
            }
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            continue
        }
        set source [$driver getInst]
        switch [cell_kind $source] {
            scan - flop - latch {
                if {[clock_source [$source findITerm CLK]] ne $own} {
                    return 1
                }
            }
            logic {
                foreach input [$source getITerms] {
                    if {[$input isInputSignal]} {
                        lappend queue $input
                    }
                }
            }
        }
    }
    return 0
}

# Snake through a group of cells
# Strips two cell pitches deep run across the group, and the path moves from the start point to the end point.
proc snake_order {cells start finish} {
    if {[llength $cells] < 2} {
        return $cells
    }
    set points {}
    foreach inst $cells {
        lappend points [concat [list $inst] [inst_point $inst]]
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set x_low [tcl::mathfunc::min {*}$xs]
    set x_high [tcl::mathfunc::max {*}$xs]
    set y_low [tcl::mathfunc::min {*}$ys]
    set y_high [tcl::mathfunc::max {*}$ys]
    set width [expr {max($x_high - $x_low, 1)}]
    set height [expr {max($y_high - $y_low, 1)}]
    set pitch [expr {sqrt(double($width) * $height / [llength $cells])}]
    set strip [expr {max(2.0 * $pitch, 1.0)}]

    # Strips run along the longer side
    if {$height >= $width} {
        set along 1
        set across 2
        set low $y_low
    } else {
        set along 2
        set across 1
        set low $x_low
    }
    set keyed {}
    foreach point $points {
        set index [expr {int(([lindex $point $along] - $low) / $strip)}]
        set offset [lindex $point $across]
        if {$index % 2} {
            set offset [expr {-$offset}]
        }
        lappend keyed [list [lindex $point 0] $index $offset]
    }
    set path [lmap item [lsort -integer -index 1 [lsort -real -index 2 $keyed]] {lindex $item 0}]

    # Run from start to finish
    set forward [expr {[distance $start [inst_point [lindex $path 0]]] + [distance [inst_point [lindex $path end]] $finish]}]
    set backward [expr {[distance $start [inst_point [lindex $path end]]] + [distance [inst_point [lindex $path 0]] $finish]}]
    if {$backward < $forward} {
        set path [lreverse $path]
    }
    return $path
}

# Split cells into equal bands
# Bands are cut across the longer side of the group and paired in order with the targets along that side.
proc split_bands {cells targets} {
    set count [llength $targets]
    set points [lmap inst $cells {concat [list $inst] [inst_point $inst]}]
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
    set sorted [lmap point [lsort -real -index $axis $points] {lindex $point 0}]
    set target_order [lsort -integer -index 1 [lmap target $targets {
        list [lindex $target 0] [lindex [lindex $target 1] [expr {$axis - 1}]]
    }]]
    set bands [dict create]
    set total [llength $sorted]
    for {set band 0} {$band < $count} {incr band} {
        set first [expr {$band * $total / $count}]
        set last [expr {($band + 1) * $total / $count - 1}]
        dict set bands [lindex [lindex $target_order $band] 0] [lrange $sorted $first $last]
    }
    return $bands
}

# Split cells between blocks
# Halves are cut at the median along the axis that separates the blocks, in proportion to their count.
proc split_blocks {cells anchors} {
    if {[llength $anchors] == 1} {
        return [dict create [lindex [lindex $anchors 0] 0] $cells]
    }
    set xs [lmap anchor $anchors {lindex [lindex $anchor 1] 0}]
    set ys [lmap anchor $anchors {lindex [lindex $anchor 1] 1}]
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
    set anchors [lsort -command [list compare_axis $axis] $anchors]
    set half [expr {[llength $anchors] / 2}]
    set points [lmap inst $cells {concat [list $inst] [inst_point $inst]}]
    set sorted [lmap point [lsort -real -index [expr {$axis + 1}] $points] {lindex $point 0}]
    set cut [expr {[llength $sorted] * $half / [llength $anchors]}]
    return [dict merge \
        [split_blocks [lrange $sorted 0 [expr {$cut - 1}]] [lrange $anchors 0 [expr {$half - 1}]]] \
        [split_blocks [lrange $sorted $cut end] [lrange $anchors $half end]]]
}

proc compare_axis {axis a b} {
    set difference [expr {[lindex [lindex $a 1] $axis] - [lindex [lindex $b 1] $axis]}]
    return [expr {$difference < 0 ? -1 : ($difference > 0 ? 1 : 0)}]
}

# Order a segment by clock
# Falling-edge flops lead, so each of them is a full shift stage. Each clock source forms one run, the largest last.
proc domain_order {path} {
    set runs [dict create]
    foreach inst $path {
        set key [list [expr {[falling_edge $inst] ? 0 : 1}] [clock_source [$inst findITerm CLK]]]
        dict lappend runs $key $inst
    }
    set sizes {}
    dict for {key members} $runs {
        lappend sizes [list $key [lindex $key 0] [llength $members]]
    }
    set ordered {}
    foreach item [lsort -integer -index 1 [lsort -integer -index 2 $sizes]] {
        lappend ordered {*}[dict get $runs [lindex $item 0]]
    }
    return $ordered
}

# Output net of an element
proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "scan_net_[incr ::net_count]"]
        $iterm connect $net
    }
    return $net
}

proc attach {iterm net} {
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

# Remove logic left without loads
# Synthesis buffers the tied outputs, so a freed port net can lead back through a buffer to the tie.
proc drop_dangling {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        return
    }
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            return
        }
    }
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        if {![regexp {^(TIE|BUF|HB)} [[$inst getMaster] getName]]} {
            return
        }
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        incr ::cells_removed
        foreach input $inputs {
            drop_dangling $input
        }
    }
    odb::dbNet_destroy $net
}

# Insert a lockup latch
# The latch takes the launching flop's clock, so it is transparent while that branch is low and holds through the high phase.
proc insert_lockup {launch net chain} {
    set latch [odb::dbInst_create $::block $::lockup_master "scan_lockup_${chain}_[incr ::lockup_count]"]
    lassign [$launch getLocation] x y
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    [$latch findITerm D] connect $net
    [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
    set out [odb::dbNet_create $::block "scan_lockup_${chain}_${::lockup_count}_q"]
    [$latch findITerm Q] connect $out
    return [list $latch $out]
}

# Find scan ports
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
    incr chain_count
}
if {$chain_count == 0 || [$block findBTerm "scan_out\[[expr {$chain_count - 1}]\]"] eq "NULL"} {
    error "scan: $top has no matching scan_in and scan_out ports"
}
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} {
    error "scan: $top has no connected scan_en port"
}
set enable_net [$enable_port getNet]
set lockup_master [$db findMaster $lockup_master_name]
if {$lockup_master eq "NULL"} {
    error "scan: $lockup_master_name is not loaded"
}
puts "scan: $top has $chain_count chains"

# Collect sequential cells
set scan_cells {}
set blocks {}
set off_chain {}
foreach inst [$block getInsts] {
    switch [cell_kind $inst] {
        scan {
            lappend scan_cells $inst
        }
        block {
            if {[[$inst getMaster] findMTerm "scan_in\[0\]"] ne "NULL"} {
                lappend blocks $inst
            }
        }
        flop {
            lappend off_chain $inst
        }
    }
}
set blocks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $blocks]
puts "scan: [llength $scan_cells] scan flops, [llength $blocks] blocks with chains, [llength $off_chain] flops without scan"

# Flops left without scan
# Only flops clocked from tck may stay off, found by their clock source wherever they sit, and the scan stage
# keeps them plain. A scan flop on tck is refused, because its open scan input would replace its data while
# scan_en is high.
set refused 0
set tap_flops {}
foreach inst $off_chain {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {[clock_source [$inst findITerm CLK]] eq $tap_clock} {
        puts "scan: off chain $name $master (clocked from $tap_clock)"
        lappend tap_flops [list [string map {\\ ""} $name] $master]
    } else {
        puts "scan: off chain $name $master (no scan twin swapped in)"
        incr refused
    }
}
foreach inst $scan_cells {
    if {[clock_source [$inst findITerm CLK]] eq $tap_clock} {
        puts "scan: [$inst getName] [[$inst getMaster] getName] is a scan flop clocked from $tap_clock"
        incr refused
    }
}
if {$refused} {
    error "scan: $refused flops have no scan input or are scan flops on $tap_clock"
}
set tap_flops [lsort -index 0 $tap_flops]
puts "scan: [llength $tap_flops] flops clocked from $tap_clock stay off the chains"

# Find port positions
set starts [dict create]
set finishes [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set in_point [port_point [$block findBTerm "scan_in\[$chain\]"]]
    set out_point [port_point [$block findBTerm "scan_out\[$chain\]"]]
    dict set starts $chain $in_point
    dict set finishes $chain $out_point
}

# Assign cells to chains
if {[llength $blocks]} {
    set block_chains [expr {$chain_count / [llength $blocks]}]
    if {$block_chains * [llength $blocks] != $chain_count} {
        error "scan: $chain_count chains do not divide over [llength $blocks] blocks"
    }
    set anchors {}
    foreach inst $blocks {
        set pins [$inst findITerm "scan_in\[0\]"]
        lappend anchors [list [$inst getName] [pin_point $pins]]
    }
    set groups [split_blocks $scan_cells $anchors]
    set segments [dict create]
    foreach inst $blocks {
        set index [lsearch -exact [lmap item $blocks {$item getName}] [$inst getName]]
        set chain_targets {}
        for {set local 0} {$local < $block_chains} {incr local} {
            set chain [expr {$index * $block_chains + $local}]
            set pin [$inst findITerm "scan_in\[$local\]"]
            if {$pin eq "NULL"} {
                error "scan: [$inst getName] has no scan_in\[$local\]"
            }
            dict set finishes $chain [pin_point $pin]
            lappend chain_targets [list $chain [pin_point $pin]]
        }
        set segments [dict merge $segments [split_bands [dict get $groups [$inst getName]] $chain_targets]]
    }
} else {
    set chain_targets {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set middle [lmap a [dict get $starts $chain] b [dict get $finishes $chain] {expr {($a + $b) / 2}}]
        lappend chain_targets [list $chain $middle]
    }
    set segments [split_bands $scan_cells $chain_targets]
}

# Order each chain
set net_count 0
set lockup_count 0
set cells_removed 0
set descriptions [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set cells [dict get $segments $chain]
    set path [domain_order [snake_order $cells [dict get $starts $chain] [dict get $finishes $chain]]]

    # Keep a crossing capture off the chain end
    if {![llength $blocks] && [llength $path] > 1} {
        set last [expr {[llength $path] - 1}]
        set candidate $last
        while {$candidate > 0 && ([crosses_domain [lindex $path $candidate]] || [llength [[output_net [lindex $path $candidate] QN] getBTerms]])} {
            incr candidate -1
        }
        if {$candidate != $last} {
            set moved [lindex $path $candidate]
            set path [concat [lreplace $path $candidate $candidate] [list $moved]]
            puts "scan: chain $chain ends on [$moved getName] instead of a crossing capture"
        }
    }

    # Connect scan input
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set net [$in_port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $in_port connect $net
    }
    set elements {}
    set previous NULL

    # Link the flops
    foreach inst $path {
        if {$previous ne "NULL" && [clock_source [$previous findITerm CLK]] ne [clock_source [$inst findITerm CLK]]} {
            lassign [insert_lockup $previous $net $chain] latch net
            lappend elements [list lockup [$latch getName] $lockup_master_name 0]
        }
        attach [$inst findITerm SI] $net

        # Keep the enable buffering that placement built
        if {[[$inst findITerm SE] getNet] eq "NULL"} {
            [$inst findITerm SE] connect $enable_net
        }
        set net [output_net $inst QN]
        lappend elements [list flop [$inst getName] [[$inst getMaster] getName] 1]
        set previous $inst
    }

    # Pass through the block
    if {[llength $blocks]} {
        set index [expr {$chain / $block_chains}]
        set local [expr {$chain % $block_chains}]
        set target [lindex $blocks $index]
        if {$previous ne "NULL"} {
            lassign [insert_lockup $previous $net $chain] latch net
            lappend elements [list lockup [$latch getName] $lockup_master_name 0]
        }
        set pin [$target findITerm "scan_in\[$local\]"]
        set old [$pin getNet]
        attach $pin $net
        drop_dangling $old
        set pin [$target findITerm "scan_out\[$local\]"]
        set net [$pin getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_block_${chain}_out"]
            $pin connect $net
        }
        lappend elements [list block [$target getName] [[$target getMaster] getName] $local]
    }

    # Connect scan output
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set old [$out_port getNet]
    if {$old ne $net} {
        if {$old ne "NULL"} {
            $out_port disconnect
        }
        $out_port connect $net
        drop_dangling $old
    }
    dict set descriptions $chain $elements
    puts "scan: chain $chain has [llength $path] flops from [$in_port getName] to [$out_port getName]"
}
if {$cells_removed} {
    puts "scan: removed $cells_removed tie and buffer cells left without loads"
}

# Legalize the lockup latches
if {$lockup_count} {
    global_connect
    detailed_placement
    check_placement
    puts "scan: placed $lockup_count lockup latches"
}

# Read block chain descriptions
# A block's description is written by its own stitch stage next to its other views.
proc read_chains {path} {
    set chains [dict create]
    set handle [open $path]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^chain (\d+) \S+ \S+ length (\d+) inverts (\d)} $line -> chain length inverts]} {
            dict set chains $chain [list $length $inverts]
        }
    }
    close $handle
    return $chains
}

# Write the chain description
# This is the stitched order; the clock tree stage orders each chain again by clock leaf and writes the
# level's description, $top.chains, from it (scan_reorder.tcl).
set path $out/$top.stitched.chains
set handle [open $path.tmp w]
puts $handle "# Scan chains of $top"
puts $handle "design $top"
puts $handle "scan_enable scan_en"
foreach flop $tap_flops {
    puts $handle "off [lindex $flop 0] [lindex $flop 1] $tap_clock"
}
set lengths {}
dict for {chain elements} $descriptions {
    set length 0
    set inverts 0
    set lines {}
    foreach element $elements {
        lassign $element kind name master value

        # Name cells as the written netlist does
        set name [string map {\\ ""} $name]
        switch $kind {
            flop {
                incr length
                set inverts [expr {$inverts ^ $value}]
                lappend lines "flop $name $master $value"
            }
            lockup {
                lappend lines "lockup $name $master $value"
            }
            block {
                set view [file dirname $out]/$master/$master.chains
                if {![file exists $view]} {
                    error "scan: no chain description $view for $name"
                }
                lassign [dict get [read_chains $view] $value] block_length block_inverts
                incr length $block_length
                set inverts [expr {$inverts ^ $block_inverts}]
                lappend lines "block $name $master $value $block_length $block_inverts"
            }
        }
    }
    puts $handle "chain $chain scan_in\[$chain\] scan_out\[$chain\] length $length inverts $inverts"
    foreach line $lines {
        puts $handle $line
    }
    puts $handle "end"
    lappend lengths $length
}
close $handle
file rename -force $path.tmp $path
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts [format "scan: chain lengths %d to %d (%.2f%% spread), %d lockup latches, wrote %s" \
    $shortest $longest [expr {100.0 * ($longest - $shortest) / $longest}] $lockup_count $path]

# Repair the new scan nets
# A chain link can cross the die, as from a slice's scan output to a port, so it is repaired here before
# anything reads the stitched database. A block's timing view gives its outputs no slew limit, so such a
# link is found by its setup slack only.
if {$standalone} {
    set port_buffers 0
    load_constraints
    set_wire_model
    apply_dont_use
    set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER]
    # Buffer block outputs that drive a port
    # The resizer leaves a net that a block drives alone, so each such link gets a buffer at the block pin
    # and repair then splits the wire beyond it.
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getIoType] ne "OUTPUT"} {
            continue
        }
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![[[$driver getInst] getMaster] isBlock]} {
            continue
        }
        lassign [pin_point $driver] x y
        insert_buffer -buffer_cell BUFx12f_ASAP7_75t_$primary_tag -net [$net getName] \
            -location [list [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]] \
            -buffer_name scan_port_buffer_[incr port_buffers]
    }
    # Buffer the other switching ports
    # Sign-off wants a buffer at each port that switches; repair leaves a port with a single load or driver
    # as it is, such as a chain's last flop on scan_out or an input into one gate. Clock ports keep their
    # tree's own buffering.
    set clock_nets {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            if {[get_property $source is_port]} {
                set bterm [$block findBTerm [get_property $source full_name]]
                if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
                    lappend clock_nets [[$bterm getNet] getName]
                }
            }
        }
    }
    set ports_buffered 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getName] in $clock_nets} {
            continue
        }
        set direction [$bterm getIoType]
        set cells {}
        foreach iterm [$net getITerms] {
            if {($direction eq "OUTPUT" && [$iterm isOutputSignal]) || ($direction eq "INPUT" && [$iterm isInputSignal])} {
                lappend cells [[$iterm getInst] getMaster]
            }
        }
        if {[llength $cells] == 0} {
            continue
        }
        set buffered 1
        foreach master $cells {
            if {![string match BUF* [$master getName]]} {
                set buffered 0
            }
        }
        if {$buffered} {
            continue
        }
        lassign [port_point $bterm] x y
        set um [$block getDbUnitsPerMicron]
        insert_buffer -buffer_cell BUFx4f_ASAP7_75t_$primary_tag -net [$net getName] \
            -location [list [expr {double($x) / $um}] [expr {double($y) / $um}]] \
            -buffer_name port_buffer_[incr ports_buffered]
    }
    puts "scan: $ports_buffered ports buffered, $port_buffers block outputs buffered"
    estimate_parasitics -placement
    repair_design
    repair_timing -setup
    detailed_placement
    check_placement
    global_connect
    estimate_parasitics -placement
    report_slack "scan stitch"
    save_stage stitched
}
