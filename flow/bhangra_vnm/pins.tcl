# Top pins

source flow/bhangra_vnm/setup.tcl
read_stage pdn

set block [ord::get_db_block]
set die [$block getDieArea]
set width [expr {[$die xMax] / 1000.0}]
set height [expr {[$die yMax] / 1000.0}]
set middle [expr {$width / 2.0}]

# List the pins of a group in bus order
proc group_pins {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    return [lsort -dictionary $names]
}

# Put the clock and reset on track at the middle of the north edge
set clock_x [expr {round(($middle - 0.012) / 0.048) * 0.048 + 0.012}]
place_pin -pin_name clk -layer M5 -location [list $clock_x [expr {$height - 0.042}]] -pin_size {0.024 0.084}
place_pin -pin_name rst_n -layer M5 -location [list [expr {$clock_x + 0.96}] [expr {$height - 0.042}]] -pin_size {0.024 0.084}

# Keep the lookup ports above and below the center column, 1 um in from its
# edges, port 0 west of the clock and port 1 east of it
set column_left [expr {[[[$block findInst u_part3] getBBox] xMax] / 1000.0 + 1.0}]
set column_right [expr {[[[$block findInst u_part4] getBBox] xMin] / 1000.0 - 1.0}]
foreach {edge table} {top tx bottom rx} {
    set_io_pin_constraint -pin_names [group_pins ${table}0_*] \
        -region "$edge:[format %.2f $column_left]-[format %.2f [expr {$middle - 1.5}]]"
    set_io_pin_constraint -pin_names [group_pins ${table}1_*] \
        -region "$edge:[format %.2f [expr {$middle + 1.5}]]-[format %.2f $column_right]"
}

# Put the APB bus on the west edge and the test ports on the east edge, both
# beside the north band, where the APB slave sits. Beside the partition row
# the pins would be 1.1 um from u_part0 or u_part7, and their nets could
# leave only across it.
set row_top [expr {[[[$block findInst u_part0] getBBox] yMax] / 1000.0}]
set band_span "[format %.2f [expr {$row_top + 1.0}]]-[format %.2f [expr {$height - 1.0}]]"
set_io_pin_constraint -pin_names [group_pins apb_*] -region "left:$band_span" -group -order
set_io_pin_constraint -pin_names [concat test_mode [group_pins scan_*]] -region "right:$band_span" -group -order

# Place the pins: M5 and M7 on the north and south edges, M4 and M6 on the west and east edges
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance 2.0

write_stage pins
