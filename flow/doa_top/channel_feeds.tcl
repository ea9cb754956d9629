# Feeds along the channels (sourced by post_cts.tcl)
#
# The partitions block every routing layer below M7, and M7 is vertical, so no
# wire crosses a partition from west to east. The timing estimate and the
# repairs draw nets as straight lines, though, and run top-g had nets between
# the P1-P2 and P2-P3 channels routed up one channel, along the horizontal
# channel and down the other: from 190 um drawn to 570 um routed, with slews of
# 0.5 to 1.4 ns. Its clock gates had the same fault: the branch from a buffer
# beside u_clock_gate3 to u_clock_gate2 ran 380 um (4.8 kOhm, 76 fF) and reached
# the gate 150 ps late with a 460 ps slew at the fast corner, and the gates'
# enable took the same detour.
#
# Here such connections get chains of buffers that follow the channels, one
# every 60 um, so that every wire is a straight one in a channel or in the top
# area, as the estimate sees it.
# - feeds::gates: each clock gate's clock, from the clock port, and its enable,
#   from the first gate behind its buffers. Gates within 10 um of each other
#   (u_clock_gate1 and u_clock_gate2, which face each other across the P1-P2
#   channel) share a chain. The tree builder's buffers to the gates and the
#   enable's old buffers are left without loads and removed.
# - feeds::nets: every other signal net with pins on both sides of a partition
#   of the south row, below the horizontal channel. The pins on the far side
#   from the driver are moved to the chain's end.

namespace eval feeds {
    variable spacing 60.0
    variable replaced {}
    variable added 0
}

proc feeds::um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc feeds::dbu {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc feeds::center {inst} {
    set box [$inst getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# the path from a start point to a target along the channels: to the horizontal
# channel first, along it, and then up into the top area or down the vertical
# channel nearest the target
proc feeds::path {start target} {
    variable geometry
    lassign $start x0 y0
    lassign $target x1 y1
    set channel_y [dict get $geometry channel_y]
    set points [list $start [list $x0 $channel_y]]
    if {$y1 > [dict get $geometry notch_y]} {
        lappend points [list $x1 $channel_y]
    } else {
        set nearest ""
        foreach x [dict get $geometry channels_x] {
            if {$nearest eq "" || abs($x - $x1) < abs($nearest - $x1)} {
                set nearest $x
            }
        }
        lappend points [list $nearest $channel_y] [list $nearest $y1]
    }
    lappend points $target
    return $points
}

# points every spacing along a path, from its start
proc feeds::stations {points} {
    variable spacing
    set stations [list [lindex $points 0]]
    set travelled 0.0
    set next $spacing
    foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
        lassign $a ax ay
        lassign $b bx by
        set length [expr {abs($bx - $ax) + abs($by - $ay)}]
        while {$length > 0 && $next <= $travelled + $length} {
            set t [expr {($next - $travelled) / $length}]
            lappend stations [list [expr {$ax + $t * ($bx - $ax)}] [expr {$ay + $t * ($by - $ay)}]]
            set next [expr {$next + $spacing}]
        }
        set travelled [expr {$travelled + $length}]
    }
    # the last station drives the gates, so none stands within 20 um of them
    lassign [lindex $points end] tx ty
    while {[llength $stations] > 1} {
        lassign [lindex $stations end] sx sy
        if {abs($tx - $sx) + abs($ty - $sy) >= 20.0} {
            break
        }
        set stations [lrange $stations 0 end-1]
    }
    return $stations
}

# a chain of buffers from source_net through the stations from start towards
# target; the last buffer drives end_net, or a new net, which is returned
proc feeds::chain {name source_net start target master_name sig_type {end_net NULL}} {
    variable added
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "feeds: no master $master_name"
    }
    set stations [stations [path $start $target]]
    set net $source_net
    set index 0
    foreach station $stations {
        lassign $station x y
        set inst [odb::dbInst_create $block $master ${name}_$index]
        if {$inst eq "NULL"} {
            error "feeds: ${name}_$index exists"
        }
        $inst setLocation [dbu [expr {$x - [um [$master getWidth]] / 2}]] [dbu [expr {$y - [um [$master getHeight]] / 2}]]
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $net
        if {$index == [llength $stations] - 1 && $end_net ne "NULL"} {
            set net $end_net
        } else {
            set net [odb::dbNet_create $block ${name}_net_$index]
            $net setSigType $sig_type
        }
        [$inst findITerm Y] connect $net
        incr index
        incr added
    }
    puts [format "feed %s: %d buffers over %.0f um" $name $index [path_length [path $start $target]]]
    return $net
}

proc feeds::path_length {points} {
    set length 0.0
    foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
        set length [expr {$length + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
    }
    return $length
}

# the net behind the buffers that drive a pin, and that net's driver
proc feeds::source_of {pin} {
    set net [$pin getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return [list $net NULL]
        }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return [list $net $inst]
        }
        set net [[$inst findITerm A] getNet]
    }
    error "feeds: no source within 32 buffers of [[$pin getInst] getName]/[[$pin getMTerm] getName]"
}

