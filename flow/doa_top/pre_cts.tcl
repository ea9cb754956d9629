# partition pins
# The nets from the partition pins to their clamps were held through placement.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "doa_angle"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net isDoNotTouch]} {
            $net setDoNotTouch 0
            incr released
        }
    }
}
puts "partition output nets released: $released"

# memory clocks
# The tree builder puts the four memories on one tree with the partitions' clock
# gates, which it balances apart from the registers. The memories are taken off
# the clock here and hung on the register tree's leaves once it is built.
set ::memory_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni {fakeram_256x64 fakeram7_256x32}} {
        continue
    }
    set iterm [$inst findITerm clk]
    lappend ::memory_clocks [$inst getName] [[$iterm getNet] getName]
    $iterm disconnect
}
puts "memory clock pins taken off the tree: [expr {[llength $::memory_clocks] / 2}]"
