# OpenROAD session setup

source flow/common/settings.tcl
set top [setting DESIGN_NAME]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set_thread_count $threads

# Read the kit
# The kit's Liberty has timing groups on output ports, which OpenSTA reports once per cell.
suppress_message STA 1212

# Pins are given by their centre on the edge, and the placer reports every one that it moves inward.
suppress_message PPL 70
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach block [setting BLOCKS] {
    read_lef [file dirname $out]/$block/$block.lef
}

# Read the timing views
# One corner is loaded in a session, except where CORNERS names the corners that repair works on together.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : $corner}]
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
foreach library_corner $corners {
    set corner_args [expr {[llength $corners] > 1 ? [list -corner $library_corner] : {}}]
    foreach library [concat [cell_libraries $library_corner] $macro_libraries] {
        read_liberty {*}$corner_args $library
    }

    # Read hardened blocks
    # A block's views are written by its abstract stage.
    foreach block [setting BLOCKS] {
        read_liberty {*}$corner_args [file dirname $out]/$block/$block.$library_corner.lib
    }
}

# Read the previous stage
proc load_design {database} {
    if {[file extension $database] eq ".odb"} {
        read_db $database
    } else {
        read_verilog $database
        link_design $::top
    }
}

# Read the constraints
# Test controls stay free, so the flow times and repairs the scan and BIST paths as well.
# The tied clock gates are freed before the SDC: freed after it, the constant enable stayed in force, and
# the registers behind the always-on gates were left unclocked (1,043 unconstrained endpoints in the slice).
proc load_constraints {} {
    set ::env(SF_TEST_FREE) 1
    release_tied_gates
    read_sdc $::env(SDC)
}

# Free the clock gates whose enable is tied high
# OpenSTA passes no rising edge through an ICG whose ENA is constant 1, so their registers would stay
# untimed in the flow. Their ENA pins leave the tie cell for the session and rejoin it before writing.
set tied_gates {}
proc release_tied_gates {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set enable [$inst findITerm ENA]
        set net [$enable getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal] && [string match TIEHI* [[[$driver getInst] getMaster] getName]]} {
                $enable disconnect
                lappend ::tied_gates [list [$inst getName] [$net getName]]
                break
            }
        }
    }
    puts "flow: [llength $::tied_gates] clock gates with a tied enable are timed as free"
}

# Give each tied clock gate a tie cell of its own beside it
# The freed enables leave their tie cells without a load from placement on, so the placer put the ties of
# run T4's top 325 and 420 um from their gates, and the enable wires missed the slew limit. Called before
# legalization: each gate gets a new tie at its own place, and a tie left without a load is removed.
proc tie_gates_locally {} {
    set block [ord::get_db_block]
    set entries {}
    set old_nets {}
    foreach entry $::tied_gates {
        lassign $entry inst_name net_name
        set gate [$block findInst $inst_name]
        set old_net [$block findNet $net_name]
        set tie_master ""
        foreach iterm [$old_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set tie_master [[$iterm getInst] getMaster]
                set tie_pin [[$iterm getMTerm] getName]
            }
        }
        if {$tie_master eq ""} {
            error "flow: tie net $net_name of $inst_name has no driver"
        }
        set name [string map {/ _ . _} $inst_name]_enable_tie
        set tie [odb::dbInst_create $block $tie_master $name]
        set net [odb::dbNet_create $block ${name}_net]
        [$tie findITerm $tie_pin] connect $net
        lassign [$gate getLocation] x y
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        lappend entries [list $inst_name ${name}_net]
        if {[lsearch -exact $old_nets $net_name] < 0} {
            lappend old_nets $net_name
        }
    }
    set ::tied_gates $entries
    set removed 0
    foreach net_name $old_nets {
        set net [$block findNet $net_name]
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
        if {[llength $loads] == 0 && [llength [$net getBTerms]] == 0} {
            foreach iterm [$net getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $net
            incr removed
        }
    }
    puts "flow: [llength $entries] tied clock gates have a tie cell beside them, $removed unloaded ties removed"
}

