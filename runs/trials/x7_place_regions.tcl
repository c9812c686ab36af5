# Trial X7: regions for the top's units (not a stage of the flow)
#
# In the trial's source tree this file stood as flow/sf_cluster/hooks/place_regions.tcl, and
# runs/trials/x7_place.patch made flow/common/place.tcl call it before global placement (and, with X7_STOP
# set, write global.odb after global placement and stop). The stage ran on the scan stage's database of
# run T9 (the top's stages before the ECO are T9's in run T10), with flow/common/place.tcl's own command
# line at 3 threads; placement is bit-identical at 3 and 8 threads (the trial's baseline placed.odb equals
# T10's).
# The spine runs from y 130.1 to 210.1 um between the slice rows; the table macros stand from x 96 to
# 305 um, y 149 to 191 um. Request port, response register and reset synchronizer go to the spine's
# west end beside their ports; the TAP, its bridge and the BIST controller below the table's centre,
# beside the test ports in the south channel. The update engine and free list are left to the placer,
# which puts them beside the table ways already: with a region of their own (x 90 to 310 um) the top
# level's global placement diverged (GPL-0307).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set spine_low 130.1
set spine_high 210.1
set regions [list \
    west   {u_req_port/* u_rsp_register/* u_reset_sync/*} [list 0 $spine_low 96 $spine_high] \
    test   {u_tap/* u_tap_bridge/* u_bist_ctrl/*}         [list 170 $spine_low 250 149]]
foreach {name patterns box} $regions {
    set region [odb::dbRegion_create $block $name]
    lassign $box x0 y0 x1 y1
    set x0 [expr {max(int(round($x0 * $dbu)), [$core xMin])}]
    set x1 [expr {min(int(round($x1 * $dbu)), [$core xMax])}]
    odb::dbBox_create $region $x0 [expr {int(round($y0 * $dbu))}] $x1 [expr {int(round($y1 * $dbu))}]
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [$block getInsts] {
        set name_i [$inst getName]
        # Buffers stay out: the placer's timing-driven repair removes buffers, and a removed member of a
        # group left repair_design to crash (signal 11 in dbITerm::getInst) in the second attempt.
        if {[string match BUF* [[$inst getMaster] getName]]} {
            continue
        }
        foreach pattern $patterns {
            if {[string match $pattern $name_i]} {
                $group addInst $inst
                incr count
                break
            }
        }
    }
    puts "x7: region $name [format {%.1f %.1f %.1f %.1f} [expr {$x0/double($dbu)}] $y0 [expr {$x1/double($dbu)}] $y1] um, $count instances"
}
