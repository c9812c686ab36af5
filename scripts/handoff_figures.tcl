# Integration figures of the top

package require json

# Check the inputs
# HANDOFF_DB is the top's final database, HANDOFF_SLICE_DB the slice's, HANDOFF_TIMING the figure files of
# scripts/handoff_timing.tcl, HANDOFF_SIGNOFF the folder of sign-off reports and HANDOFF_NOTES the folder
# that the fragments go to. HANDOFF_RUNS may name the runs, as in "sf_slice=R4 sf_cluster=T3".
foreach name {HANDOFF_DB HANDOFF_SLICE_DB HANDOFF_TIMING HANDOFF_SIGNOFF HANDOFF_NOTES HANDOFF_BUMPS} {
    if {![info exists ::env($name)]} {
        puts "handoff: FAIL, $name is not set"
        exit 1
    }
}
foreach path [concat $::env(HANDOFF_DB) $::env(HANDOFF_SLICE_DB) $::env(HANDOFF_TIMING)] {
    if {![file exists $path]} {
        puts "handoff: FAIL, $path does not exist"
        exit 1
    }
}
set notes $::env(HANDOFF_NOTES)
file mkdir $notes
set runs [dict create]
foreach entry [split [expr {[info exists ::env(HANDOFF_RUNS)] ? $::env(HANDOFF_RUNS) : ""}]] {
    if {[regexp {^(\w+)=(\S+)$} $entry -> level run]} {
        dict set runs $level $run
    }
}

# Name a level's database and its run
proc source_of {level path} {
    set text "[file normalize $path], sha256 [string range [lindex [exec sha256sum $path] 0] 0 11]"
    if {[dict exists $::runs $level]} {
        set text "run [dict get $::runs $level], $text"
    }
    return $text
}

# Write a fragment
# Each fragment is a comment naming its generator and source, then the text and tables given.
proc write_fragment {name sources body} {
    set path $::notes/$name
    set handle [open $path.tmp w]
    puts $handle ".. Generated file, do not edit. Generator: scripts/handoff_figures.tcl"
    foreach line $sources {
        puts $handle ".. Source: $line"
    }
    puts $handle ""
    puts -nonewline $handle $body
    close $handle
    file rename -force $path.tmp $path
    puts "handoff: wrote $path"
}

# Format a list-table from a title, a header row and the rows
proc list_table {title header rows} {
    set text ".. list-table:: $title\n   :header-rows: 1\n\n"
    foreach row [concat [list $header] $rows] {
        set first 1
        foreach cell $row {
            append text [expr {$first ? "   * - " : "     - "}] $cell "\n"
            set first 0
        }
    }
    return "$text\n"
}

read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set top [$block getName]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    return [expr {double($value) / $::dbu}]
}
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set top_source [source_of $top $::env(HANDOFF_DB)]
puts "handoff: figures of $top from $::env(HANDOFF_DB)"

# Outline and slice placement
set slice_rows {}
set slice_master ""
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] eq "sf_slice"} {
        set slice_master $master
        set box [$inst getBBox]
        lappend slice_rows [list "``[$inst getName]``" [format "%.3f, %.3f" [um [$box xMin]] [um [$box yMin]]] \
            [format "%.3f, %.3f" [um [$box xMax]] [um [$box yMax]]] [$inst getOrient]]
    }
}
if {[llength $slice_rows] != 4} {
    puts "handoff: FAIL, the top places [llength $slice_rows] slices instead of 4"
    exit 1
}
set slice_rows [lsort -index 0 $slice_rows]
set outline_rows [list \
    [list $top [format "%.3f x %.3f" $die_width $die_height] [format "%.0f" [expr {$die_width * $die_height}]]] \
    [list sf_slice [format "%.3f x %.3f" [um [$slice_master getWidth]] [um [$slice_master getHeight]]] \
        [format "%.0f" [expr {[um [$slice_master getWidth]] * [um [$slice_master getHeight]]}]]]]
write_fragment outline.rst [list $top_source] \
    "[list_table {Outlines} {Level {Outline, width x height (um)} {Area (um2)}} $outline_rows][list_table \
        {Slice instances in the top} {Instance {Lower left (um)} {Upper right (um)} Orientation} $slice_rows]"
puts [format "handoff: outline %.3f x %.3f um" $die_width $die_height]