proc restore_tied_gates {} {
    set block [ord::get_db_block]
    foreach entry $::tied_gates {
        lassign $entry inst_name net_name
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            error "flow: tie net $net_name of $inst_name is gone"
        }
        [[$block findInst $inst_name] findITerm ENA] connect $net
    }
    set ::tied_gates {}
}

# Set the wire model
# Placement-stage wires take the extracted figures of run R4's routed slice: its signal nets over 50 um
# averaged 30 ohm and 0.190 fF per um, and its clock nets 51 ohm and 0.175 fF per um, since most clock
# wire runs on M2 to M4 near the registers. A level whose clock runs mostly in long trunks names the
# layer of those trunks in CLOCK_WIRE_LAYER instead, and its clock wires take that layer's figures.
proc set_wire_model {} {
    source flow/common/rc.tcl
    set_wire_rc -signal -resistance 3.01E-02 -capacitance 1.90E-01
    set clock_layer [optional_setting CLOCK_WIRE_LAYER ""]
    if {$clock_layer eq ""} {
        set_wire_rc -clock -resistance 5.09E-02 -capacitance 1.75E-01
    } else {
        set_wire_rc -clock -layer $clock_layer
    }
}

# Run a level's own script at a named point of a stage
# A level may keep scripts in flow/LEVEL/hooks, named after the point; the make rules count them among
# that level's stage inputs.
proc stage_hook {name} {
    set path flow/$::level/hooks/$name.tcl
    if {[file exists $path]} {
        puts "flow: $::level hook $name"
        uplevel #0 [list source $path]
    }
}

# Keep cells out of repair
proc apply_dont_use {} {
    foreach pattern $::dont_use {
        set cells [get_lib_cells -quiet */$pattern]
        if {[llength $cells]} {
            set_dont_use $cells
        }
    }
}

# Set the routing layers and the global router's track adjustments
proc set_global_routing_layers {} {
    set min_layer [setting MIN_ROUTING_LAYER]
    set max_layer [setting MAX_ROUTING_LAYER]
    set_routing_layers -signal $min_layer-$max_layer -clock [setting MIN_CLOCK_ROUTING_LAYER]-$max_layer
    set_global_routing_layer_adjustment $min_layer-M3 [setting ROUTING_ADJUSTMENT_LOW]
    set_global_routing_layer_adjustment M4-$max_layer [setting ROUTING_ADJUSTMENT_HIGH]
}

# Fill the rows
# Each Vt flavour has its own fillers, since a gap takes the implant of the cells beside it. Decaps are
# placed first where they fit, and fillers close the remaining gaps.
proc fill_rows {} {
    set fillers {}
    foreach tag $::vt_tags {
        foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
            lappend fillers ${name}_ASAP7_75t_$tag
        }
    }
    filler_placement $fillers
    global_connect
}

# Count the violations in a detailed router's report
proc count_route_violations {path} {
    set violations 0
    if {[file exists $path]} {
        set handle [open $path]
        foreach line [split [read $handle] "\n"] {
            if {[string match violation* [string trim $line]]} {
                incr violations
            }
        }
        close $handle
    }
    return $violations
}

# Report timing
proc report_slack {stage} {
    set wns [sta::worst_slack_cmd max]
    set tns [sta::total_negative_slack_cmd max]
    set hold [sta::worst_slack_cmd min]
    puts [format "%s: WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $stage \
        [expr {min($wns, 0.0) * 1e12}] [expr {$tns * 1e12}] [expr {min($hold, 0.0) * 1e12}]]
}

# Count cells
proc count_cells {} {
    set counts [dict create standard 0 physical 0 macro 0 area 0.0]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            dict incr counts macro
        } elseif {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
            dict incr counts physical
        } else {
            dict incr counts standard
            dict set counts area [expr {[dict get $counts area] + $area}]
        }
    }
    return $counts
}

# Write the database
proc save_stage {name} {
    restore_tied_gates
    write_db $::out/$name.odb.tmp
    file rename -force $::out/$name.odb.tmp $::out/$name.odb
    puts "$name: wrote $::out/$name.odb"
}
