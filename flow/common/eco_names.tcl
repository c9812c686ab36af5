# The database instance of a name that OpenSTA reports

# OpenSTA reports u_table/u_xbar/g_queue[0].u_queue/_2393_ where the database holds g_queue\[0\]: looked up
# as reported, every cell under a generated block's name was missing, and run T14's top kept a scan hop of the
# crossbar at -7.8 ps of hold that the ECO's hold step had counted as an endpoint without an instance. A name
# that the database holds as given is found first.
proc eco_find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst [string map [list "\[" "\\\[" "\]" "\\\]"] $name]]
    }
    return $inst
}
