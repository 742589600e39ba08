# Top detailed routing and fill

source flow/bhangra_vnm/setup.tcl
read_stage groute

# Route on the global routes, within the layers that set_stage_rules gives
detailed_route \
    -output_drc $build_dir/droute_drc.rpt \
    -output_maze $build_dir/droute_maze.log \
    -drc_report_iter_step 5 \
    -verbose 1

# Save the routed database first, so that a later step that fails costs no
# second route
write_db $build_dir/droute_routed.odb

# Check antennas. The ASAP7 technology LEF has no antenna rules, so this
# stays empty unless the kit changes.
check_antennas -report_file $build_dir/droute_antennas.txt

# Fill every gap in the rows with each flavour's own fill beside its cells
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
    FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
check_placement -verbose
global_connect

write_stage droute