# Signal pins by edge
# A pin's edge is the die edge that its shape touches; its position is the centre of the shape.
set pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
            set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
            if {[$box xMin] == [$die xMin]} {
                set edge west
                set along $y
            } elseif {[$box xMax] == [$die xMax]} {
                set edge east
                set along $y
            } elseif {[$box yMax] == [$die yMax]} {
                set edge north
                set along $x
            } elseif {[$box yMin] == [$die yMin]} {
                set edge south
                set along $x
            } else {
                puts "handoff: FAIL, pin [$bterm getName] touches no edge"
                exit 1
            }
            lappend pins [list [$bterm getName] [string tolower [$bterm getIoType]] $edge \
                [[$box getTechLayer] getName] $x $y $along]
        }
    }
}

# Name a list of ports as buses
proc bus_names {names} {
    set buses [dict create]
    foreach name $names {
        if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
            dict lappend buses $base $bit
        } else {
            dict set buses $name {}
        }
    }
    set text {}
    dict for {base bits} $buses {
        if {[llength $bits]} {
            lappend text "``$base\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\]``"
        } else {
            lappend text "``$base``"
        }
    }
    return [join $text ", "]
}

set edge_rows {}
set pin_rows {}
foreach edge {west north east south} {
    set on_edge [lsort -real -index 6 [lsearch -all -inline -index 2 $pins $edge]]
    if {![llength $on_edge]} {
        continue
    }
    set layers [lsort -unique [lmap pin $on_edge {lindex $pin 3}]]
    set first [lindex $on_edge 0 6]
    set last [lindex $on_edge end 6]
    lappend edge_rows [list $edge [llength $on_edge] [join $layers ", "] [format "%.3f to %.3f" $first $last] \
        [bus_names [lmap pin $on_edge {lindex $pin 0}]]]
    foreach pin $on_edge {
        lassign $pin name direction side layer x y
        lappend pin_rows [list "``$name``" $direction $side $layer [format "%.3f" $x] [format "%.3f" $y]]
    }
    puts "handoff: [llength $on_edge] pins on the $edge edge on [join $layers {, }]"
}
write_fragment pin_edges.rst [list $top_source] [list_table {Pins by edge} \
    {Edge Pins Layers {Span along the edge (um)} Ports} $edge_rows]
write_fragment pin_table.rst [list $top_source] [list_table {Pin positions, centre of each pin shape} \
    {Port Direction Edge Layer {x (um)} {y (um)}} $pin_rows]

# Clock insertion delay and TDO clock to pin
# The figure files are read in the order given, one corner each.
set corners {}
foreach path $::env(HANDOFF_TIMING) {
    set handle [open $path]
    set lines [split [string trim [read $handle]] "\n"]
    close $handle
    set corner [lindex [lindex $lines 0] 1]
    lappend corners $corner
    foreach line $lines {
        switch [lindex $line 0] {
            insertion {
                lassign $line - clock group count lowest mean highest skew
                dict set latency $clock $corner $group [list $count $lowest $mean $highest $skew]
            }
            slice_clock {
                dict set slice_arrivals $corner [lindex $line 1] [lindex $line 4]
            }
            clock_to_pin {
                lassign $line - port side clock edge start delay
                dict set tdo $port $corner $side $delay
                dict set tdo $port $corner edge "$edge of $clock"
            }
        }
    }
}
set clock_rows {}
foreach clock {clk tck} {
    foreach corner $corners {
        lassign [dict get $latency $clock $corner ports] count lowest mean highest skew
        lappend clock_rows [list "``$clock``" $corner $count [format "%.1f" $lowest] [format "%.1f" $mean] \
            [format "%.1f" $highest] [format "%.1f" $skew] \
            [format "%.1f" [lindex [dict get $latency $clock $corner all] 2]]]
    }
}
set slice_header [list Corner]
foreach instance [lsort [dict keys [dict get $slice_arrivals [lindex $corners 0]]]] {
    lappend slice_header "``$instance`` (ps)"
}
set slice_clock_rows {}
foreach corner $corners {
    set row [list $corner]
    foreach instance [lsort [dict keys [dict get $slice_arrivals $corner]]] {
        lappend row [format "%.1f" [dict get $slice_arrivals $corner $instance]]
    }
    lappend slice_clock_rows $row
}
set tdo_rows {}
foreach corner $corners {
    foreach port {tap_tdo tap_tdo_en} {
        lappend tdo_rows [list $corner "``$port``" "[dict get $tdo $port $corner edge] at the tck pin" \
            [format "%.1f" [dict get $tdo $port $corner max]] [format "%.1f" [dict get $tdo $port $corner min]]]
    }
}
set timing_sources [concat [list $top_source] [lmap path $::env(HANDOFF_TIMING) {file normalize $path}]]
write_fragment clocks.rst $timing_sources "[list_table {Clock latency at the port registers, functional mode} \
    {Clock Corner {Port registers} {Lowest (ps)} {Mean (ps)} {Highest (ps)} {Skew (ps)} \
    {Mean of all registers (ps)}} $clock_rows][list_table {Clock arrival at the slices' clock pins} \
    $slice_header $slice_clock_rows]"
