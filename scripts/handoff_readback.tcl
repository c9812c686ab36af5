# Read back the hand-off views

# Read the kit
# HANDOFF_DIR is the hand-off folder. The views are read as a chip flow reads them, so a header that a reader
# rejects fails here. The top's SPEF is read by scripts/handoff_timing.tcl.
source flow/common/settings.tcl
if {![info exists ::env(HANDOFF_DIR)]} {
    puts "handoff: FAIL, HANDOFF_DIR is not set"
    exit 1
}
set handoff $::env(HANDOFF_DIR)
suppress_message STA 1212
read_kit TT

# Read the abstracts and timing models
foreach level {sf_slice sf_cluster} {
    read_lef $handoff/$level/$level.lef
    foreach corner {SS TT FF} {
        read_liberty $handoff/$level/$level.$corner.lib
    }
    puts "handoff: read the abstract and the timing models of $level"
}

# Link the slice's netlist with its parasitics
read_verilog $handoff/sf_slice/sf_slice.v
link_design sf_slice
read_spef $handoff/sf_slice/sf_slice.spef
puts "handoff: linked sf_slice.v and read sf_slice.spef"

# Read the top's netlist
read_verilog $handoff/sf_cluster/sf_cluster.v
puts "handoff: read sf_cluster.v"
