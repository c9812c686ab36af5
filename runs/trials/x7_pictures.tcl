# Trial X7: placed pictures and RUDY congestion map of the top's spine (not a stage of the flow)
#
# Reads <OUT>/<STAGE>.odb and writes, to PICTURES with the prefix NAME, the spine's placed layout, its
# RUDY congestion map (the GUI's estimate from the nets' bounding boxes) and the map's grid as CSV, and
# prints the map's figures by thirds of the spine. Run from the project root:
#   env LEVEL=sf_cluster OUT=<build>/sf_cluster STAGE=placed THREADS=1 PICTURES=<folder> NAME=<prefix> \
#     SDC=constraints/sf_cluster.func.sdc QT_QPA_PLATFORM=offscreen \
#     openroad -threads 1 -no_init -exit runs/trials/x7_pictures.tcl
source flow/common/openroad.tcl
load_design $out/$::env(STAGE).odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pictures $::env(PICTURES)
set name $::env(NAME)

# The spine lies between the slice rows
set south_top 0
set north_bottom [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sf_slice"} {
        set box [$inst getBBox]
        if {[$box yMin] > [[$block getDieArea] dy] / 2} {
            set north_bottom [expr {min($north_bottom, [$box yMin])}]
        } else {
            set south_top [expr {max($south_top, [$box yMax])}]
        }
    }
}
set spine_low [expr {$south_top / double($dbu)}]
set spine_high [expr {$north_bottom / double($dbu)}]
set width [expr {[[$block getDieArea] dx] / double($dbu)}]
set area [list 0 [expr {$spine_low - 5}] $width [expr {$spine_high + 5}]]
puts [format "x7 pictures: spine y %.1f to %.1f um" $spine_low $spine_high]

set options {}
foreach option {Nets/Power Nets/Ground Instances/Physical/* Blockages/*} {
    lappend options -display_option [list $option false]
}
save_image -area $area -width 2400 {*}$options $pictures/${name}_layout.png
gui::set_heatmap RUDY rebuild
save_image -area $area -width 2400 {*}$options -display_option [list Nets/Signal false] \
    -display_option [list {Heat Maps/Estimated Congestion (RUDY)} true] $pictures/${name}_rudy.png
gui::dump_heatmap RUDY $pictures/${name}_rudy.csv
puts "x7 pictures: wrote $pictures/${name}_layout.png, ${name}_rudy.png, ${name}_rudy.csv"
