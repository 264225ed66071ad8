# SRAM select paths

# list the select registers behind each SRAM's input pins, through every cell but registers
# Each SRAM must see its own wrapper's register and no other select register, the controller's
# included. Returns a list of faults, empty when every SRAM is clean.
proc select_path_faults {} {
    set block [ord::get_db_block]
    set faults {}
    foreach macro [$block getInsts] {
        if {![string match fake* [[$macro getMaster] getName]]} {
            continue
        }
        set wrapper [string range [$macro getName] 0 end-[string length .u_macro]]
        set own "$wrapper.select_q\$_DFF_P_"
        set seen {}
        set found {}
        set pending {}
        foreach iterm [$macro getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend pending [$iterm getNet]
            }
        }
        while {[llength $pending]} {
            set net [lindex $pending end]
            set pending [lrange $pending 0 end-1]
            if {[dict exists $seen [$net getName]]} {
                continue
            }
            dict set seen [$net getName] 1
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                continue
            }
            set inst [$driver getInst]
            if {[$inst findITerm CLK] ne "NULL"} {
                if {[string match *select_q* [$inst getName]]} {
                    dict set found [$inst getName] 1
                }
                continue
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend pending [$iterm getNet]
                }
            }
        }
        if {![dict exists $found $own]} {
            lappend faults "[$macro getName] does not see $own"
        }
        foreach register [dict keys $found] {
            if {$register ne $own} {
                lappend faults "[$macro getName] sees $register"
            }
        }
    }
    return $faults
}

# stop with the faults, or report the SRAMs clean
proc check_select_paths {title} {
    set faults [select_path_faults]
    if {[llength $faults]} {
        error "$title: [llength $faults] select path faults: [join [lrange $faults 0 9] {; }]"
    }
    puts "$title: every SRAM sees only its own wrapper's select register"
}
