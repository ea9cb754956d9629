source flow/lib/scan_swap.tcl

# partition pins
# Each partition output drives its clamp alone. A buffer on that net would sit
# on VDD with a floating input while VDD_ANG is off, so no repair may touch the
# net, nor resize the clamp, which would reconnect it.
set held 0
set open 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "doa_angle"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
            continue
        }
        set loads [expr {[llength [$net getITerms]] - 1}]
        if {$loads == 0 && [llength [$net getBTerms]] == 0} {
            incr open
            continue
        }
        set clamp [lindex [lsearch -all -inline -not [$net getITerms] $iterm] 0]
        if {$loads != 1 || [[$clamp getMTerm] getName] ne "A" || ![string match "*clamp*" [[$clamp getInst] getName]]} {
            error "[$inst getName]/[[$iterm getMTerm] getName] drives more than its clamp"
        }
        $net setDoNotTouch 1
        [$clamp getInst] setDoNotTouch 1
        incr held
    }
}
puts "partition output nets held: $held, without load: $open"
