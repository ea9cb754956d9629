set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# memory clocks
# Each memory takes the clock of the nearest leaf of its clock's register tree.
foreach {name net_name} $::memory_clocks {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    set nearest NULL
    foreach leaf [$block getInsts] {
        if {![string match "clkbuf_leaf_*_${net_name}_regs" [$leaf getName]]} {
            continue
        }
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$nearest eq "NULL" || $distance < $best} {
            set nearest $leaf
            set best $distance
        }
    }
    if {$nearest eq "NULL"} {
        error "no register leaf of $net_name for $name"
    }
    [$inst findITerm clk] connect [[$nearest findITerm Y] getNet]
    puts [format "%s clocked from %s, %.1f um away" $name [$nearest getName] [expr {$best / double($dbu)}]]
}

# feeds along the channels (channel_feeds.tcl)
source flow/doa_top/channel_feeds.tcl
feeds::init
feeds::gates
feeds::nets tree
detailed_placement

# partition clock balance
# The partitions are clocked through their clock gates, which the tree builder
# takes as single sinks, so it cannot allow for the partitions' own trees. Their
# timing views give that latency (the mean of the shortest and longest clock
# tree path). The top's register tree is delayed at its root until the top's
# registers and the partitions' registers see the same mean clock arrival at the
# slow corner, within half a buffer.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set view [open $::env(ANGLE_RESULTS)/doa_angle_slow.lib]
set text [read $view]
close $view
if {![regexp {pin\("clk_core"\).*?min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\).*?max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> shortest longest]} {
    error "no clock tree path in the partition's slow view"
}
set internal [expr {($shortest + $longest) / 2.0}]

proc partition_arrival {internal} {
    sta::worst_slack_cmd max
    set sum 0.0
    foreach index {0 1 2 3} {
        set vertex [lindex [[get_pins u_angle$index/clk_core] vertices] 0]
        set arrival [dict get [::clock_arrival::at_vertex $vertex rise] clk_core slow]
        set sum [expr {$sum + [sta::time_sta_ui $arrival]}]
    }
    return [expr {$sum / 4 + $internal}]
}

proc top_arrival {} {
    return [mean_clock_arrival clk_core slow]
}

# The tree builder's delay buffers at the register tree's root balanced it
# against its own tree to the gates, which the gate feeds replace. The
# difference is mended once in the direction that it points: by a delay buffer
# more at the root, or by one of the tree builder's less.
proc drop_delay_buffer {} {
    set block [ord::get_db_block]
    set last NULL
    foreach inst [$block getInsts] {
        if {[regexp {^delaybuf_([0-9]+)_clk_core$} [$inst getName] -> index]
            && ($last eq "NULL" || $index > $last_index)} {
            set last $inst
            set last_index $index
        }
    }
    if {$last eq "NULL"} {
        return 0
    }
    set in [[$last findITerm A] getNet]
    set out [[$last findITerm Y] getNet]
    foreach iterm [$out getITerms] {
        if {[$iterm getInst] ne $last} {
            $iterm disconnect
            $iterm connect $in
        }
    }
    odb::dbInst_destroy $last
    odb::dbNet_destroy $out
    return 1
}

set stage 0
set step 25.0
set direction ""
while {1} {
    set partitions [partition_arrival $internal]
    set top [top_arrival]
    puts [format "clock balance %d: partition registers %.1f ps, top registers %.1f ps" $stage $partitions $top]
    if {$direction eq ""} {
        set direction [expr {$partitions > $top ? "later" : "earlier"}]
    }
    if {$stage >= 16 || abs($partitions - $top) < $step / 2
        || ($direction eq "later" && $partitions < $top)
        || ($direction eq "earlier" && $partitions > $top)} {
        break
    }
    incr stage
    if {$direction eq "later"} {
        insert_buffer -net clk_core_regs -buffer_cell BUFx4_ASAP7_75t_L \
            -buffer_name clkdelay_$stage -net_name clkdelay_net_$stage
    } elseif {![drop_delay_buffer]} {
        break
    }
    estimate_parasitics -placement
    set step [expr {abs([top_arrival] - $top)}]
}
detailed_placement

# partition pins
# The nets from the partition outputs to their clamps, released for the tree,
# are held again before any repair, so that no buffer comes between a pin and its
# clamp (run top-f: 24 hold buffers there). The hold stays in the database for
# routing and the ECO stage.
set held 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "doa_angle"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            if {[llength [$net getITerms]] != 2} {
                error "[$inst getName]/[[$iterm getMTerm] getName] drives more than its clamp after the tree"
            }
            $net setDoNotTouch 1
            incr held
        }
    }
}
puts "partition output nets held: $held"

# test_mode tree
# The flow's SDC holds test_mode low, and the placement repair leaves a net under
# case analysis alone: in run top-f its fanout (the clock gates' test enables and
# the chain clamps) hung on the input buffer with a 2.1 ns slew. The design is
# repaired once here with the case analysis lifted; the SDC read next sets it
# again for timing repair.
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
feeds::nets design_repair

source flow/lib/post_cts.tcl

# The timing repair may have drawn new nets across a partition.
feeds::nets timing_repair
detailed_placement
check_placement -verbose
