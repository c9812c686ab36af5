# Floorplan and implementation targets

proc say {verdict name detail} {
    puts [format "%-4s %-22s %s" $verdict $name $detail]
    if {$verdict eq "FAIL"} {
        incr ::failures
    }
}

proc judge {ok name detail} {
    say [expr {$ok ? "PASS" : "FAIL"}] $name $detail
}

proc um {dbu} {
    return [expr {double($dbu) / $::dbu_per_um}]
}

# Read inputs
set failures 0
foreach name {CHECK_LEVEL CHECK_DB CHECK_CONFIG} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL inputs                 $name is not set"
        exit 1
    }
}
set level $::env(CHECK_LEVEL)
set database $::env(CHECK_DB)
set config_file $::env(CHECK_CONFIG)
if {$level ni {sf_slice sf_cluster}} {
    puts "FAIL inputs                 unknown level $level"
    exit 1
}
foreach path [list $database $config_file] {
    if {![file exists $path]} {
        puts "FAIL inputs                 $path does not exist"
        exit 1
    }
}
puts "check_floorplan: $level from $database"

read_db $database
set block [ord::get_db_block]
set ::dbu_per_um [$block getDbUnitsPerMicron]

# Read flow settings
set settings [dict create]
set handle [open $config_file]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$} $line -> key value]} {
        dict set settings $key $value
    }
}
close $handle

# Targets by level
if {$level eq "sf_slice"} {
    set target_aspect 1.5
    set target_utilization 52.0
    set top_layer M6
} else {
    set top_layer M7
}
set aspect_tolerance 0.01
set utilization_tolerance 2.0
set slvt_limit 32.0
set channel_limit 12.0
set mesh_share [expr {1.0 / 3.0}]

# Sort instances
# Fillers and decaps close the rows of a filled database, so they are no part of the utilization.
set macros {}
set cells {}
set physical {}
set fill {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
        lappend fill $inst
    } elseif {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST CORE_ANTENNACELL} \
              || [string match TAPCELL* [$master getName]]} {
        lappend physical $inst
    } else {
        lappend cells $inst
    }
}
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# Check outline
if {[info exists target_aspect]} {
    set aspect [expr {$die_width / $die_height}]
    judge [expr {abs($aspect - $target_aspect) <= $target_aspect * $aspect_tolerance}] outline \
        [format "%.2f x %.2f um, %.3f:1 against %.1f:1" $die_width $die_height $aspect $target_aspect]
}

# Check utilization
if {[info exists target_utilization]} {
    set area 0.0
    foreach inst [concat $macros $cells $physical] {
        set box [$inst getBBox]
        set area [expr {$area + [um [$box getDX]] * [um [$box getDY]]}]
    }
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    set utilization [expr {100.0 * $area / $core_area}]

    # Judge the upper bound only before the final database
    # The clock tree and repair only add cells, so a placed figure over the band already misses the
    # routed target, while one under it still grows.
    if {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) eq "final"} {
        judge [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] utilization \
            [format "%.1f%% of %.0f um2, target %.0f%% within %.0f points" $utilization $core_area \
                 $target_utilization $utilization_tolerance]
    } else {
        judge [expr {$utilization <= $target_utilization + $utilization_tolerance}] utilization \
            [format "%.1f%% of %.0f um2, at most %.0f%% before the final database (target %.0f%% routed)" \
                 $utilization $core_area [expr {$target_utilization + $utilization_tolerance}] $target_utilization]
    }
}

