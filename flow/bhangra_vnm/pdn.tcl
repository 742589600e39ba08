# Top power grid

source flow/bhangra_vnm/setup.tcl
read_stage floorplan

# Connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid: rails, M5 and M6 straps in the bands and the column,
# M7 straps over the whole strip, and M8 and M9 meshes with the block pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Lay M7 every 2.7 um. Each partition's current enters through the M7 straps
# above its M6 pins, and at 10.8 um the drop there read 2.19% (run T23); on
# the power grid alone it read 1.62% at 5.4 um and 1.23% at 2.7 um. Signals
# used 7% of M7 at global route, so the top keeps room on the layer.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 2.7 -offset 2.0

# Lay M8 and M9 at their widest and densest, since they carry power alone.
# At 1.6 um every 21.6 um, the mesh between bumps dropped up to 1.9% in the
# bands and 4% at the partitions (run T19).
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0

# Connect the layers
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the upper vias apart: the default arrays break the deck's V6 spacing
# between M6 and M7, and its wire rules between M8 and M9
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.456 0.456}

# Join each partition's M6 supply pins to the M7 straps above it. The halo
# above and below a partition stops the M5 straps 0.2 um short of its edge,
# past the last rail of the band. At 0.54 they ended on that rail, which then
# had no via along the partition and dropped 70% (run T19).
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells vnm_partition -halo {2.0 0.2 2.0 0.2}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

write_stage pdn
