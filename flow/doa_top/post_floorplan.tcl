source flow/lib/scan_swap.tcl

# partition pins
# Each partition output drives its clamp alone, since a buffer there would sit on
# VDD with a floating input while VDD_ANG is off. The clamps were held only
# against the floorplan's dead-logic removal, since held further they stop the
# repair of their enable nets. The nets from the pins are held through
# placement, which would otherwise buffer them while the clamps still stand far
# from the pins, and released before the clock tree, whose timing repair fails
# on a held net when it resizes a clamp. The own domain check holds the rule on
# the final layout.
set checked 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "*clamp.g_bit*.u_and" [$inst getName]]} {
        $inst setDoNotTouch 0
    }
    if {[[$inst getMaster] getName] ne "doa_angle"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
            continue
        }
        set loads [expr {[llength [$net getITerms]] - 1}]
        set clamp [lindex [lsearch -all -inline -not [$net getITerms] $iterm] 0]
        if {$loads != 1 || [[$clamp getMTerm] getName] ne "A" || ![string match "*clamp*" [[$clamp getInst] getName]]} {
            error "[$inst getName]/[[$iterm getMTerm] getName] drives more than its clamp"
        }
        $net setDoNotTouch 1
        incr checked
    }
}
puts "partition outputs each driving one clamp: $checked"