# Check macro keep-outs
set halo_setting [expr {[dict exists $settings MACRO_PLACE_HALO] ? [dict get $settings MACRO_PLACE_HALO] : ""}]
if {$halo_setting eq ""} {
    say FAIL keepout "the flow sets no MACRO_PLACE_HALO"
} else {
    lassign $halo_setting halo_x halo_y
    if {$halo_y eq ""} {
        set halo_y $halo_x
    }
    set intruders 0
    set example ""
    foreach macro $macros {
        set box [$macro getBBox]
        set x0 [expr {[um [$box xMin]] - $halo_x}]
        set y0 [expr {[um [$box yMin]] - $halo_y}]
        set x1 [expr {[um [$box xMax]] + $halo_x}]
        set y1 [expr {[um [$box yMax]] + $halo_y}]
        foreach inst $cells {
            if {![$inst isPlaced]} {
                continue
            }
            set cell_box [$inst getBBox]
            if {[um [$cell_box xMax]] > $x0 && [um [$cell_box xMin]] < $x1 \
                    && [um [$cell_box yMax]] > $y0 && [um [$cell_box yMin]] < $y1} {
                incr intruders
                if {$example eq ""} {
                    set example "[$inst getName] near [$macro getName]"
                }
            }
        }
    }
    judge [expr {$intruders == 0}] keepout \
        "halo $halo_x x $halo_y um around [llength $macros] macros, $intruders cells inside $example"
}

# Find pin sides
proc side_of {box} {
    set left [expr {[$box xMin] - [$::die xMin]}]
    set right [expr {[$::die xMax] - [$box xMax]}]
    set bottom [expr {[$box yMin] - [$::die yMin]}]
    set top [expr {[$::die yMax] - [$box yMax]}]
    set nearest [tcl::mathfunc::min $left $right $bottom $top]
    if {$nearest == $top} {
        return north
    } elseif {$nearest == $bottom} {
        return south
    } elseif {$nearest == $left} {
        return west
    }
    return east
}

proc port_side {bterm} {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            return [side_of $box]
        }
    }
    return unplaced
}

# Check pin sides
if {$level eq "sf_slice"} {
    set edges {* north}
} else {
    set edges {
        req_* west rsp_* west clk west rst_n west
        snp_* north
        tck south trst_n south tap_* south scan_* south
    }
}
set misplaced {}
set pin_total 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr pin_total
    set name [$bterm getName]
    set wanted ""
    foreach {pattern edge} $edges {
        if {[string match $pattern $name]} {
            set wanted $edge
            break
        }
    }
    set found [port_side $bterm]
    if {$found ne $wanted} {
        lappend misplaced "$name on $found"
    }
}
judge [expr {[llength $misplaced] == 0}] pin_sides \
    "[expr {$pin_total - [llength $misplaced]}] of $pin_total pins on their edges [lrange $misplaced 0 4]"

# Check clock pin position
if {$level eq "sf_slice"} {
    set clock [$block findBTerm clk]
    set offset 1e9
    if {$clock ne "NULL"} {
        foreach pin [$clock getBPins] {
            foreach box [$pin getBoxes] {
                set middle [expr {([$box xMin] + [$box xMax]) / 2.0}]
                set offset [expr {abs([um $middle] - [um [$die xMin]] - $die_width / 2.0)}]
            }
        }
    }
    judge [expr {$offset <= 0.1 * $die_width}] clock_pin \
        [format "clk %.1f um from the middle of the port edge, limit %.1f" $offset [expr {0.1 * $die_width}]]
}

