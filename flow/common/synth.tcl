# Synthesis

yosys -import
source flow/common/settings.tcl
set top [setting DESIGN_NAME]
set rtl_root [expr {[info exists ::env(RTL_ROOT)] ? $::env(RTL_ROOT) : "."}]
puts "synth: $top at SS with [setting VT_FLAVOURS]"

# Read cell and macro views
foreach library [concat [cell_libraries SS] $macro_libraries] {
    read_liberty -lib $library
}

# Read the RTL
set sources {}
foreach directory [setting RTL_DIRS] {
    lappend sources {*}[lsort [glob -directory $rtl_root/$directory *.sv]]
}
set slang_args [list --top $top --keep-hierarchy --ignore-assertions]
foreach module [setting BLACKBOXES] {
    lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$sources
setattr -unset init
hierarchy -check -top $top

# Strip parameters from black-box instances
# A hardened block is read as a plain cell, so its instances must carry no parameters into the netlist.
foreach module [setting BLACKBOXES] {
    set cells [tee -q -s result.string dump t:$module]
    foreach {match name} [regexp -all -inline {parameter \\(\S+)} $cells] {
        setparam -unset $name t:$module
    }
}

# Keep the units as modules
# Wrappers of single kit cells dissolve into their parents, so the netlist reads by unit.
if {[setting KEEP_HIERARCHY]} {
    setattr -mod -set keep_hierarchy 1 =* =A:blackbox %d
    setattr -mod -unset keep_hierarchy sf_clock_gate* sf_sync2* sf_sram*
}

# Map generic logic
# The adder map stays empty and ABC maps once at the end, since the kit's full and half adders are slow
# at this clock.
synth -top $top -flatten -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# Map flops
set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty [sequential_library SS] {*}$dont_use_args
opt
setundef -zero

# Map gates for the clock period
set handle [open $::env(SDC)]
set sdc_text [read $handle]
close $handle
if {![regexp {create_clock\s+-name\s+clk\s+-period\s+([0-9.]+)} $sdc_text -> period]} {
    error "synth: no clk period in $::env(SDC)"
}
set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_$primary_tag"
puts $handle "set_load 3.9"
close $handle
set liberty_args {}
foreach library [cell_libraries SS] {
    lappend liberty_args -liberty $library
}
abc -script flow/common/abc_[setting ABC_SCRIPT].script {*}$liberty_args {*}$dont_use_args \
    -D $period -constr $constraints

# Clean up the netlist
splitnets
opt_clean -purge
hilomap -hicell TIEHIx1_ASAP7_75t_$primary_tag H -locell TIELOx1_ASAP7_75t_$primary_tag L
insbuf -buf BUFx2_ASAP7_75t_$primary_tag A Y
opt_clean -purge

# Report and write
tee -o $out/synth.check check
check -assert -mapped
tee -o $out/synth.stat stat -top $top {*}$liberty_args {*}[concat {*}[lmap library $macro_libraries {list -liberty $library}]]
write_verilog -noexpr -noattr -nohex -nodec $out/synth.v
