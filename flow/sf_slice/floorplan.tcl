# Slice floorplan

source flow/common/openroad.tcl
source flow/common/floorplan_util.tcl
load_design $out/synth.v
load_constraints

# Size the outline
# The die is fixed in the settings, and the core edges stay on the row pair and the M5 pitch.
lassign [setting DIE_SIZE] width height
lassign [setting CORE_MARGIN] margin_x margin_y
lassign [setting MACRO_PLACE_HALO] halo_x halo_y
set core_width [expr {$width - 2 * $margin_x}]
set core_height [expr {$height - 2 * $margin_y}]
if {abs($core_width - [snap $core_width 0.432]) > 1e-6 || abs($core_height - [snap $core_height 0.54]) > 1e-6} {
    error "floorplan: core $core_width x $core_height um is off the 0.432 x 0.54 um grid"
}
if {abs($width / $height - [setting ASPECT_RATIO]) > 0.005} {
    error "floorplan: outline $width x $height um is not [setting ASPECT_RATIO]:1"
}

# Find the tag and pointer macros
# Each pair's two macros face each other across a routing channel, read data towards the port edge.
set channel [setting MACRO_CHANNEL]
set rams [find_macros_of fakeram_256x128]
if {[llength $rams] != 6} {
    error "floorplan: found [llength $rams] fakeram_256x128 macros, not 6"
}
set tags {}
set pointers {}
foreach ram $rams {
    if {[string match -nocase *tag* [$ram getName]]} {
        lappend tags $ram
    } else {
        lappend pointers $ram
    }
}
if {[llength $tags] != 4 || [llength $pointers] != 2} {
    error "floorplan: found [llength $tags] tag and [llength $pointers] pointer macros, not 4 and 2"
}
set pairs [list [lrange $tags 0 1] $pointers [lrange $tags 2 3]]

# Build the floorplan
puts [format "floorplan: outline %.3f x %.3f um" $width $height]
initialize_floorplan -die_area [list 0 0 $width $height] \
    -core_area [list $margin_x $margin_y [expr {$width - $margin_x}] [expr {$height - $margin_y}]] \
    -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Place the macro pairs
# The outer pairs stand near the side edges and the middle pair at the centre, so logic fills the gaps
# between the pairs' backs.
set ram_width [um [[[lindex $rams 0] getMaster] getWidth]]
set pair_width [expr {2 * $ram_width + $channel}]
set edge_gap [expr {$margin_x + $halo_x + 1.0}]
set starts [list $edge_gap [expr {($width - $pair_width) / 2.0}] [expr {$width - $edge_gap - $pair_width}]]
foreach pair $pairs start $starts {
    set west [snap $start 0.054]
    set east [snap [expr {$start + $ram_width + $channel}] 0.054]
    place_macro_at [lindex $pair 0] $west $margin_y R180
    place_macro_at [lindex $pair 1] $east $margin_y MX
}

# Insert taps
tapcell -distance [setting TAP_DISTANCE] \
    -tapcell_master TAPCELL_ASAP7_75t_$primary_tag \
    -endcap_master TAPCELL_ASAP7_75t_$primary_tag \
    -halo_width_x $halo_x -halo_width_y $halo_y

# Keep logic out of the pair channels
# The blockage is soft, so legalization can still put the macro pins' hold buffers there, and the channel
# stays open for the read and write buses.
foreach pair $pairs {
    set box_west [[lindex $pair 0] getBBox]
    set box_east [[lindex $pair 1] getBBox]
    create_blockage -region [list [um [$box_west xMax]] [um [$box_west yMin]] \
        [um [$box_east xMin]] [um [$box_east yMax]]] -soft
}

# Place the ports on the port edge
# The slice faces the top's spine with its north edge; clk sits at its middle.
set margin 4.0
set west_pins [ports_matching {req_* cfg_* rst}]
set east_pins [ports_matching {tbl_* bist_* scan_* test_*}]
set middle [expr {$width / 2.0}]
place_pins_along $west_pins north $margin [expr {$middle - 1.0}] [setting PIN_LAYER_VERTICAL]
place_one_pin clk north $middle [setting PIN_LAYER_VERTICAL]
place_pins_along $east_pins north [expr {$middle + 1.0}] [expr {$width - $margin}] [setting PIN_LAYER_VERTICAL]

# Check that every port is placed
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
        error "floorplan: port [$bterm getName] has no pin"
    }
}

report_utilization
save_stage floorplan
