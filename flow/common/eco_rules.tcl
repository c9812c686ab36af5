# Clock nets to the default rule before each ECO round

# The tree stage gives its nets a non-default rule (double spacing), which the slice keeps through routing
# (CLOCK_NDR = 1). On a routed database the detailed router's incremental route did not converge with them:
# trial R13's retry left 168 spacing violations between the rails and clock nets that the ECO had not touched,
# and on run R14's slice, after the first round's full route, the second round's first pass read 535
# violations and its second 522 (their report was not read), where the same edits on a copy without the rules
# read 13, then 2, then 0. Run R15's slice stopped its first round's incremental route with DRT-1231 after
# 2,006 s and routed every net again, which left setup at -49.6 ps; the same first round on a copy without
# the rules routed 14 nets incrementally with 0 violations in 1,145 s and read setup and hold met. Every net
# is routed here already, so the rules are taken off before each round, and the nets that a round routes
# again take the default rule. ECO_RULES_IN and ECO_RULES_OUT name the databases.
source flow/common/openroad.tcl
set rules_in [expr {[info exists ::env(ECO_RULES_IN)] ? $::env(ECO_RULES_IN) : "eco"}]
set rules_out [expr {[info exists ::env(ECO_RULES_OUT)] ? $::env(ECO_RULES_OUT) : "eco2_in"}]
load_design $out/$rules_in.odb
set relaxed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr relaxed
    }
}
puts "eco rules: non-default rules taken off $relaxed nets"
write_db $out/$rules_out.odb.tmp
file rename -force $out/$rules_out.odb.tmp $out/$rules_out.odb
puts "eco rules: wrote $out/$rules_out.odb"
