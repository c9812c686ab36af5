# Bump feed points of the top

# Read the database
# BUMP_DB is the top's database with its power grid; BUMP_OUT is the TOML file to write.
foreach name {BUMP_DB BUMP_OUT} {
    if {![info exists ::env($name)]} {
        puts "bumps: FAIL, $name is not set"
        exit 1
    }
}
read_db $::env(BUMP_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]

# Lay out the bump array
# Bumps stand on a 50 um array centred on the die, with VDD and VSS alternating in a checkerboard. Each bump is
# a 20 um pad that feeds every M9 strap of its net under it.
set pitch 50.0
set pad 20.0
set columns [expr {int(floor(($width - $pad) / $pitch)) + 1}]
set rows [expr {int(floor(($height - $pad) / $pitch)) + 1}]
set x0 [expr {($width - ($columns - 1) * $pitch) / 2.0}]
set y0 [expr {($height - ($rows - 1) * $pitch) / 2.0}]

# Collect the M9 straps of each supply
set straps [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        puts "bumps: FAIL, the database has no $net_name net"
        exit 1
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M9" && ![$box isVia]} {
                dict lappend straps $net_name [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
            }
        }
    }
    if {[llength [dict get $straps $net_name]] == 0} {
        puts "bumps: FAIL, $net_name has no M9 strap"
        exit 1
    }
}

# Place the feed points
# A pad touches the whole of each strap's overlap with it, so the overlap is tiled with feed points
# 1.6 um apart, the size of the feed box that the IR check draws about each point.
set tile 1.6
set points [dict create VDD {} VSS {}]
set bumps [dict create VDD 0 VSS 0]
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set net_name [expr {($row + $column) % 2 == 0 ? "VDD" : "VSS"}]
        set x [expr {$x0 + $column * $pitch}]
        set y [expr {$y0 + $row * $pitch}]
        set found 0
        foreach strap [dict get $straps $net_name] {
            lassign $strap x_min y_min x_max y_max
            set left [expr {max($x_min, $x - $pad / 2.0)}]
            set right [expr {min($x_max, $x + $pad / 2.0)}]
            set bottom [expr {max($y_min, $y - $pad / 2.0)}]
            set top [expr {min($y_max, $y + $pad / 2.0)}]
            if {$left < $right && $bottom < $top} {
                set across [expr {max(1, int(floor(($right - $left) / $tile)))}]
                set along [expr {max(1, int(floor(($top - $bottom) / $tile)))}]
                for {set i 0} {$i < $across} {incr i} {
                    for {set j 0} {$j < $along} {incr j} {
                        dict lappend points $net_name [format {["M9", %.3f, %.3f]} \
                            [expr {$left + ($i + 0.5) * ($right - $left) / $across}] \
                            [expr {$bottom + ($j + 0.5) * ($top - $bottom) / $along}]]
                    }
                }
                incr found
            }
        }
        if {$found == 0} {
            puts [format "bumps: FAIL, the %s bump at %.1f, %.1f um covers no M9 strap of its net" $net_name $x $y]
            exit 1
        }
        dict incr bumps $net_name
    }
}

# Write the sources
set handle [open $::env(BUMP_OUT) w]
puts $handle "# Bump feed points of sf_cluster, written by scripts/bump_sources.tcl from the top's power grid"
puts $handle [format "# %d x %d bumps at %.0f um, %.0f um pads, from %.3f, %.3f um" $columns $rows $pitch $pad $x0 $y0]
puts $handle "\[power\]"
foreach net_name {VDD VSS} {
    puts $handle "sources.$net_name = \["
    puts $handle "  [join [dict get $points $net_name] ",\n  "]"
    puts $handle "\]"
}
close $handle
foreach net_name {VDD VSS} {
    puts [format "bumps: %s %d bumps, %d feed points" $net_name [dict get $bumps $net_name] \
        [llength [dict get $points $net_name]]]
}
puts "bumps: wrote $::env(BUMP_OUT)"
