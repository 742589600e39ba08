# Top detailed routing after the timing repair

source flow/bhangra_vnm/setup.tcl
set route_name eco
read_stage ${route_name}_repair

# Take the wires off every signal net and route the whole top again on the
# repaired global routes. With the old wires kept on the nets that the repair
# left alone, the router counted 2.9 million violations at 60% of its first
# pass, against 45,913 after the first pass of T16's route from scratch. T28's
# repair moved only its new and resized cells, and the router still counted
# 128,150 violations at 10% of its first pass, since a new session routes
# every net on its guides over the wires that it finds.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
}
puts "flow: took the wires off $cleared nets"

detailed_route \
    -output_drc $build_dir/${route_name}_drc.rpt \
    -output_maze $build_dir/${route_name}_maze.log \
    -drc_report_iter_step 5 \
    -verbose 1

# Fill the rows again and tie the new cells to the supplies
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
    FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
check_placement -verbose
global_connect

write_stage $route_name
