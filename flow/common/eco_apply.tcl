# ECO swaps on the filled database

source flow/common/openroad.tcl
load_design $out/filled.odb
set block [ord::get_db_block]

# Swap each listed cell
set count 0
set handle [open $out/eco.swaps]
foreach line [split [read $handle] "\n"] {
    if {[llength $line] != 2} {
        continue
    }
    lassign $line inst_name master_name
    set inst [$block findInst $inst_name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
        error "eco: cannot swap $inst_name to $master_name"
    }
    $inst swapMaster $master
    incr count
}
close $handle
puts "eco: $count swaps applied to filled.odb"
save_stage eco
