# distance from each isolation register to the farthest clamp that it enables,
# as the Manhattan distance between the two cells' origins (not the routed length)
if {![file exists $::env(REACH_ODB)]} {
    error "reach: missing database $::env(REACH_ODB)"
}
read_db $::env(REACH_ODB)
set block [ord::get_db_block]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# the register behind an enable net, through repeaters and gates
proc register_of {net {depth 0}} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || $depth > 64} {
        return NULL
    }
    set master [[$driver getMaster] getName]
    if {[string match DFF* $master]} {
        return $driver
    }
    set inputs [expr {[string match AND2* $master] ? {A B} : {A}}]
    foreach pin $inputs {
        set found [register_of [[$driver findITerm $pin] getNet] [expr {$depth + 1}]]
        if {$found ne "NULL"} {
            return $found
        }
    }
    return NULL
}

set farthest {}
foreach inst [$block getInsts] {
    # the clamps are the g_bit cells; the link's test-mode gate lies under u_scan_clamp too
    if {![regexp {^link\\\[([0-3])\\\]\.u_link\.u_(scan_)?clamp\.g_bit} [$inst getName] -> link]} {
        continue
    }
    set register [register_of [[$inst findITerm B] getNet]]
    if {$register eq "NULL"} {
        error "reach: no register behind [$inst getName]"
    }
    lassign [$inst getLocation] x y
    lassign [$register getLocation] rx ry
    set span [expr {abs($x - $rx) + abs($y - $ry)}]
    set key "[$register getName] $link"
    if {![dict exists $farthest $key] || $span > [lindex [dict get $farthest $key] 0]} {
        dict set farthest $key [list $span [$inst getName]]
    }
    dict incr clamps $key
}
dict for {key value} $farthest {
    lassign $key register link
    lassign $value span clamp
    puts [format "reach: %-40s link %s  %3d clamps  farthest %6.1f um  %s" $register $link [dict get $clamps $key] \
        [expr {$span / 1000.0}] $clamp]
}
