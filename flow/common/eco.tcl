# Timing ECO on the routed database
#
# Two passes: the first (ECO_PHYSICAL = 1) reads filled.odb and makes flavour swaps, clock skew edits
# (eco_skew.tcl), hold buffers and port repeaters, which are legalized and routed again; the second
# (ECO_PHYSICAL = 0) reads the first's database, extracted afresh, and makes flavour swaps alone, which need
# no routing, against what the new routes changed. ECO_IN and ECO_OUT name the databases.

source flow/common/openroad.tcl
if {[llength $corners] != 2} {
    error "eco: CORNERS must name the slow and the fast corner"
}
lassign $corners slow_corner fast_corner
set eco_in [expr {[info exists ::env(ECO_IN)] ? $::env(ECO_IN) : "filled"}]
set eco_out [expr {[info exists ::env(ECO_OUT)] ? $::env(ECO_OUT) : "eco"}]
set physical [expr {[info exists ::env(ECO_PHYSICAL)] ? $::env(ECO_PHYSICAL) : 1}]
puts "eco: pass from $eco_in.odb to $eco_out.odb, physical edits [expr {$physical ? "on" : "off"}]"
load_design $out/$eco_in.odb
set ::clock_tree_built 1
source flow/common/net_names.tcl
name_nets_apart eco

# Time the functional mode as sign-off does
# The flow's other stages leave the test controls free; here they are held, so that no swap chases a
# scan enable path that sign-off holds constant.
release_tied_gates
set ::env(SF_TEST_FREE) 0
# The test controls that the constraints hold are recorded, so that the hold buffer step can free them.
set held_controls {}
rename set_case_analysis set_case_analysis_recorded
proc set_case_analysis {value pins} {
    lappend ::held_controls [list $value $pins]
    set_case_analysis_recorded $value $pins
}
read_sdc $::env(SDC)
rename set_case_analysis ""
rename set_case_analysis_recorded set_case_analysis
apply_dont_use
set block [ord::get_db_block]
set start [clock seconds]

source flow/common/eco_names.tcl

# Read extracted parasitics
# The kit has one set of extraction rules, so both corners read the same SPEF.
define_process_corner -ext_model_index 0 $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/$eco_out.spef

# Annotate both corners
# A swapped instance keeps its nets' parasitics only when they are read again: without that, OpenSTA read
# -1,111 ps after the first round of swaps on run R4's slice, against -15.3 ps in a new session.
proc annotate {} {
    foreach corner $::corners {
        read_spef -corner $corner $::out/$::eco_out.spef
    }
}
annotate
report_slack "eco before"
set setup_before [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold_before [expr {[sta::worst_slack_cmd min] * 1e12}]

# Swap flavours only
# The kit's Vt flavours of a cell share their outline and pins, so a swap needs no legalization and no new
# routing. A cell on a failing setup path goes one flavour faster where its own hold slack allows, and a
# cell on a failing hold path one flavour slower where its setup slack allows, unless setup made it faster. Flops, clock gates, latches,
# clock tree buffers and ties keep their flavour.
set faster {L SL R L}
set slower {SL L L R}
set setup_target [setting ECO_SETUP_TARGET]
set hold_target [setting ECO_HOLD_TARGET]
set guard [setting ECO_GUARD]

proc swappable {inst} {
    set master [[$inst getMaster] getName]
    if {[$inst isFixed] || [string match clkbuf* [$inst getName]] || [string match delaybuf* [$inst getName]]
        || [string match macro_clock* [$inst getName]]} {
        return 0
    }
    foreach pattern {SDF* DFF* DLL* DHL* ICG* TIE* TAPCELL* FILLER* DECAP*} {
        if {[string match $pattern $master]} {
            return 0
        }
    }
    return [regexp {_ASAP7_75t_(L|R|SL)$} $master]
}

proc flavour_master {inst map} {
    set master [[$inst getMaster] getName]
    regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master -> stem tag
    if {![dict exists $map $tag]} {
        return ""
    }
    set target [[ord::get_db] findMaster $stem[dict get $map $tag]]
    if {$target eq "NULL" || [lsearch -exact $::dont_use_masters [$target getName]] >= 0} {
        return ""
    }
    return $target
}

# Masters the resizer may not use
set dont_use_masters {}
foreach pattern $dont_use {
    foreach cell [get_lib_cells -quiet */$pattern] {
        lappend dont_use_masters [get_name $cell]
    }
}

# Worst slack of a cell's pins
proc cell_slack {inst type} {
    set worst 1e9
    foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]]] {
        set slack [get_property $pin [expr {$type eq "max" ? "slack_max" : "slack_min"}]]
        if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Swap the cells of the failing paths
# Arguments: path type, flavour map, slack target, and the other check's guard, all in ps. The cells are
# collected before any swap, since a swap invalidates the paths found.
proc swap_round {type map target other_guard} {
    set other [expr {$type eq "max" ? "min" : "max"}]
    set names {}
    set paths [find_timing_paths -path_delay $type -group_path_count 500 -endpoint_path_count 1 \
        -slack_max $target]
    foreach path $paths {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] eq "output"} {
                regsub {/[^/]+$} [get_full_name $pin] "" inst_name
                lappend names $inst_name
            }
        }
    }
    set swapped 0
    foreach inst_name [lsort -unique $names] {
        set inst [eco_find_inst $inst_name]
        if {$inst eq "NULL" || ![swappable $inst] || ($type eq "min" && [info exists ::setup_swapped($inst_name)])} {
            continue
        }
        set master [flavour_master $inst $map]
        if {$master eq "" || [cell_slack $inst $other] < $other_guard} {
            continue
        }
        $inst swapMaster $master
        set ::swapped_master($inst_name) 1
        if {$type eq "max"} {
            set ::setup_swapped($inst_name) 1
        }
        incr swapped
    }
    annotate
    return $swapped
}

