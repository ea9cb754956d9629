# ECO stage: the level's own step before the repair (ECO_PRE_REPAIR_TCL)
set block [ord::get_db_block]

# The partition's ECO abstract
# The top's database was built on the partition's base abstract, and the
# partition's ECO stage moved its obstructions: the bottom edge of every
# obstruction rose from 0.031 to 0.211 um, since the ECO took out the shapes
# that reached lower. Sign-off compares the abstract that it reads with the
# master in the database (run top-l: 12 differences). The ECO abstract is read
# as a library of its own, the four copies take its master, and the base
# abstract's library is removed once nothing else reads it (eco_post_repair.tcl).
set eco_lef $::env(ANGLE_RESULTS)/doa_angle.lef
set base_master [[ord::get_db] findMaster doa_angle]
set base_lib [$base_master getLib]
if {[$base_lib getName] ne "doa_angle_eco"} {
    # The copy goes beside the flow variables, not into the results, whose
    # LEF files KLayout reads with the DEF when it merges the GDS.
    set eco_copy [file dirname $::env(FLOW_VARS)]/doa_angle_eco.lef
    file copy -force $eco_lef $eco_copy
    read_lef $eco_copy
    set eco_master [[[ord::get_db] findLib doa_angle_eco] findMaster doa_angle]
    set swapped 0
    foreach inst [$block getInsts] {
        if {[$inst getMaster] eq $base_master} {
            if {![$inst swapMaster $eco_master]} {
                error "eco: [$inst getName] does not take the ECO abstract of doa_angle"
            }
            incr swapped
        }
    }
    if {$swapped != 4} {
        error "eco: $swapped partition copies took the ECO abstract, not 4"
    }
    puts "eco: $swapped partition copies on [file tail $eco_lef] of $::env(ANGLE_RESULTS)"
}

# Buffers at the output ports
# Sign-off wants a buffer or pad at every port that switches. The chain
# outputs scan_out[12] to scan_out[18] end in the AND gates that hold them low
# outside test mode (run top-l: 7 ports with no buffer). Each output port whose
# driver is not a buffer gets one beside its pin.
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set core [$block getCoreArea]
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net isSpecial]} {
        continue
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers $iterm
        }
    }
    if {[llength $drivers] != 1 || [llength [$net getITerms]] != 1} {
        error "eco: output port [$bterm getName] has [llength [$net getITerms]] cell pins on its net"
    }
    set driver [lindex $drivers 0]
    if {[string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [$port_buffer getWidth] / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2 - [$port_buffer getHeight] / 2}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$port_buffer getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$port_buffer getHeight])}]
    set inst [odb::dbInst_create $block $port_buffer port_buffer_$port_buffers]
    set inner [odb::dbNet_create $block port_buffer_net_$port_buffers]
    $driver disconnect
    $driver connect $inner
    [$inst findITerm A] connect $inner
    [$inst findITerm Y] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    puts "eco: port_buffer_$port_buffers at [$bterm getName], after [[$driver getInst] getName]"
    incr port_buffers
}
puts "eco: $port_buffers output ports buffered"

# Long clock leaves
# The clock tree's leaf net clknet_4_7__leaf_clk_reg ran 100 um from its buffer
# to the register port's flops at the south edge, and their clock slew was
# 61.5 ps at TT against sign-off's 60 ps (run top-l; clknet_4_6__leaf_clk_reg,
# 97 um, was just under). A leaf net whose registers lie more than 80 um from
# its driver gets a buffer halfway to them, which drives those registers.
set split_um 80.0
set split 0
set dbu [$block getDbUnitsPerMicron]
set split_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq "" || ![string match clkbuf_* [[$driver getInst] getName]]} {
        continue
    }
    lassign [$driver getAvgXY] ok dx dy
    set far {}
    set sx 0
    set sy 0
    foreach iterm [$net getITerms] {
        if {$iterm eq $driver || ![[[$iterm getInst] getMaster] isSequential]} {
            continue
        }
        lassign [$iterm getAvgXY] ok x y
        if {(abs($x - $dx) + abs($y - $dy)) / double($dbu) > $split_um} {
            lappend far $iterm
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
        }
    }
    if {[llength $far] == 0} {
        continue
    }
    set x [expr {round(($dx + $sx / double([llength $far])) / 2.0 - [$split_master getWidth] / 2.0)}]
    set y [expr {round(($dy + $sy / double([llength $far])) / 2.0 - [$split_master getHeight] / 2.0)}]
    set inst [odb::dbInst_create $block $split_master clock_split_$split]
    set leaf [odb::dbNet_create $block clock_split_net_$split]
    $leaf setSigType CLOCK
    foreach iterm $far {
        $iterm disconnect
        $iterm connect $leaf
    }
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $leaf
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    puts [format "eco: clock_split_%d on %s at (%.1f, %.1f) um drives %d registers" $split [$net getName] \
              [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [llength $far]]
    incr split
}

# Stronger repeaters in the feeds along the channels
# The feeds' BUFx4 repeaters took 65 to 78 ps a 60 um stage at the slow corner
# in run top-h, which left the broadcast configuration nets to u_angle3 45 ps
# short and the top's chain output scan_out[16] 331 ps short of its functional
# budget (nine stages of feed on a chain that ends at link 0). The flow's SDC
# does not time the scan outputs for setup, so the repair would not see the
# second. Every feed repeater becomes a BUFx12f before the repair.
set strong [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
if {$strong eq "NULL"} {
    error "eco: no BUFx12f_ASAP7_75t_R"
}
set swapped 0
foreach inst [$block getInsts] {
    if {[string match feed_* [$inst getName]] && [[$inst getMaster] getName] eq "BUFx4_ASAP7_75t_R"} {
        if {![$inst swapMaster $strong]} {
            error "eco: [$inst getName] does not take BUFx12f_ASAP7_75t_R"
        }
        incr swapped
    }
}
puts "eco: $swapped feed repeaters made BUFx12f"

# The swaps leave the parasitics out of step (EST-0104), so they are estimated
# and read from the routed extraction again, as at the start of the stage.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $out/eco_before.spef
}
