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

# Keep the lookup ports above and below the 50 um center column, port 0 west of
# the clock and port 1 east of it
set column_left [expr {$middle - 24.0}]
set column_right [expr {$middle + 24.0}]
foreach {edge table} {top tx bottom rx} {
    set_io_pin_constraint -pin_names [group_pins ${table}0_*] \
        -region "$edge:[format %.2f $column_left]-[format %.2f [expr {$middle - 1.5}]]"
    set_io_pin_constraint -pin_names [group_pins ${table}1_*] \
        -region "$edge:[format %.2f [expr {$middle + 1.5}]]-[format %.2f $column_right]"
}

# Put the APB bus on the west edge and the test ports on the east edge
set_io_pin_constraint -pin_names [group_pins apb_*] -region "left:*" -group -order
set_io_pin_constraint -pin_names [concat test_mode [group_pins scan_*]] -region "right:*" -group -order

# Place the pins: M5 and M7 on the north and south edges, M4 and M6 on the west and east edges
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance 2.0

write_stage pins