# the buffers between a pin and the first other driver behind it
proc feeds::buffers_behind {pin} {
    set buffers {}
    set net [$pin getNet]
    while {$net ne "NULL"} {
        set inst NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set inst [$iterm getInst]
            }
        }
        if {$inst eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} {
            break
        }
        lappend buffers [$inst getName]
        set net [[$inst findITerm A] getNet]
    }
    return $buffers
}

# the replaced buffers that now drive nothing, repeatedly
proc feeds::remove_unloaded_buffers {} {
    variable replaced
    set block [ord::get_db_block]
    set removed 0
    set again 1
    while {$again} {
        set again 0
        foreach name [lsort -unique $replaced] {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                continue
            }
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL" && ([llength [$out getITerms]] > 1 || [llength [$out getBTerms]] > 0)} {
                continue
            }
            odb::dbInst_destroy $inst
            if {$out ne "NULL"} {
                odb::dbNet_destroy $out
            }
            incr removed
            set again 1
        }
    }
    return $removed
}

proc feeds::init {} {
    variable geometry
    set block [ord::get_db_block]
    set angle [lmap index {0 1 2 3} {$block findInst u_angle$index}]
    lassign $angle a0 a1 a2 a3
    set row_top [um [[$a1 getBBox] yMax]]
    set notch_y [um [[$a0 getBBox] yMin]]
    set geometry [dict create \
        notch_y $notch_y \
        channel_y [expr {($row_top + $notch_y) / 2}] \
        channels_x [list [um [expr {([[$a1 getBBox] xMax] + [[$a2 getBBox] xMin]) / 2}]] \
                         [um [expr {([[$a2 getBBox] xMax] + [[$a3 getBBox] xMin]) / 2}]]] \
        row [lmap inst [list $a1 $a2 $a3] {list [um [[$inst getBBox] xMin]] [um [[$inst getBBox] xMax]] [um [[$inst getBBox] yMax]]}]]
}

# pins to the end of a chain, remembering the buffers that drove them
proc feeds::reconnect {pins net} {
    variable replaced
    foreach pin $pins {
        lappend replaced {*}[buffers_behind $pin]
        $pin disconnect
        $pin connect $net
    }
}

proc feeds::gates {} {
    variable geometry
    set block [ord::get_db_block]
    set notch_y [dict get $geometry notch_y]

    # gates in groups that share a chain
    set groups {}
    foreach index {0 1 2 3} {
        set gate [$block findInst u_clock_gate$index.u_icg]
        if {$gate eq "NULL"} {
            error "feeds: no u_clock_gate$index.u_icg"
        }
        lassign [center $gate] x y
        set placed 0
        foreach key [dict keys $groups] {
            lassign [center [lindex [dict get $groups $key] 0]] gx gy
            if {abs($gx - $x) + abs($gy - $y) < 10.0} {
                dict lappend groups $key $gate
                set placed 1
            }
        }
        if {!$placed} {
            dict set groups $index [list $gate]
        }
    }

    # clocks, from the clock port's net
    set port [$block findBTerm clk_core]
    set clock [$port getNet]
    set box [[lindex [$port getBPins] 0] getBBox]
    set clock_start [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {max([$box yMin], [dbu [expr {$notch_y + 3.0}]])}]]]
    dict for {key gates} $groups {
        set pins [lmap gate $gates {$gate findITerm CLK}]
        reconnect $pins [chain gate_clk_$key $clock $clock_start [center [lindex $gates 0]] BUFx12_ASAP7_75t_L CLOCK]
    }

    # enables, from the net behind their buffers
    dict for {key gates} $groups {
        set pins [lmap gate $gates {$gate findITerm ENA}]
        lassign [source_of [lindex $pins 0]] source driver
        foreach pin [lrange $pins 1 end] {
            if {[lindex [source_of $pin] 0] ne $source} {
                error "feeds: the gates of group $key have different enables"
            }
        }
        if {$driver eq "NULL"} {
            error "feeds: the enable of group $key has no driver"
        }
        reconnect $pins [chain gate_ena_$key $source [center $driver] [center [lindex $gates 0]] BUFx4_ASAP7_75t_R SIGNAL]
    }

    set removed [remove_unloaded_buffers]
    puts "feeds: $removed buffers without loads removed"
    global_connect
}


