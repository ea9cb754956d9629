proc scan_port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "port $name is missing; scan ports are declared in the RTL"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc scan_twin {master} {
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        return NULL
    }
    return [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
}

# Every DFFHQN flop becomes the SDFH flop of the same drive and threshold voltage,
# keeping its name. A new instance is made because swapMaster needs equal pins.
proc swap_scan_flops {exclude} {
    set block [ord::get_db_block]
    set scan_enable [scan_port_net scan_en]
    set swapped 0
    set kept 0
    foreach inst [$block getInsts] {
        set twin [scan_twin [$inst getMaster]]
        if {$twin eq "NULL"} {
            continue
        }
        set name [$inst getName]
        set excluded 0
        foreach pattern $exclude {
            if {[string match $pattern $name]} {
                set excluded 1
            }
        }
        if {$excluded} {
            incr kept
            continue
        }
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan findITerm $pin] connect $net
            }
        }
        [$scan findITerm SE] connect $scan_enable
        incr swapped
    }
    puts "scan: $swapped flops swapped for scan flops, $kept left out by name"
}

# Follows buffers, inverters and clock gates back to the clock port.
proc clock_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set next NULL
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            foreach input [[$iterm getInst] getITerms] {
                if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
                    set next [$input getNet]
                }
            }
        }
        if {$next eq "NULL"} {
            return ""
        }
        set net $next
    }
    return ""
}

# Removes ties and buffers left without loads, back along their inputs.
proc remove_unloaded {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        return
    }
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
        set driver [$iterm getInst]
    }
    set inputs {}
    if {$driver ne "NULL"} {
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    foreach input $inputs {
        remove_unloaded $input
    }
}

proc pin_center {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "port $name is missing; scan ports are declared in the RTL"
    }
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {entry point} {
    lassign [[lindex $entry 2] getLocation] x y
    return [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
}

# the entry of the list nearest a point, taken out of the list
proc take_nearest {listName point} {
    upvar $listName entries
    set best 0
    set best_distance inf
    for {set i 0} {$i < [llength $entries]} {incr i} {
        set d [distance [lindex $entries $i] $point]
        if {$d < $best_distance} {
            set best $i
            set best_distance $d
        }
    }
    set entry [lindex $entries $best]
    set entries [lreplace $entries $best $best]
    return $entry
}

# Chains run through the scan flops of one clock in a serpentine over bands of
# rows, and each clock's serpentine is cut into as many chains as it has ports.
# With ends, each chain starts at the flop nearest its scan_in pin and ends at
# the flop nearest its scan_out pin, so that no scan port net runs across the
# block, and an AND with test_mode (gate) holds the scan output low outside
# test mode.
proc stitch_scan_chains {chains {band 10.0} {ends 0} {gate ""}} {
    set block [ord::get_db_block]
    set band_dbu [expr {$band * [$block getDbUnitsPerMicron]}]
    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        set clock [clock_root [[$inst findITerm CLK] getNet]]
        if {![dict exists $chains $clock]} {
            error "scan flop [$inst getName] is clocked from '$clock', which has no chain"
        }
        lassign [$inst getLocation] x y
        set row [expr {int($y / $band_dbu)}]
        set along [expr {$row % 2 ? -$x : $x}]
        dict lappend flops $clock [list $row $along $inst]
    }
    if {$gate ne ""} {
        set gate_master [[ord::get_db] findMaster $gate]
        if {$gate_master eq "NULL"} {
            error "no cell $gate for the scan output gates"
        }
        set test_mode [scan_port_net test_mode]
    }
    dict for {clock ports} $chains {
        set ordered [lsort -integer -index 0 [lsort -integer -index 1 [dict get $flops $clock]]]
        set count [llength $ports]
        set total [llength $ordered]
        set heads {}
        set tails {}
        if {$ends} {
            foreach index $ports {
                dict set heads $index [take_nearest ordered [pin_center "scan_in\[$index\]"]]
                dict set tails $index [take_nearest ordered [pin_center "scan_out\[$index\]"]]
            }
        }

        # chain lengths stay as an even cut of the clock's flops
        set next 0
        for {set c 0} {$c < $count} {incr c} {
            set index [lindex $ports $c]
            set length [expr {($c + 1) * $total / $count - $c * $total / $count - 2 * $ends}]
            set members [lrange $ordered $next [expr {$next + $length - 1}]]
            incr next $length
            if {$ends} {
                set head [dict get $heads $index]
                set tail [dict get $tails $index]
                lassign [[lindex $head 2] getLocation] hx hy
                lassign [[lindex $tail 2] getLocation] tx ty
                set forward [expr {[distance [lindex $members 0] [list $hx $hy]] + [distance [lindex $members end] [list $tx $ty]]}]
                set backward [expr {[distance [lindex $members end] [list $hx $hy]] + [distance [lindex $members 0] [list $tx $ty]]}]
                if {$backward < $forward} {
                    set members [lreverse $members]
                }
                set members [list $head {*}$members $tail]
            }
            set net [scan_port_net "scan_in\[$index\]"]
            foreach entry $members {
                set inst [lindex $entry 2]
                [$inst findITerm SI] connect $net
                set net [[$inst findITerm QN] getNet]
            }
            set bterm [$block findBTerm "scan_out\[$index\]"]
            set old [$bterm getNet]
            $bterm disconnect
            remove_unloaded $old
            if {$gate ne ""} {
                set name "scan_out_gate_$index"
                set cell [odb::dbInst_create $block $gate_master $name]
                [$cell findITerm A] connect $net
                [$cell findITerm B] connect $test_mode
                set net [odb::dbNet_create $block "scan_out_gated_$index"]
                [$cell findITerm Y] connect $net
                lassign [[lindex $members end 2] getLocation] x y
                $cell setLocation $x $y
                $cell setPlacementStatus PLACED
            }
            $bterm connect $net
            puts "scan: chain $index on $clock has [llength $members] flops"
        }
    }
}