# Find a macro's pin edge
proc pin_edge {macro} {
    set box [$macro getBBox]
    set sum 0.0
    set count 0
    foreach iterm [$macro getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set pin_box [$iterm getBBox]
        set sum [expr {$sum + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
        incr count
    }
    if {$count == 0} {
        return none
    }
    set middle [expr {$sum / $count}]
    return [expr {$middle < ([$box xMin] + [$box xMax]) / 2.0 ? "west" : "east"}]
}

proc mean_pin_y {macro pattern} {
    set sum 0.0
    set count 0
    foreach iterm [$macro getITerms] {
        if {![string match $pattern [[$iterm getMTerm] getName]]} {
            continue
        }
        set pin_box [$iterm getBBox]
        set sum [expr {$sum + ([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
        incr count
    }
    return [expr {$count ? $sum / $count : 0.0}]
}

# Check macro orientation
if {$level eq "sf_slice"} {
    set rams [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros]
    set faults {}
    if {[llength $rams] != 6} {
        lappend faults "[llength $rams] macros, not 6"
    }
    foreach {west east} $rams {
        if {$east eq ""} {
            break
        }
        if {[pin_edge $west] ne "east" || [pin_edge $east] ne "west"} {
            lappend faults "[$west getName] and [$east getName] do not face"
        }
    }
    foreach ram $rams {
        set box [$ram getBBox]
        set read_y [mean_pin_y $ram rd_out*]
        if {$read_y < ([$box yMin] + [$box yMax]) / 2.0} {
            lappend faults "[$ram getName] turns its read data away from the port edge"
        }
        if {[um [$box yMin]] - [um [$die yMin]] > 0.5 * $die_height} {
            lappend faults "[$ram getName] is not along the far edge"
        }
    }
    judge [expr {[llength $faults] == 0}] macro_orientation \
        "[llength $rams] macros in facing pairs [lrange $faults 0 3]"
} else {
    set faults {}
    set slices 0
    set table 0
    set centre [expr {([$die xMin] + [$die xMax]) / 2.0}]
    foreach macro $macros {
        set name [$macro getName]
        set master [[$macro getMaster] getName]
        if {$master eq "sf_slice"} {
            incr slices
            set middle [expr {([[$macro getBBox] yMin] + [[$macro getBBox] yMax]) / 2.0}]
            set wanted [expr {$middle > ([$die yMin] + [$die yMax]) / 2.0 ? "MX" : "R0"}]
            if {[$macro getOrient] ne $wanted} {
                lappend faults "$name is [$macro getOrient], not $wanted"
            }
        } else {
            incr table
            set box [$macro getBBox]
            set middle [expr {([$box xMin] + [$box xMax]) / 2.0}]
            set wanted [expr {$middle < $centre ? "east" : "west"}]
            if {[pin_edge $macro] ne $wanted} {
                lappend faults "$name faces [pin_edge $macro], away from the logic"
            }
        }
    }
    judge [expr {$slices == 4 && $table == 8 && [llength $faults] == 0}] macro_orientation \
        "$slices slices, $table table macros [lrange $faults 0 3]"
}

# Check routing layers
# Supply pins may stand above the top layer, where the bumps land; signal pins and signal wires may not.
set faults {}
foreach key {MAX_ROUTING_LAYER} {
    if {![dict exists $settings $key]} {
        lappend faults "$key unset"
    } elseif {[dict get $settings $key] ne $top_layer} {
        lappend faults "$key is [dict get $settings $key]"
    }
}
if {[dict exists $settings MIN_ROUTING_LAYER] && [dict get $settings MIN_ROUTING_LAYER] ni {M1 M2}} {
    lappend faults "MIN_ROUTING_LAYER is [dict get $settings MIN_ROUTING_LAYER]"
}
set top_level [[[$block getTech] findLayer $top_layer] getRoutingLevel]
set supply_pins 0
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] <= $top_level} {
                continue
            }
            if {[$bterm getSigType] in {POWER GROUND}} {
                incr supply_pins
            } else {
                lappend faults "[$bterm getName] on [[$box getTechLayer] getName]"
            }
        }
    }
}

# Find the highest layer of each signal wire
set wired 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
        continue
    }
    incr wired
    $decoder begin [$net getWire]
    set highest ""
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        set layer ""
        if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
            set layer [$decoder getLayer]
        } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
            set layer [[$decoder getTechVia] getTopLayer]
        } elseif {$opcode == $odb::dbWireDecoder_VIA} {
            set layer [[$decoder getVia] getTopLayer]
        }
        if {$layer ne "" && [$layer getRoutingLevel] > $top_level} {
            set highest [$layer getName]
        }
    }
    if {$highest ne ""} {
        lappend faults "net [$net getName] on $highest"
    }
}
judge [expr {[llength $faults] == 0}] routing_layers \
    "signal pins and $wired routed nets up to $top_layer, $supply_pins supply pin shapes above [lrange $faults 0 3]"