# a pin's place, in um
proc feeds::pin_point {pin} {
    set box [expr {[string match *dbBTerm* $pin] ? [[lindex [$pin getBPins] 0] getBBox] : [$pin getBBox]}]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# the side of a south-row partition that a point lies on: west, east or none
proc feeds::side {point partition} {
    lassign $point x y
    lassign $partition left right top
    if {$y >= $top} {
        return none
    }
    if {$x < $left} {
        return west
    }
    if {$x > $right} {
        return east
    }
    return none
}

proc feeds::nets {label} {
    variable geometry
    set block [ord::get_db_block]
    set fed 0
    set skipped {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set pins {}
        set driver NULL
        foreach iterm [$net getITerms] {
            if {![[$iterm getInst] isPlaced]} {
                continue
            }
            lappend pins $iterm
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        foreach bterm [$net getBTerms] {
            lappend pins $bterm
            if {[$bterm getIoType] eq "INPUT"} {
                set driver $bterm
            }
        }
        if {$driver eq "NULL" || [llength $pins] < 2} {
            continue
        }
        set driver_point [pin_point $driver]
        foreach partition [dict get $geometry row] {
            set near [side $driver_point $partition]
            set far {}
            set crossing 0
            foreach pin $pins {
                if {$pin eq $driver} {
                    continue
                }
                set where [side [pin_point $pin] $partition]
                if {$where ne "none" && $where ne $near} {
                    lappend far $pin
                }
            }
            # a driver above the row keeps the west pins, and the east ones
            # take the chain, when there are both
            if {$near eq "none"} {
                set west {}
                set east {}
                foreach pin $far {
                    if {[side [pin_point $pin] $partition] eq "west"} {
                        lappend west $pin
                    } else {
                        lappend east $pin
                    }
                }
                if {[llength $west] == 0 || [llength $east] == 0} {
                    continue
                }
                set far $east
            }
            if {[llength $far] == 0} {
                continue
            }
            if {[$net isDoNotTouch]} {
                lappend skipped [$net getName]
                break
            }
            set x 0.0
            set y 0.0
            foreach pin $far {
                lassign [pin_point $pin] px py
                set x [expr {$x + $px / [llength $far]}]
                set y [expr {$y + $py / [llength $far]}]
            }
            set name feed_${label}_$fed
            set far_bterms [lsearch -all -inline -glob $far *dbBTerm*]
            if {[llength $far_bterms] > 0} {
                # the far side keeps the net with its port; the driver and the
                # near pins take a new one
                if {[string match *dbBTerm* $driver]} {
                    error "feeds: [$net getName] runs from port to port across a partition"
                }
                set near_net [odb::dbNet_create $block ${name}_net_in]
                foreach pin $pins {
                    if {$pin ni $far && ![string match *dbBTerm* $pin]} {
                        $pin disconnect
                        $pin connect $near_net
                    }
                }
                chain $name $near_net $driver_point [list $x $y] BUFx4_ASAP7_75t_R SIGNAL $net
            } else {
                set end [chain $name $net $driver_point [list $x $y] BUFx4_ASAP7_75t_R SIGNAL]
                foreach pin $far {
                    $pin disconnect
                    $pin connect $end
                }
            }
            incr fed
            break
        }
    }
    puts "feeds $label: $fed nets fed along the channels"
    if {[llength $skipped] > 0} {
        puts "feeds $label: held nets across a partition, left alone: $skipped"
    }
    global_connect
}
