# Top detailed routing after the ECO repair

set route_name eco3
source flow/bhangra_vnm/eco.tcl
