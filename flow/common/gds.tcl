# GDS stream

source flow/common/settings.tcl
set top [setting DESIGN_NAME]

# Collect views
# Kit cells and hardened blocks bring their own layouts; the fakeram macros have none in the kit.
set lefs [concat [list $tech_lef] $cell_lefs $macro_lefs]
set layouts {}
foreach tag $vt_tags {
    lappend layouts $platform/gds/asap7sc7p5t_28_${tag}_220121a.gds
}
foreach block [setting BLOCKS] {
    lappend lefs [file dirname $out]/$block/$block.lef
    lappend layouts [file dirname $out]/$block/final.gds
}
foreach path [concat $lefs $layouts] {
    if {![file exists $path]} {
        error "gds: $path does not exist"
    }
}

# Stream with KLayout
set ::env(DESIGN) $top
set ::env(DEF) $out/final.def
set ::env(GDS) $out/final.tmp.gds
set ::env(LEFS) $lefs
set ::env(GDS_FILES) $layouts
set ::env(ALLOW_EMPTY) [setting KIT_MACROS]
set ::env(BLOCKS) [setting BLOCKS]
puts [exec klayout -b -r flow/common/gds.py 2>@1]
file rename -force $out/final.tmp.gds $out/final.gds
