# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Tie the scan inputs low until the chains are stitched
set scan_port [$block findBTerm scan_en]
if {$scan_port eq "NULL"} {
    error "no scan_en port"
}
set scan_enable [$scan_port getNet]
set tie_low [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] scan_tie_low]
set tie_net [odb::dbNet_create $block scan_tie_low]
[$tie_low findITerm L] connect $tie_net

# Replace each DFFHQN by the scan flop of the same drive and Vt.
# odb cannot swap masters with different pins, so the flop is rebuilt under its own name.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(SL|L|R)$} $master_name -> drive vt]} {
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    [$scan_flop findITerm SI] connect $tie_net
    incr swapped
}
puts "flow: swapped $swapped flops to scan flops"

# Stop on any flop left without scan
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match DFF* $master_name]} {
        error "flop [$inst getName] ($master_name) has no scan twin"
    }
}
