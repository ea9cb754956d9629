source flow/lib/scan_stitch.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# clamps
# Each clamp is moved after global placement into the strip of channel opposite
# its partition pin, and detailed placement takes it to the nearest free site.
# Where two partitions share a channel, each gets the half on its own side.
# The strips are no regions: the global placer diverged with them (GPL-0304),
# and as fences they kept the link registers out of the channels (DPL-0034).
set height [expr {[[[ord::get_db] findMaster doa_angle] getHeight] / double($dbu)}]
set row_top [expr {2.16 + $height}]
set middle [expr {$row_top + 5.988}]
set notch_y [expr {$row_top + 11.976}]
set pins_low [expr {2.16 + $height / 2 - 0.02}]
set pins_high [expr {$notch_y + $height / 2 - 0.02}]
set strips [list \
    u_angle1 [list 93.0 $row_top 183.924 $middle  183.924 $pins_low 189.924 $row_top] \
    u_angle0 [list 93.0 $middle 183.924 $notch_y  183.924 $notch_y 195.924 $pins_high] \
    u_angle2 [list 195.924 $row_top 286.8 $notch_y  189.924 $pins_low 195.924 $row_top] \
    u_angle3 [list 389.652 $row_top 480.5 $notch_y  377.688 $pins_low 389.652 $row_top]]
foreach {name boxes} $strips {
    set index [string index $name end]
    set partition [$block findInst $name]
    set strips_dbu {}
    foreach value $boxes {
        lappend strips_dbu [expr {round($value * $dbu)}]
    }
    set count 0
    foreach inst [$block getInsts] {
        if {![string match "link*$index*.u_link.u_*clamp.*" [$inst getName]]} {
            continue
        }
        set pin NULL
        set net [[$inst findITerm A] getNet]
        for {set depth 0} {$depth < 8 && $pin eq "NULL" && $net ne "NULL"} {incr depth} {
            set next NULL
            foreach iterm [$net getITerms] {
                if {[$iterm getInst] eq $partition} {
                    set pin [$iterm getBBox]
                } elseif {[$iterm isOutputSignal]} {
                    set driver [[$iterm getInst] findITerm A]
                    if {$driver ne "NULL"} {
                        set next [$driver getNet]
                    }
                }
            }
            set net $next
        }
        if {$pin eq "NULL"} {
            error "clamp [$inst getName] is not driven by $name"
        }
        if {$depth != 1} {
            error "clamp [$inst getName] is driven by $name through buffers"
        }
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set nearest ""
        foreach {left bottom right top} $strips_dbu {
            set distance [expr {max($left - $x, 0, $x - $right) + max($bottom - $y, 0, $y - $top)}]
            if {$nearest eq "" || $distance < $best} {
                set nearest [list $left $bottom $right $top]
                set best $distance
            }
        }
        lassign $nearest x0 y0 x1 y1
        set master [$inst getMaster]
        set x [expr {min(max($x - [$master getWidth] / 2, $x0), $x1 - [$master getWidth])}]
        set y [expr {min(max($y - [$master getHeight] / 2, $y0), $y1 - [$master getHeight])}]
        $inst setLocation $x $y
        incr count
    }
    puts "clamps of $name: $count moved"
}


# partition clock gates
# Each partition's clock gate goes beside the partition's clock pin, outside its
# edge, and detailed placement takes it to the nearest free site. Left to the
# global placer, u_clock_gate3 landed beside the gates of u_angle1 and u_angle2
# in run top-n, 200 um from its partition's pin, and the gated clock detoured
# around u_angle2 through repeaters: u_angle3 was clocked 166 ps after u_angle2
# at FF, and its cw_data inputs missed hold by up to 72 ps.
foreach index {0 1 2 3} {
    set gate [$block findInst u_clock_gate$index.u_icg]
    set partition [$block findInst u_angle$index]
    if {$gate eq "NULL" || $partition eq "NULL"} {
        error "no clock gate or partition $index"
    }
    set pin [[$partition findITerm clk_core] getBBox]
    set edge [$partition getBBox]
    set master [$gate getMaster]
    if {[$pin xMin] - [$edge xMin] < [$edge xMax] - [$pin xMax]} {
        set x [expr {[$edge xMin] - [$master getWidth]}]
    } else {
        set x [$edge xMax]
    }
    set y [expr {([$pin yMin] + [$pin yMax]) / 2 - [$master getHeight] / 2}]
    $gate setLocation $x $y
    puts [format "u_clock_gate%d.u_icg moved beside the clock pin of u_angle%d at (%.1f, %.1f) um" \
              $index $index [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}


# power control
# The rail request and acknowledge pins stand on the south edge at the foot of
# the P2-P3 channel. Their port buffers and the request's driving gate are moved
# next to the pins. Their registers go to the channel's north end instead,
# beside the horizontal channel's registers: at the pins, at the end of a
# 190 um clock branch, they were clocked 188 ps after the other port registers
# in run top-f (limit 45 ps). The 450 ps outside budget leaves the wire down the
# channel over 300 ps, which the placement repair buffers.
set channel_left [[[$block findInst u_angle2] getBBox] xMax]
set channel_right [[[$block findInst u_angle3] getBBox] xMin]
set ::channel_x [expr {($channel_left + $channel_right) / 2}]
set ::channel_top [expr {round($row_top * $dbu)}]

proc move_near_pin {inst port} {
    set master [$inst getMaster]
    if {[$master isSequential]} {
        set x [expr {$::channel_x - [$master getWidth] / 2}]
        set y [expr {$::channel_top - 4 * [$master getHeight]}]
        $inst setLocation $x $y
        puts "moved [$inst getName] to the north end of the channel of [$port getName]"
        return
    }
    set pin [lindex [$port getBPins] 0]
    set box [$pin getBBox]
    set x [expr {[$box xMin] - [$master getWidth] / 2}]
    set y [expr {max([$box yMax], 2160)}]
    $inst setLocation $x $y
    puts "moved [$inst getName] next to [$port getName]"
}

proc is_buffer {inst} {
    return [string match "BUF*" [[$inst getMaster] getName]]
}

# the acknowledge's loads, through port buffers, up to its register
set ack [$block findBTerm pwr_ang_ack]
set nets [list [$ack getNet]]
while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        move_near_pin $inst $ack
        if {[is_buffer $inst]} {
            lappend nets [[$inst findITerm Y] getNet]
        }
    }
}

# the request's driver, through port buffers, and the registers that feed it
set req [$block findBTerm pwr_ang_req]
set net [$req getNet]
set driver ""
while {$driver eq ""} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
        }
    }
    move_near_pin $inst $req
    if {[is_buffer $inst]} {
        set net [[$inst findITerm A] getNet]
    } else {
        set driver $inst
    }
}
# The scan flops give only QN, so an inverter, and buffers from global
# placement, may stand between a register and the request's driver.
foreach input [$driver getITerms] {
    set net [$input getNet]
    if {![$input isInputSignal] || $net eq "NULL"} {
        continue
    }
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set source NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set source [$iterm getInst]
            }
        }
        if {$source eq "NULL"} {
            break
        }
        move_near_pin $source $req
        if {[[$source getMaster] isSequential]} {
            break
        }
        set through [$source findITerm A]
        if {$through eq "NULL"} {
            break
        }
        set net [$through getNet]
    }
}
