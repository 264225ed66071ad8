# Top port buffers

# ports that meet anything but a buffer, clock ports aside
# A port's net must end on one buffer, so that the chip sees one small load and the block one known
# driver. buffer_ports leaves a port that already drives a buffer, and timing repair may later take
# that buffer out (rst_n lost its own so), so the port nets are kept from repair.
proc bare_ports {} {
    set bare {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in {clk ring_clk}} {
            continue
        }
        set masters [lmap iterm [$net getITerms] { [[$iterm getInst] getMaster] getName }]
        if {[llength $masters] > 1 || ([llength $masters] == 1 && ![string match BUF* [lindex $masters 0]])} {
            lappend bare [$bterm getName]
        }
    }
    return $bare
}

proc buffer_bare_ports {} {
    foreach port [bare_ports] {
        set base [regsub -all {[^A-Za-z0-9_]} $port _]
        insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -net [get_nets [[[ord::get_db_block] findBTerm $port] getNet] getName]] \
            -buffer_name ${base}_port_buffer -net_name ${base}_port
        puts "ports: $port met logic, now through ${base}_port_buffer"
    }
    set kept 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$bterm getName] ni {clk ring_clk}} {
            set_dont_touch [get_nets [$net getName]]
            incr kept
        }
    }
    puts "ports: $kept port nets kept from repair"
}
