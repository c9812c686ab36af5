# Block views

source flow/common/openroad.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "stitched"}]
load_design $out/$stage.odb
puts "abstract: $top at $corner from $out/$stage.odb"

# Read the constraints without drivers
# write_timing_model would count an input's driving cell into every arc, and the top adds its own drivers.
set handle [open $::env(SDC)]
set text [string map [list "\\\n" " "] [read $handle]]
close $handle
set lines {}
foreach line [split $text "\n"] {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
        lappend lines $line
    }
}
set view_sdc $out/abstract.$corner.sdc
set handle [open $view_sdc w]
puts $handle [join $lines "\n"]
close $handle
# The tied clock gates are freed before the SDC: freed after it, the constant enable stayed in force and
# the view had no arcs on the port registers behind the always-on gates.
set ::env(SF_TEST_FREE) 1
if {$stage ni {placed stitched}} {
    set ::clock_tree_built 1
}
release_tied_gates
read_sdc $view_sdc

# Read parasitics
# A routed block gives its extracted SPEF; a placed one is estimated.
if {[file exists $out/$stage.spef]} {
    read_spef $out/$stage.spef
} else {
    set_wire_model
    estimate_parasitics -placement
}

# Write the timing view
write_timing_model -library_name ${top}_$corner -cell_name $top $out/$top.$corner.lib.tmp
file rename -force $out/$top.$corner.lib.tmp $out/$top.$corner.lib
puts "abstract: wrote $out/$top.$corner.lib"

# Write the physical view
# Every layer that the block uses is blocked whole, so the top routes over it only above M6.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out/$top.lef.tmp
    file rename -force $out/$top.lef.tmp $out/$top.lef
    puts "abstract: wrote $out/$top.lef"
}