# Check channels between slices
if {$level eq "sf_cluster"} {
    set boxes [dict create]
    foreach macro $macros {
        dict set boxes [$macro getName] [$macro getBBox]
    }
    foreach {first second} {u_slice0 u_slice1 u_slice2 u_slice3} {
        if {![dict exists $boxes $first] || ![dict exists $boxes $second]} {
            say FAIL channel_$first "$first or $second is missing"
            continue
        }
        set a [dict get $boxes $first]
        set b [dict get $boxes $second]
        set gap [um [expr {max([$a xMin], [$b xMin]) - min([$a xMax], [$b xMax])}]]
        judge [expr {$gap > 0 && $gap <= $channel_limit}] channel_$first \
            [format "%.2f um between %s and %s, limit %.0f" $gap $first $second $channel_limit]
    }
}

# Check the mesh's M7 tracks
if {$level eq "sf_cluster"} {
    set stripes {}
    set covered 0.0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M7"} {
            lappend stripes $box
            set covered [expr {$covered + [um [$box getDX]] * [um [$box getDY]]}]
        }
    }
    set share [expr {$covered / ($die_width * $die_height)}]
    set straps 0
    foreach net [$block getNets] {
        foreach wire [$net getSWires] {
            foreach shape [$wire getWires] {
                if {[$shape getTechLayer] eq "NULL" || [[$shape getTechLayer] getName] ne "M7"} {
                    continue
                }
                foreach box $stripes {
                    if {[$shape xMax] > [$box xMin] && [$shape xMin] < [$box xMax] \
                            && [$shape yMax] > [$box yMin] && [$shape yMin] < [$box yMax]} {
                        incr straps
                    }
                }
            }
        }
    }
    set starts [lsort -real [lmap box $stripes {um [$box xMin]}]]
    set pitches {}
    foreach left [lrange $starts 0 end-1] right [lrange $starts 1 end] {
        lappend pitches [expr {$right - $left}]
    }
    set spread [expr {[llength $pitches] ? [tcl::mathfunc::max {*}$pitches] - [tcl::mathfunc::min {*}$pitches] : 0.0}]
    judge [expr {$share >= $mesh_share - 0.005 && $straps == 0 && $spread <= 1.0}] m7_mesh \
        [format "%d M7 blockages cover %.1f%% of the outline, pitch spread %.2f um, %d straps inside" \
             [llength $stripes] [expr {100.0 * $share}] $spread $straps]
}

# Check macro placement
set faults {}
foreach macro $macros {
    set box [$macro getBBox]
    if {[$macro getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        lappend faults "[$macro getName] is [$macro getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "[$macro getName] leaves the core"
    }
    foreach other $macros {
        if {$other eq $macro || [$other getName] < [$macro getName]} {
            continue
        }
        set other_box [$other getBBox]
        if {[$box xMax] > [$other_box xMin] && [$box xMin] < [$other_box xMax] \
                && [$box yMax] > [$other_box yMin] && [$box yMin] < [$other_box yMax]} {
            lappend faults "[$macro getName] overlaps [$other getName]"
        }
    }
}
judge [expr {[llength $faults] == 0}] macro_placement "[llength $macros] macros [lrange $faults 0 3]"

# Check supply connections
# A floorplan database has no grid yet, so its supplies are left to the placed one.
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "placed"}]
set open 0
set example ""
foreach inst [concat $macros $cells $physical $fill] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr open
            if {$example eq ""} {
                set example "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
}
if {$stage eq "floorplan"} {
    puts "NOTE supplies               not judged on a floorplan database"
} else {
    judge [expr {$open == 0}] supplies "$open supply pins open $example"
}

# Check SLVT share
set slvt 0
foreach inst $cells {
    if {[string match *_SL [[$inst getMaster] getName]]} {
        incr slvt
    }
}
set share [expr {[llength $cells] ? 100.0 * $slvt / [llength $cells] : 0.0}]
judge [expr {[llength $cells] > 0 && $share <= $slvt_limit}] slvt \
    [format "%d of %d cells, %.1f%%, limit %.0f%%" $slvt [llength $cells] $share $slvt_limit]

# Verdict
if {$failures} {
    puts "check_floorplan: $level FAIL ($failures)"
    exit 1
}
puts "check_floorplan: $level PASS"
exit 0