write_fragment tdo.rst $timing_sources [list_table {TDO clock to pin} \
    {Corner Port {Launching edge} {Longest (ps)} {Shortest (ps)}} $tdo_rows]

# Reserved M7 stripes
# The stripes are the M7 routing blockages of the top; tracks are counted on the database's M7 track grid.
set m7 [[ord::get_db_tech] findLayer M7]
set stripes {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m7} {
        lappend stripes [list [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] [um [$box yMax]]]
    }
}
set stripes [lsort -real -index 0 $stripes]
if {[llength $stripes] < 2} {
    puts "handoff: FAIL, the top has [llength $stripes] M7 stripes"
    exit 1
}
set grid [$block findTrackGrid $m7]
set tracks [$grid getGridX]
set reserved 0
foreach track $tracks {
    foreach stripe $stripes {
        if {[um $track] >= [lindex $stripe 0] && [um $track] <= [lindex $stripe 1]} {
            incr reserved
            break
        }
    }
}
set widths [lmap stripe $stripes {expr {[lindex $stripe 1] - [lindex $stripe 0]}}]
set blocked [tcl::mathop::+ {*}$widths]
set period [expr {([lindex $stripes end 0] - [lindex $stripes 0 0]) / ([llength $stripes] - 1)}]
set full_height [expr {[lindex $stripes 0 2] == 0.0 && [lindex $stripes 0 3] == $die_height ? "the full height" : \
    [format "%.3f to %.3f um" [lindex $stripes 0 2] [lindex $stripes 0 3]]}]
set m7_rows [list \
    [list "Stripes" [llength $stripes]] \
    [list "Width (um)" [format "%.3f to %.3f" [tcl::mathfunc::min {*}$widths] [tcl::mathfunc::max {*}$widths]]] \
    [list "Period (um)" [format "%.3f" $period]] \
    [list "First stripe, x (um)" [format "%.3f to %.3f" [lindex $stripes 0 0] [lindex $stripes 0 1]]] \
    [list "Last stripe, x (um)" [format "%.3f to %.3f" [lindex $stripes end 0] [lindex $stripes end 1]]] \
    [list "Extent in y" $full_height] \
    [list "Share of the outline's width" [format "%.1f%%" [expr {100.0 * $blocked / $die_width}]]] \
    [list "M7 tracks in the stripes" [format "%d of %d (%.1f%%)" $reserved [llength $tracks] \
        [expr {100.0 * $reserved / [llength $tracks]}]]]]
write_fragment m7_stripes.rst [list $top_source] [list_table {Reserved M7 stripes} {Figure Value} $m7_rows]
puts [format "handoff: %d M7 stripes, %d of %d M7 tracks reserved" [llength $stripes] $reserved [llength $tracks]]

