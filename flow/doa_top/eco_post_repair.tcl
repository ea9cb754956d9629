# ECO stage: feeds along the channels (ECO_POST_REPAIR_TCL)
# Nets that the ECO's repair drew across a partition get chains of buffers that
# follow the channels, as after the clock tree (channel_feeds.tcl).
source flow/doa_top/channel_feeds.tcl
feeds::init
feeds::nets eco

# The base abstract's library, which no cell reads since eco_pre_repair.tcl
# gave the partition copies the ECO abstract, is removed, so that the database
# holds one master doa_angle. Nothing in the stage times the design after this.
set base_lib [[ord::get_db] findLib doa_angle]
if {$base_lib ne "NULL"} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getLib] eq $base_lib} {
            error "eco: [$inst getName] still reads the base abstract of doa_angle"
        }
    }
    odb::dbLib_destroy $base_lib
    puts "eco: base abstract of doa_angle removed from the database"
}
if {[[[ord::get_db] findMaster doa_angle] getLib] ne [[ord::get_db] findLib doa_angle_eco]} {
    error "eco: the database's doa_angle is not the ECO abstract"
}

# Clock nets from a port are routed afresh
# The ECO stage keeps the wires of the clock nets that it does not touch. In run
# top-l the detailed route still reworked the kept wire of clk_core beside
# gate_clk_3_0 and left the net without its branch to the port on M4 (sign-off:
# one open, in routing, parasitics and lvs), and nothing in the flow reports
# such an open. A clock net that starts at a port is common to every register
# behind it, so routing it again moves no skew: its wire is removed here and it
# is routed from its global route with the nets that the stage routes afresh.
set port_clocks {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" && [llength [$net getBTerms]] > 0 && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        lappend port_clocks [$net getName]
    }
}
puts "eco: wires of the port clock nets removed: $port_clocks"
