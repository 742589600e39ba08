# Partition routing repair

source flow/vnm_partition/setup.tcl
read_stage droute

# Route again the nets that the sign-off routing check found too close. The
# router reported none of them, and its second pass on the freed nets alone
# finds another path.
set repair_nets {net1758 net6802}
set block [ord::get_db_block]
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-$max_layer 0.2
global_route -start_incremental
foreach name $repair_nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        error "net $name is missing or has no routing"
    }
    odb::dbWire_destroy [$net getWire]
    puts "flow: removed the routing of $name"
}
global_route -end_incremental
detailed_route \
    -output_drc $build_dir/eco_drc.rpt \
    -verbose 1
foreach name $repair_nets {
    if {[[$block findNet $name] getWire] eq "NULL"} {
        error "net $name was not routed again"
    }
}

write_stage eco
