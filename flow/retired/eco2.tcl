# Top detailed routing after the second timing repair

set route_name eco2
source flow/bhangra_vnm/eco.tcl