# Supply pins
# Straps of one net and layer are summed up by their count, width, pitch and extent.
set supply_rows {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        continue
    }
    set shapes [dict create]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            dict lappend shapes [[$box getTechLayer] getName] \
                [list [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] [um [$box yMax]]]
        }
    }
    dict for {layer boxes} $shapes {
        set boxes [lsort -real -index 0 $boxes]
        set pitches {}
        for {set i 1} {$i < [llength $boxes]} {incr i} {
            lappend pitches [format "%.3f" [expr {[lindex $boxes $i 0] - [lindex $boxes [expr {$i - 1}] 0]}]]
        }
        set pitches [lsort -unique $pitches]
        set widths [lsort -unique [lmap box $boxes {format "%.3f" [expr {[lindex $box 1] - [lindex $box 0]}]}]]
        lappend supply_rows [list [$bterm getName] $layer [llength $boxes] [join $widths ", "] [join $pitches ", "] \
            [format "%.3f to %.3f" [lindex $boxes 0 0] [lindex $boxes end 1]] \
            [format "%.3f to %.3f" [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 2}]] \
                [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]]]
        puts "handoff: [$bterm getName] pins, [llength $boxes] straps on $layer"
    }
}
set bump_text ""
if {[file exists $::env(HANDOFF_BUMPS)]} {
    set handle [open $::env(HANDOFF_BUMPS)]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^# (\d+) x (\d+) bumps at ([\d.]+) um, ([\d.]+) um pads, from ([\d.]+), ([\d.]+) um} $line \
                -> columns rows pitch pad x0 y0]} {
            set bump_text "The sign-off IR check feeds these straps from $columns x $rows bumps on a $pitch um array,\
                with $pad um pads, VDD and VSS alternating, the first bump centred at $x0, $y0 um\
                ([file tail $::env(HANDOFF_BUMPS)]).\n"
        }
    }
    close $handle
}
write_fragment supply_pins.rst [list $top_source $::env(HANDOFF_BUMPS)] "[list_table {Supply pins} \
    {Net Layer Straps {Width (um)} {Pitch (um)} {x, first to last edge (um)} {y (um)}} $supply_rows]$bump_text"

# IR drop of each level
# Sign-off writes each level's figures to report.json; the check's items hold the drop of each rail with its
# limit. A report made on another database than the one handed off is named as such.
set ir_rows {}
set ir_sources {}
set worst [dict create]
set shares [dict create]
foreach level {sf_slice sf_cluster} database [list $::env(HANDOFF_SLICE_DB) $::env(HANDOFF_DB)] {
    set report $::env(HANDOFF_SIGNOFF)/$level/report.json
    if {![file exists $report]} {
        puts "handoff: no sign-off report of $level in $::env(HANDOFF_SIGNOFF)"
        lappend ir_rows [list $level "both" "not measured" "" "" "no sign-off report in $::env(HANDOFF_SIGNOFF)"]
        continue
    }
    lappend ir_sources [file normalize $report]
    set handle [open $report]
    set data [json::json2dict [read $handle]]
    close $handle
    set hash [lindex [exec sha256sum $database] 0]
    set matched "another database"
    dict for {input input_hash} [dict get $data inputs] {
        if {[string match */$level/final.odb $input] && $input_hash eq $hash} {
            set matched "this database"
        }
    }
    set power ""
    if {[dict exists $data checks power items]} {
        foreach item [dict get $data checks power items] {
            if {[dict get $item name] eq "total"} {
                set power [dict get $item text]
            }
        }
    }
    if {![dict exists $data checks ir items]} {
        lappend ir_rows [list $level "both" "not measured" "" "" "the report has no ir check"]
        continue
    }
    foreach item [dict get $data checks ir items] {
        set text [dict get $item text]
        if {![regexp {^drop/(\S+)$} [dict get $item name] -> net] ||
            ![regexp {^([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (.*)$} $text \
                -> percent limit millivolts place]} {
            puts "handoff: FAIL, can't read the ir item '[dict get $item name]: $text' of $report"
            exit 1
        }
        lappend ir_rows [list $level $net [format "%.2f" $percent] [format "%.1f" $millivolts] $limit \
            "[dict get $item status], at $place, on $matched; power $power"]
        if {![dict exists $worst $level] || $percent > [dict get $worst $level]} {
            dict set worst $level $percent
            dict set shares $level $limit
        }
        puts "handoff: $level $net drop $percent% of its $limit% share ($matched)"
    }
}
# Add the worst rails of the two levels, since their drops add
if {[dict size $worst] == 2} {
    set total [tcl::mathop::+ {*}[dict values $worst]]
    lappend ir_rows [list "both levels" "worst of each" [format "%.2f" $total] "" \
        [format "%g" [tcl::mathop::+ {*}[dict values $shares]]] "the sum of the worst rail of each level"]
    puts [format "handoff: worst rails of both levels add to %.2f%%" $total]
}
write_fragment ir.rst $ir_sources [list_table {Static IR drop from sign-off} \
    {Level Rail {Drop (%)} {Drop (mV)} {Limit (%)} {Status, worst point and load}} $ir_rows]
