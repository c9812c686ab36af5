# Functional power at TT from simulated activity

# Read the arguments
# NETLISTS lists the level's final netlist first, then the block netlists it instantiates. SPEF covers the
# whole level, stitched for the top. ACTIVITY is the VCD of the workload window and SCOPE the bench's
# instance of the level in it. GROUPS names the block instances whose power is reported apart.
foreach name {LEVEL NETLISTS SPEF ACTIVITY SCOPE CLOCKS REPORT} {
    if {![info exists ::env($name)]} {
        puts "power: FAIL, $name is not set"
        exit 1
    }
}
foreach path [concat $::env(NETLISTS) $::env(SPEF) $::env(ACTIVITY)] {
    if {![file exists $path]} {
        puts "power: FAIL, $path does not exist"
        exit 1
    }
}
set ::env(OUT) [file dirname $::env(REPORT)]
source flow/common/settings.tcl
set_thread_count $threads
suppress_message STA 1212

# Read the kit at TT
# The macros have only a typical view, which stands for TT.
read_kit TT

# Link flat
# Block instances are linked from their netlists, as in flat timing, so the stitched SPEF and the VCD
# name every cell by its full path.
foreach netlist $::env(NETLISTS) {
    read_verilog $netlist
}
link_design $level

# Cut the macro outputs from their nets
# OpenSTA propagates activity only from inputs and register outputs, and the kit macros' views model no
# register, so a macro output and all logic that it alone feeds would keep no activity although the VCD
# annotates every pin. Cut, each such net's loads start the propagation with their own activity. The nets'
# switching is then added from their extracted capacitance. The cut comes before the SPEF, since a
# disconnect drops a net's parasitics, and the SPEF's nodes on the cut pins are skipped with a warning each.
set macro_nets {}
foreach macro [get_cells -filter "is_memory || is_macro" *] {
    foreach pin [get_pins -of_objects $macro -filter "direction == output"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne "" && $net ne "NULL"} {
            lappend macro_nets [list [get_full_name $macro] $net]
            [sta::sta_to_db_pin $pin] disconnect
        }
    }
}
puts "power: [llength $macro_nets] macro output nets cut"
suppress_message STA 1651
read_spef $::env(SPEF)

# Define the clocks
# Only the clocks are needed: the activity is simulated, and the propagated clocks give the trees' slews.
foreach {clock period} $::env(CLOCKS) {
    create_clock -name $clock -period $period [get_ports $clock]
}
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Read the activity
puts "power: reading $::env(ACTIVITY) with scope $::env(SCOPE)"
read_vcd -scope $::env(SCOPE) $::env(ACTIVITY)
report_activity_annotation

# Count annotated register pins by group
# Data and output pins only, because a clock pin takes its activity from the clock.
set groups [expr {[info exists ::env(GROUPS)] ? $::env(GROUPS) : {}}]
proc group_of {name} {
    foreach group $::groups {
        if {[string first "$group/" $name] == 0} {
            return $group
        }
    }
    return top
}

foreach group [concat top $groups] {
    set register_pins($group) 0
    set annotated_pins($group) 0
}
foreach pin [concat [all_registers -data_pins] [all_registers -output_pins]] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} {
        continue
    }
    set group [group_of [get_full_name $pin]]
    incr register_pins($group)
    if {[lindex [get_property $pin activity] 2] eq "vcd"} {
        incr annotated_pins($group)
    }
}
foreach group [concat top $groups] {
    puts "power: registers $group $annotated_pins($group) of $register_pins($group) pins annotated"
}

# Report the design
set scene [sta::cmd_scene]
report_power -digits 4 > $::env(REPORT)
set handle [open $::env(REPORT)]
puts -nonewline [read $handle]
close $handle

# Sum instance power by group
# Cells without a Liberty view (taps and fill) draw nothing and are not counted.
foreach group [concat top $groups] {
    set sums($group) {0.0 0.0 0.0 0.0}
    set cells($group) 0
}
foreach instance [get_cells *] {
    set group [group_of [get_full_name $instance]]
    set power [sta::instance_power $instance $scene]
    set total {}
    foreach sum $sums($group) value $power {
        lappend total [expr {$sum + $value}]
    }
    set sums($group) $total
    if {[lindex $power 3] > 0.0} {
        incr cells($group)
    }
}
foreach group [concat top $groups] {
    puts [format "power: group %s cells %d internal %.6e switching %.6e leakage %.6e total %.6e" $group \
        $cells($group) {*}$sums($group)]
}

# Add the cut nets' switching
# Every load of a net carries the same activity from the VCD. The voltage is the macro view's nominal one.
set handle [open [lindex $macro_libraries 0]]
set found [regexp {nom_voltage\s*:\s*([0-9.]+)} [read $handle] match voltage]
close $handle
if {!$found} {
    puts "power: FAIL, no nominal voltage in [lindex $macro_libraries 0]"
    exit 1
}
foreach group [concat top $groups] {
    set macro_switching($group) 0.0
    set macro_count($group) 0
    set macro_total($group) 0
}
foreach entry $macro_nets {
    lassign $entry macro net
    set group [group_of $macro]
    incr macro_total($group)
    set load [lindex [get_pins -of_objects $net -filter "direction == input"] 0]
    if {$load eq ""} {
        continue
    }
    set activity [get_property $load activity]
    if {[lindex $activity 2] ne "vcd"} {
        continue
    }
    set capacitance [$net capacitance $scene max]
    set macro_switching($group) [expr {$macro_switching($group) + 0.5 * $capacitance * $voltage * $voltage \
        * [lindex $activity 0]}]
    incr macro_count($group)
}
foreach group [concat top $groups] {
    puts [format "power: macro outputs %s nets %d of %d switching %.6e at %.2f V" $group $macro_count($group) \
        $macro_total($group) $macro_switching($group) $voltage]
}
puts "power: done"
