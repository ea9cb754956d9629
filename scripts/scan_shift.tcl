read_db $::env(SCAN_ODB)
set block [ord::get_db_block]

# instance names come from the netlist, without the database's escapes
proc find_flop {name} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string map {\\ {}} [$inst getName]] eq $name} {
            return $inst
        }
    }
    error "no instance $name in $::env(SCAN_ODB)"
}

# negative inputs
if {[info exists ::env(SCAN_CUT)]} {
    set scan_input [[find_flop $::env(SCAN_CUT)] findITerm SI]
    $scan_input disconnect
    $scan_input connect [odb::dbNet_create $block scan_cut]
    puts "scan input of $::env(SCAN_CUT) cut from its chain"
}

if {[info exists ::env(SCAN_SWAP)]} {
    lassign [split $::env(SCAN_SWAP)] first second
    set first_input [[find_flop $first] findITerm SI]
    set second_input [[find_flop $second] findITerm SI]
    set first_net [$first_input getNet]
    set second_net [$second_input getNet]
    $first_input disconnect
    $second_input disconnect
    $first_input connect $second_net
    $second_input connect $first_net
    puts "scan inputs of $first and $second swapped"
}

write_verilog $::env(SCAN_NETLIST)
