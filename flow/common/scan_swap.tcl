# Scan flop swap

source flow/common/openroad.tcl
load_design $out/pdn.odb
set db [ord::get_db]
set block [ord::get_db_block]

# Find the scan enable
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} {
    error "scan: no scan_en port"
}
set enable_net [$enable_port getNet]

# Clock tracing
source flow/common/scan_clock.tcl

# Swap every DFFHQN for its SDFH twin and every DFFLQN for its SDFL twin
# odb refuses swapMaster between masters with different pins, so each flop is rebuilt under its own name.
# Both have only QN, so the data output keeps its net; SI stays open until the chains are stitched.
# Flops clocked from tck keep their plain cells. tck does not run with the shift clock, so they stay off the
# chains and are tested through the TAP, and as scan flops their open SI would replace their data in shift.
set tap_clock tck
set swapped [dict create]
set kept [dict create]
set tap_flops 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF(H|L)QNx(\d)_ASAP7_75t_(\w+)$} $master_name -> edge drive tag]} {
        if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
            dict incr kept $master_name
        }
        continue
    }
    if {[clock_source [$inst findITerm CLK]] eq $tap_clock} {
        incr tap_flops
        continue
    }
    set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$tag]
    if {$scan_master eq "NULL"} {
        error "scan: no scan twin for $master_name"
    }
    set name [$inst getName]
    set nets [dict create]
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $enable_net
    dict incr swapped SDF$edge
}
global_connect

# Report
dict for {family count} $swapped {
    puts "scan: swapped $count flops to $family"
}
dict for {master count} $kept {
    puts "scan: kept $count $master"
}
puts "scan: kept $tap_flops flops clocked from $tap_clock without scan"
save_stage scan
