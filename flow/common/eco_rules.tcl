# Clock nets to the default rule before the second ECO round

# The tree stage gives its nets a non-default rule (double spacing), which the slice keeps through routing
# (CLOCK_NDR = 1). On a routed database the detailed router's incremental route did not converge with them:
# trial R13's retry left 168 spacing violations between the rails and clock nets that the ECO had not touched,
# and on run R14's slice, after the first round's full route, the second round's first pass read 535
# violations and its second 522 (their report was not read), where the same edits on a copy without the rules
# read 13, then 2, then 0. Every net is routed here already, so the rules are taken off before the second
# round, and the nets that the round routes again take the default rule.
source flow/common/openroad.tcl
load_design $out/eco.odb
set relaxed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr relaxed
    }
}
puts "eco2 rules: non-default rules taken off $relaxed nets"
write_db $out/eco2_in.odb.tmp
file rename -force $out/eco2_in.odb.tmp $out/eco2_in.odb
puts "eco2 rules: wrote $out/eco2_in.odb"