# Repair setup, then hold
set setup_swaps 0
set hold_swaps 0
foreach round {1 2 3 4 5 6} {
    set count [swap_round max $faster $setup_target $guard]
    incr setup_swaps $count
    report_slack "eco setup round $round ($count swaps)"
    if {$count == 0} {
        break
    }
}
foreach round {1 2 3 4} {
    set count [swap_round min $slower $hold_target $guard]
    incr hold_swaps $count
    report_slack "eco hold round $round ($count swaps)"
    if {$count == 0} {
        break
    }
}

# Repair slew
# A data pin over the slew target gets its net's driver one flavour faster, where the driver's hold slack
# keeps the guard. Run R6's slice left 16 pins over the limit behind BUFx2 drivers of long nets.
proc slew_pins {target} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            if {$pin eq ""} {
                continue
            }
            set slew [get_property $pin slew_max]
            if {$slew ne "" && $slew ne "INF" && $slew > $target} {
                lappend pins [list $net $slew]
                break
            }
        }
    }
    return $pins
}

proc slew_round {target guard} {
    set swapped 0
    set kept 0
    foreach entry [slew_pins $target] {
        set net [lindex $entry 0]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![swappable $driver]} {
            incr kept
            continue
        }
        set master [flavour_master $driver $::faster]
        if {$master eq "" || [cell_slack $driver min] < $guard} {
            incr kept
            continue
        }
        $driver swapMaster $master
        set ::swapped_master([$driver getName]) 1
        incr swapped
    }
    annotate
    return [list $swapped $kept]
}

set slew_target [setting ECO_SLEW_TARGET]
set slew_swaps 0
foreach round {1 2 3} {
    lassign [slew_round $slew_target $guard] count kept
    incr slew_swaps $count
    puts [format "eco slew round %d: %d swaps, %d nets over %d ps whose driver keeps its flavour" $round $count \
        $kept $slew_target]
    if {$count == 0} {
        break
    }
}
puts [format "eco slew: %d nets over %d ps after %d swaps" [llength [slew_pins $slew_target]] $slew_target \
    $slew_swaps]
report_slack "eco after slew"

# Hold buffers ahead of the failing hold endpoints
# A hold path whose cells are already RVT cannot be slowed by a swap: run T5's update engine scan inputs
# kept -5.1 ps at FF behind three RVT hold buffers. Each endpoint under the hold target gets delay buffers
# ahead of its pin, one for each ECO_HOLD_BUFFER_DELAY ps of the deficit, where its setup slack keeps the
# guard and that delay. eco_apply.tcl inserts them, legalizes them and routes their nets. Without
# ECO_HOLD_BUFFER a level takes the BUFx2 RVT: the clock skew step needs hold buffers for the pins that a
# moved clock brings under the hold target, and on run R9's filled slice it could not clock stage 5
# register u_pipeline/_5874_ later because its scan input would then hold at 3.0 ps at FF, under the
# target plus the step's margin, with no hold buffer set.
set hold_buffer [optional_setting ECO_HOLD_BUFFER BUFx2_ASAP7_75t_R]
set hold_delay [optional_setting ECO_HOLD_BUFFER_DELAY 10]
set hold_inserts {}
set hold_skipped 0
set skew_edits {}

