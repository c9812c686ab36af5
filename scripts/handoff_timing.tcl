# Clock and TDO figures of the top

# Read the database and the hand-off parasitics
# One corner is timed in a session. HANDOFF_SPEF is the hand-off copy of the top's SPEF, so a copy that the
# tool can't read fails here; HANDOFF_FIGURES is the file of figures to write.
source flow/common/openroad.tcl
foreach name {HANDOFF_SPEF HANDOFF_FIGURES} {
    if {![info exists ::env($name)]} {
        puts "handoff: FAIL, $name is not set"
        exit 1
    }
}
load_design $out/final.odb
puts "handoff: timing $top at $corner from $out/final.odb"

# Read the functional constraints
# Clocks propagate through the built tree, and the tied clock gates are freed first, as in the flow's reports.
set ::clock_tree_built 1
release_tied_gates
read_sdc constraints/$top.func.sdc
read_spef $::env(HANDOFF_SPEF)
puts "handoff: read $::env(HANDOFF_SPEF)"

# Find the active edge of every register
# The SDCs give no waveform, so each clock falls at half its period. The hardened blocks' timing models count
# as registers to OpenSTA, so the slices are left out and their clock pins are measured on their own.
set clocks {clk tck}
set blocks [setting BLOCKS]
set registers [dict create]
foreach clock $clocks {
    set edge_times($clock,rise) 0.0
    set edge_times($clock,fall) [expr {[get_property [get_clocks $clock] period] / 2.0}]
    foreach edge {rise fall} {
        foreach pin [all_registers -edge_triggered -${edge}_clock $clock -clock_pins] {
            set name [get_full_name $pin]
            set instance [regsub {/[^/]+$} $name ""]
            if {[get_property [get_cells $instance] ref_name] ni $blocks} {
                dict set registers $instance [list $clock $edge $pin]
            }
        }
    }
}
puts "handoff: [dict size $registers] edge-triggered registers on [join $clocks { and }]"

# Latency of a register's active edge
# Early and late arrivals carry the SDC's 5% derate, so their middle is the latency without it.
proc latency {register} {
    lassign [dict get $::registers $register] clock edge pin
    set edge_time $::edge_times($clock,$edge)
    set early [expr {[get_property $pin arrival_min_$edge] - $edge_time}]
    set late [expr {[get_property $pin arrival_max_$edge] - $edge_time}]
    return [list $early $late [expr {($early + $late) / 2.0}]]
}

# Collect the registers at the ports
# An input's first registers and an output's last one. The clock ports and the asynchronous resets have no
# budget against a clock; a port that a slice drives has its register inside the slice.
set port_registers [dict create]
set slice_ports {}
foreach port [get_ports -filter "direction == input"] {
    if {[get_full_name $port] in {clk tck rst_n trst_n}} {
        continue
    }
    foreach path_end [find_timing_paths -from $port -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
        set register [regsub {/[^/]+$} [get_full_name [get_property $path_end endpoint]] ""]
        if {[dict exists $registers $register]} {
            dict set port_registers $register 1
        }
    }
}
foreach port [get_ports -filter "direction == output"] {
    foreach path_end [find_timing_paths -to $port -path_delay max] {
        set register [regsub {/[^/]+$} [get_full_name [get_property $path_end startpoint]] ""]
        if {[dict exists $registers $register]} {
            dict set port_registers $register 1
        } else {
            lappend slice_ports [get_full_name $port]
        }
    }
}
puts "handoff: [dict size $port_registers] port registers, [llength $slice_ports] outputs driven from inside a slice"

# Summarize the latencies of a set of registers
proc summary {names} {
    set early_values {}
    set late_values {}
    set middle_values {}
    foreach name $names {
        lassign [latency $name] early late middle
        lappend early_values $early
        lappend late_values $late
        lappend middle_values $middle
    }
    set lowest [tcl::mathfunc::min {*}$middle_values]
    set highest [tcl::mathfunc::max {*}$middle_values]
    return [list [llength $names] $lowest [expr {[tcl::mathop::+ {*}$middle_values] / [llength $names]}] $highest \
        [expr {$highest - $lowest}] [tcl::mathfunc::min {*}$early_values] [tcl::mathfunc::max {*}$late_values]]
}

# Measure the insertion delay and skew of each clock
# Figures are in ps: count, lowest, mean and highest latency, skew, earliest early and latest late arrival.
set handle [open $::env(HANDOFF_FIGURES).tmp w]
puts $handle [list corner $corner]
puts $handle [list slice_ports [llength $slice_ports]]
foreach clock $clocks {
    set at_ports {}
    set all {}
    dict for {register entry} $registers {
        if {[lindex $entry 0] ne $clock} {
            continue
        }
        lappend all $register
        if {[dict exists $port_registers $register]} {
            lappend at_ports $register
        }
    }
    set figures [summary $at_ports]
    puts $handle [list insertion $clock ports {*}$figures]
    lassign $figures count lowest mean highest skew
    puts [format "handoff: %s at %s, %d port registers, latency %.1f to %.1f ps (mean %.1f), skew %.1f ps" \
        $clock $corner $count $lowest $highest $mean $skew]
    puts $handle [list insertion $clock all {*}[summary $all]]
}

# Measure the clock arrival at the slices
foreach pin [get_pins u_slice*/clk] {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    puts $handle [list slice_clock [get_full_name $pin] $early $late [expr {($early + $late) / 2.0}]]
}

# Measure TDO clock to pin
# From the launching tck edge at the tck pin to the port, with the tree, the register and the port buffer.
foreach port {tap_tdo tap_tdo_en} {
    foreach side {max min} {
        set path_end [lindex [find_timing_paths -to [get_ports $port] -path_delay $side] 0]
        if {$path_end eq ""} {
            puts "handoff: FAIL, no $side path to $port"
            exit 1
        }
        set start [get_full_name [get_property $path_end startpoint]]
        set register [regsub {/[^/]+$} $start ""]
        if {![dict exists $registers $register]} {
            puts "handoff: FAIL, $port is not launched by a register ($start)"
            exit 1
        }
        lassign [dict get $registers $register] clock edge
        set arrival [get_property [lindex [get_property $path_end points] end] arrival]
        set delay [expr {$arrival - $edge_times($clock,$edge)}]
        puts $handle [list clock_to_pin $port $side $clock $edge $start $delay]
        puts [format "handoff: %s at %s, %s clock to pin %.1f ps from the %s edge of %s at %s" \
            $port $corner $side $delay $edge $clock $start]
    }
}
close $handle
file rename -force $::env(HANDOFF_FIGURES).tmp $::env(HANDOFF_FIGURES)
puts "handoff: wrote $::env(HANDOFF_FIGURES)"
