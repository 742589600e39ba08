# Layout picture

read_db $::env(IMAGE_DB)
set block [ord::get_db_block]

# Drop the supply straps from this session, since they hide the cells and
# display controls need the GUI
foreach net {VDD VSS} {
    foreach wire [[$block findNet $net] getSWires] {
        odb::dbSWire_destroy $wire
    }
}

# Keep the picture near 4,000 pixels across, at 0.25 um a pixel or finer,
# since the viewer leaves out cells smaller than a pixel and a row is 0.27 um
set width [expr {[[$block getDieArea] dx] / 1000.0}]
save_image -resolution [expr {min(0.25, max(0.1, $width / 4000.0))}] $::env(IMAGE_FILE)
puts "flow: wrote $::env(IMAGE_FILE)"
