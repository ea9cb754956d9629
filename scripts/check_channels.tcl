read_db $::env(CHECK_ODB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {text} {
    puts "FAIL $text"
    incr ::failures
}

# partitions
set boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "doa_angle"} {
        set box [$inst getBBox]
        lappend boxes [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {[llength $boxes] != 8} {
    fail "[expr {[llength $boxes] / 2}] partitions placed, 4 expected"
}

# channels
# Two partitions that face each other across a gap, side by side or one above
# the other, must leave a channel of more than 0 and at most 12 um.
set channels 0
foreach {name box} $boxes {
    foreach {other other_box} $boxes {
        if {[string compare $name $other] >= 0} {
            continue
        }
        lassign $box x0 y0 x1 y1
        lassign $other_box u0 v0 u1 v1
        set overlap_x [expr {min($x1, $u1) - max($x0, $u0)}]
        set overlap_y [expr {min($y1, $v1) - max($y0, $v0)}]
        if {$overlap_x > 0 && $overlap_y > 0} {
            fail "$name overlaps $other"
        } elseif {$overlap_y > 0} {
            set gap [expr {max($u0 - $x1, $x0 - $u1) / double($dbu)}]
            set low [expr {min($x1, $u1)}]
            set high [expr {max($x0, $u0)}]
            set axis 0
        } elseif {$overlap_x > 0} {
            set gap [expr {max($v0 - $y1, $y0 - $v1) / double($dbu)}]
            set low [expr {min($y1, $v1)}]
            set high [expr {max($y0, $v0)}]
            set axis 1
        } else {
            continue
        }
        # a third partition between the two means they do not face each other
        set between 0
        foreach {third third_box} $boxes {
            set start [lindex $third_box $axis]
            if {$third ne $name && $third ne $other && $start >= $low && $start < $high} {
                set between 1
            }
        }
        if {$between} {
            continue
        }
        incr channels
        puts [format "channel %s - %s: %.3f um" $name $other $gap]
        if {$gap <= 0.0 || $gap > 12.0} {
            fail [format "channel between %s and %s is %.3f um" $name $other $gap]
        }
    }
}
if {$channels != 3} {
    fail "$channels channels between partitions, 3 expected"
}

if {$failures > 0} {
    puts "check_channels: $failures failures"
    exit 1
}
puts "check_channels: pass"
