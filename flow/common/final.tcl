# Final views

source flow/common/openroad.tcl
# The last ECO round's database, or the stage named by FINAL_IN where a level has one after it
load_design $out/[expr {[info exists ::env(FINAL_IN)] ? $::env(FINAL_IN) : "eco2"}].odb

# Name nets apart from cells
source flow/common/net_names.tcl
name_nets_apart final

# Write the netlist and the layout
# The layout and the database are written before extraction, which drops the router's patches.
write_verilog $out/final.v
write_verilog -include_pwr_gnd $out/final_power.v
write_def $out/final.def
puts "final: wrote $out/final.v and $out/final.def"
save_stage final

# Extract parasitics
# The kit has one set of extraction rules, which every corner reads.
define_process_corner -ext_model_index 0 $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
puts "final: wrote $out/final.spef"

# Report
set counts [count_cells]
puts [format "final: %d standard cells (%.0f um2), %d filler and tap cells, %d macros" [dict get $counts standard] \
    [dict get $counts area] [dict get $counts physical] [dict get $counts macro]]