# Clock skew edits, with the hold buffers that a launch moved earlier needs
if {$physical} {
    source flow/common/eco_skew.tcl
}
if {$hold_buffer ne "" && $physical} {
    # Hold is read with the test controls free, as the other stages repair it: sign-off checks hold in the
    # test modes too, and trial T13 left five address pins of table way 0's vector macro at -8.1 ps at FF
    # in the mbist and tap modes, on paths from the BIST controller that the functional mode's case
    # analysis hides. The paths are read out before any pin is queried, since a query may invalidate them.
    # Times are in the SDC's unit, ps.
    foreach control $held_controls {
        unset_case_analysis [lindex $control 1]
    }
    set ends {}
    foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
            -slack_max $hold_target] {
        lappend ends [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
    foreach end $ends {
        lassign $end pin_name slack
        set end_inst [eco_find_inst [regsub {/[^/]+$} $pin_name ""]]
        set deficit [expr {$hold_target - $slack}]
        set count [expr {int(ceil($deficit / $hold_delay))}]
        # A buffer's delay at SS is taken as twice its delay at FF.
        set setup [get_property [get_pins $pin_name] slack_max]
        if {$end_inst eq "NULL" || ($setup ne "INF" && $setup < $guard + 2 * $count * $hold_delay)} {
            incr hold_skipped
            continue
        }
        lappend hold_inserts [list $pin_name $count $hold_buffer]
    }
    foreach repair $skew_hold_inserts {
        lappend hold_inserts [list {*}$repair $hold_buffer]
    }
    puts [format "eco hold: %d endpoints get %d buffers, %d kept for their setup slack, test controls free" \
        [llength $hold_inserts] [tcl::mathop::+ 0 {*}[lmap entry $hold_inserts {lindex $entry 1}]] $hold_skipped]
    foreach control $held_controls {
        set_case_analysis {*}$control
    }
}

# Report
set setup_after [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold_after [expr {[sta::worst_slack_cmd min] * 1e12}]
report_checks -path_delay max -group_path_count 1 -digits 1 -fields {cap slew}
report_checks -path_delay min -group_path_count 1 -digits 1 -fields {cap slew}
puts [format "eco: %d setup, %d hold and %d slew flavour swaps, setup WNS %.1f to %.1f ps, hold WNS %.1f to %.1f ps, %d s" \
    $setup_swaps $hold_swaps $slew_swaps [expr {min($setup_before, 0.0)}] [expr {min($setup_after, 0.0)}] \
    [expr {min($hold_before, 0.0)}] [expr {min($hold_after, 0.0)}] [expr {[clock seconds] - $start}]]

# Write the swaps and apply them to the filled database
# Extraction drops the router's patches from the database it reads, so the swaps go to a new session on
# filled.odb: written from this session, run R6's slice lost 13,523 M2 minimum-area patches.
set handle [open $out/$eco_out.swaps w]
foreach inst [$block getInsts] {
    if {[info exists swapped_master([$inst getName])]} {
        puts $handle "[$inst getName] [[$inst getMaster] getName]"
    }
}
close $handle
set handle [open $out/$eco_out.holds w]
foreach entry $hold_inserts {
    puts $handle $entry
}
close $handle
set handle [open $out/$eco_out.clocks w]
foreach entry $skew_edits {
    puts $handle $entry
}
close $handle
set ::env(ECO_IN) $eco_in
set ::env(ECO_OUT) $eco_out
set ::env(ECO_PHYSICAL) $physical
file delete -force $out/$eco_out.reroute
exec openroad -threads $threads -no_init -exit flow/common/eco_apply.tcl >@ stdout 2>@ stderr
# A route that eco_apply.tcl could not finish incrementally runs again from its database before routing,
# with the wires of the nets at the pins that its error names taken off, and where that stops too, every
# net is routed again; each in a session of its own.
foreach attempt {1 2} {
    if {[file exists $out/$eco_out.reroute]} {
        set ::env(ECO_REROUTE) $attempt
        exec openroad -threads $threads -no_init -exit flow/common/eco_apply.tcl >@ stdout 2>@ stderr
    }
}
unset -nocomplain ::env(ECO_REROUTE)
if {[file exists $out/$eco_out.reroute]} {
    error "eco: $out/$eco_out.reroute is left after the full route"
}
