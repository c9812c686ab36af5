# Flow settings and kit files

# Read the level's settings
proc read_settings {path} {
    set settings [dict create]
    set handle [open $path]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$} $line -> key value]} {
            dict set settings $key $value
        }
    }
    close $handle
    return $settings
}

proc setting {key} {
    if {![dict exists $::settings $key]} {
        error "flow: flow/$::level/config.mk sets no $key"
    }
    return [dict get $::settings $key]
}

# A setting that a level may leave out, with the value that applies then
proc optional_setting {key default} {
    if {![dict exists $::settings $key] || [dict get $::settings $key] eq ""} {
        return $default
    }
    return [dict get $::settings $key]
}

foreach name {LEVEL OUT} {
    if {![info exists ::env($name)]} {
        error "flow: $name is not set"
    }
}
set level $::env(LEVEL)
set out $::env(OUT)
set settings [read_settings flow/$level/config.mk]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# Kit paths
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set lef_dir $platform/lef

# Vt flavours
# The first flavour gives the flops, the ties and the buffers of the tree.
set vt_tags {}
foreach flavour [setting VT_FLAVOURS] {
    lappend vt_tags [dict get {LVT L RVT R SLVT SL} $flavour]
}
set primary_tag [lindex $vt_tags 0]
set primary_vt [lindex [setting VT_FLAVOURS] 0]

# Liberty files of one corner
proc cell_libraries {corner} {
    set files {}
    foreach flavour [setting VT_FLAVOURS] {
        lappend files \
            $::lib_dir/asap7sc7p5t_AO_${flavour}_${corner}_nldm_211120.lib.gz \
            $::lib_dir/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz \
            $::lib_dir/asap7sc7p5t_OA_${flavour}_${corner}_nldm_211120.lib.gz \
            $::lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz \
            $::lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
    }
    return $files
}

proc sequential_library {corner} {
    return $::lib_dir/asap7sc7p5t_SEQ_${::primary_vt}_${corner}_nldm_220123.lib
}

# Macro views
set macro_libraries {}
set macro_lefs {}
foreach macro [setting KIT_MACROS] {
    lappend macro_libraries $lib_dir/$macro.lib
    lappend macro_lefs $lef_dir/$macro.lef
}

# Cell LEFs
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach tag $vt_tags {
    lappend cell_lefs $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

# Read the kit's LEFs and one corner's Liberty, cells and macros, in a session of the project's own scripts
proc read_kit {corner} {
    read_lef $::tech_lef
    foreach lef [concat $::cell_lefs $::macro_lefs] {
        read_lef $lef
    }
    foreach library [concat [cell_libraries $corner] $::macro_libraries] {
        read_liberty $library
    }
}

# Cells kept out of synthesis and repair
set dont_use [setting DONT_USE_CELLS]
