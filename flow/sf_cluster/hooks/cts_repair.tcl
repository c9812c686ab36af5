# Macro clock pins beside their buffers

# Split the wide macro branches
# A branch buffer that drives three table macros over 51 um left their clock pins at 71.5 ps at TT, over
# the 60 ps clock slew limit, so each branch wider than the leaf span gets a buffer for its far macros.
set leaf_splits_before $leaf_splits
foreach inst [$block getInsts] {
    if {![string match *macro_clock_pins* [$inst getName]]} {
        continue
    }
    set sinks [lmap iterm [[[$inst findITerm Y] getNet] getITerms] {
        expr {[$iterm isInputSignal] ? $iterm : [continue]}
    }]
    if {[llength $sinks] > 1} {
        place_leaf $inst $sinks
    }
}
detailed_placement
global_connect
estimate_parasitics -placement
puts "cts: [expr {$leaf_splits - $leaf_splits_before}] macro clock branches split"
