# Scan flip-flop swap

# Replace every DFFHQN flip-flop by the SDFH of the same drive and Vt, keeping its name, place and
# nets. SE goes to the scan enable, and SI to the flip-flop's own QN until the chains are stitched,
# so that an unstitched flip-flop only holds its value in shift.
proc swap_scan_flops {enable_port} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable [[$block findBTerm $enable_port] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set old_master [$inst getMaster]
        if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} [$old_master getName] -> drive vt]} {
            continue
        }
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        if {$master eq "NULL"} {
            error "no scan twin for [$old_master getName]"
        }

        # take the old cell's name and connections
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        set location [$inst getLocation]
        set orient [$inst getOrient]
        set status [$inst getPlacementStatus]
        odb::dbInst_destroy $inst

        # make the scan cell in its place, with a net on QN if nothing read it
        set scan [odb::dbInst_create $block $master $name]
        if {[dict get $nets QN] eq "NULL"} {
            dict set nets QN [odb::dbNet_create $block "${name}_scan_loop"]
        }
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan findITerm $pin] connect $net
            }
        }
        [$scan findITerm SE] connect $enable
        [$scan findITerm SI] connect [dict get $nets QN]
        $scan setOrient $orient
        $scan setLocation {*}$location
        $scan setPlacementStatus $status
        incr swapped
    }
    puts "scan swap: $swapped flip-flops now SDFH"
    return $swapped
}
