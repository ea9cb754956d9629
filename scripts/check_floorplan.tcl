source $::env(CHECK_VARS)
source flow/lib/scan.tcl
read_db $::env(CHECK_ODB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set design $::env(DESIGN_NAME)
set failures 0

proc fail {text} {
    puts "FAIL $text"
    incr ::failures
}

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

proc macro_of {pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            return $inst
        }
    }
    fail "no macro matches $pattern"
    return NULL
}

set core [$block getCoreArea]
set die [$block getDieArea]

# utilization
# Cells, taps and macros over the core, fill and decap left out, at most the
# 53% that the outline was sized for.
set cell_area 0.0
set slvt 0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
        continue
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {![$master isBlock]} {
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $cell_area / $core_area}]
puts [format "utilization %.1f%% of %.0f um2 (limit 53%%)" $utilization $core_area]
if {$utilization > 53.0} {
    fail "utilization [format %.1f $utilization]% is above 53%"
}

# threshold voltage mix
set share [expr {100.0 * $slvt / $cells}]
puts [format "SLVT %d of %d cells, %.1f%% (limit 32%%)" $slvt $cells $share]
if {$share > 32.0} {
    fail "SLVT share [format %.1f $share]% is above 32%"
}

# routing layers
set top_layer [dict get {doa_angle M6 doa_top M7} $design]
puts "routing layers $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER) (planned top $top_layer)"
if {$::env(MAX_ROUTING_LAYER) ne $top_layer} {
    fail "routing layer $::env(MAX_ROUTING_LAYER) is not $top_layer"
}

# macros
# Bank p is mirrored (FN) and faces bank p+4 (N) across a 12 um gap, and the
# pairs stand in one row on the south edge of the core.
set halo_x [expr {$::env(MACRO_ROWS_HALO_X) * $dbu}]
set halo_y [expr {$::env(MACRO_ROWS_HALO_Y) * $dbu}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            fail "macro [$inst getName] is not inside the core"
        }
    }
}
if {$design eq "doa_angle"} {
    set bank_top 0
    for {set p 0} {$p < 4} {incr p} {
        set left [macro_of "u_bank$p.*"]
        set right [macro_of "u_bank[expr {$p + 4}].*"]
        if {$left eq "NULL" || $right eq "NULL"} {
            continue
        }
        if {[$left getOrient] ne "MY"} {
            fail "macro u_bank$p is [$left getOrient], planned MY (FN)"
        }
        if {[$right getOrient] ne "R0"} {
            fail "macro u_bank[expr {$p + 4}] is [$right getOrient], planned R0 (N)"
        }
        set gap [um [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
        puts [format "bank pair %d: u_bank%d %s, u_bank%d %s, gap %.3f um" $p $p [$left getOrient] [expr {$p + 4}] [$right getOrient] $gap]
        if {abs($gap - 12.0) > 0.001} {
            fail "bank pair $p has a gap of $gap um, planned 12 um"
        }
        foreach bank [list $left $right] {
            if {[[$bank getBBox] yMin] != [$core yMin]} {
                fail "macro [$bank getName] is not on the south edge of the core"
            }
            set bank_top [expr {max($bank_top, [[$bank getBBox] yMax])}]
        }
    }
    foreach name {u_weights u_beams} {
        set inst [macro_of "$name.*"]
        if {$inst ne "NULL" && [[$inst getBBox] yMin] < $bank_top + 2 * $halo_y} {
            fail "macro $name is not above the bank row and its halo"
        }
    }
}

# keep-outs
foreach macro $macros {
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] - $halo_x}]
    set y0 [expr {[$box yMin] - $halo_y}]
    set x1 [expr {[$box xMax] + $halo_x}]
    set y1 [expr {[$box yMax] + $halo_y}]
    set inside 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
            continue
        }
        set cell [$inst getBBox]
        if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
            incr inside
        }
    }
    if {$inside > 0} {
        fail "$inside cells lie in the halo of [$macro getName]"
    }
}
puts "macros [llength $macros], halo $::env(MACRO_ROWS_HALO_X) x $::env(MACRO_ROWS_HALO_Y) um"

# pins
# Signal pins of the partition lie on the east half of the north edge and on the
# north half of the east edge, on layers up to the top routing layer.
set top_level [[[[ord::get_db] getTech] findLayer $top_layer] getRoutingLevel]
set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
set pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr pins
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0} {
        fail "pin [$bterm getName] is not placed"
        continue
    }
    foreach bpin $bpins {
        foreach box [$bpin getBoxes] {
            set level [[$box getTechLayer] getRoutingLevel]
            if {$level < 1 || $level > $top_level} {
                fail "pin [$bterm getName] is on [[$box getTechLayer] getName]"
            }
            if {$design eq "doa_angle"} {
                set north [expr {[$box yMax] == [$die yMax] && [$box xMin] >= $middle_x}]
                set east [expr {[$box xMax] == [$die xMax] && [$box yMin] >= $middle_y}]
                if {!$north && !$east} {
                    fail "pin [$bterm getName] is outside the north-east pin edges"
                }
            }
        }
    }
}
puts "signal pins $pins"

# scan chains
# A chain runs from scan_in[i] through SI and QN of its flops, buffers allowed,
# to scan_out[i]. All its flops have the chain's clock.
proc next_scan_flop {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI"} {
            lappend found $inst
        } elseif {$pin eq "A" && [string match BUF* [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend found {*}[next_scan_flop [$output getNet]]
                }
            }
        }
    }
    return $found
}

proc reaches_port {net name} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $name} {
            return 1
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "A" && [string match BUF* [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [reaches_port [$output getNet] $name]} {
                    return 1
                }
            }
        }
    }
    return 0
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
set chained 0
set chain_count 0
dict for {clock ports} $::env(SCAN_CHAINS) {
    foreach index $ports {
        incr chain_count
        set net [[$block findBTerm "scan_in\[$index\]"] getNet]
        set length 0
        set ended 0
        while {$length <= $scan_flops} {
            if {[reaches_port $net "scan_out\[$index\]"]} {
                set ended 1
                break
            }
            set next [next_scan_flop $net]
            if {[llength $next] != 1} {
                fail "chain $index has [llength $next] scan flops after [expr {$length}] flops"
                break
            }
            set flop [lindex $next 0]
            set root [clock_root [[$flop findITerm CLK] getNet]]
            if {$root ne $clock} {
                fail "chain $index on $clock holds [$flop getName] clocked from '$root'"
            }
            incr length
            set net [[$flop findITerm QN] getNet]
        }
        if {$ended} {
            puts "scan chain $index on $clock: $length flops"
        } else {
            fail "chain $index does not reach scan_out\[$index\]"
        }
        incr chained $length
    }
}
puts "scan flops $scan_flops, on chains $chained, chains $chain_count"
if {$chained != $scan_flops} {
    fail "[expr {$scan_flops - $chained}] scan flops are on no chain"
}

if {$failures > 0} {
    puts "check_floorplan: $failures failures"
    exit 1
}
puts "check_floorplan: pass"
