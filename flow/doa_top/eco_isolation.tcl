source $::env(FLOW_VARS)
source $::env(PLATFORM_TCL)

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}

set source $::env(ISO_SOURCE)
set out $::env(ISO_OUT)
set sdc_files $::env(ISO_SDC_FILES)
file mkdir $out

read_db $source/6_final.odb
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set db [ord::get_db]
set block [ord::get_db_block]

namespace eval iso {}

proc iso::location {inst} {
    lassign [$inst getLocation] x y
    return [list $x $y]
}

proc iso::distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc iso::microns {dbu} {
    return [format %.1f [expr {$dbu / 1000.0}]]
}

proc iso::output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc iso::net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# odb keeps the backslashes of escaped Verilog names, and STA drops them
proc iso::sta_pattern {name} {
    return [string map {[ \\[ ] \\] * \\* ? \\?} [string map {\\ {}} $name]]
}

proc iso::odb_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc iso::is_repeater {inst} {
    return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
}

# cells and connections before the change
set cells {}
foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set connections {}
foreach iterm [$block getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
        dict set connections [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [$net getName]
    }
}

# nets on new, resized or moved cells, or with changed connections
proc iso::touched_nets {} {
    global block cells connections
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        set moved [expr {![dict exists $cells $name] || [dict get $cells $name] ne $now}]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} {
                continue
            }
            set pin $name/[[$iterm getMTerm] getName]
            set was [expr {[dict exists $connections $pin] ? [dict get $connections $pin] : ""}]
            if {$moved || $was ne [$net getName]} {
                dict set touched [$net getName] 1
            }
        }
    }
    dict for {pin name} $connections {
        lassign [split $pin /] inst_name
        if {[$block findInst $inst_name] eq "NULL" && [$block findNet $name] ne "NULL"} {
            dict set touched $name 1
        }
    }
    return [dict keys $touched]
}

# parasitics and incremental routing
# The placement estimate goes first, so that the nets that the change touches
# are estimated again while every other net keeps its extracted RC.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $source/6_final.spef
}
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# link 0's register and the clamps
set register0 ""
foreach inst [$block getInsts] {
    if {[string match {link\\\[0\\\].u_link.isolate_q*} [$inst getName]]} {
        lappend register0 $inst
    }
}
if {[llength $register0] != 1} {
    error "iso: [llength $register0] isolation registers of link 0 in $source/6_final.odb, not one"
}
foreach inst [$block getInsts] {
    if {[regexp {^link\\\[([1-3])\\\]\.u_link\.isolate_q} [$inst getName]]} {
        error "iso: $source/6_final.odb already holds [$inst getName]"
    }
}
set register_master [$register0 getMaster]
set root0 [[$register0 findITerm QN] getNet]
set data_net [[$register0 findITerm D] getNet]
set clock0 [[$register0 findITerm CLK] getNet]
puts "iso: [$register0 getName] ([$register_master getName]) at [lmap v [iso::location $register0] {iso::microns $v}], QN [$root0 getName], D [$data_net getName]"

set clamps {}
foreach inst [$block getInsts] {
    if {[regexp {^link\\\[([0-3])\\\]\.u_link\.(u_clamp|u_scan_clamp)\.} [$inst getName] -> link kind]} {
        dict lappend clamps $link,$kind $inst
    }
}
foreach link {0 1 2 3} {
    set outputs [llength [dict get $clamps $link,u_clamp]]
    set chains [llength [dict get $clamps $link,u_scan_clamp]]
    if {$outputs != 69 || $chains != 4} {
        error "iso: link $link has $outputs output clamps and $chains chain-output clamps, not 69 and 4"
    }
}

proc iso::clamp_link {inst} {
    if {[regexp {^link\\\[([0-3])\\\]\.u_link\.(u_clamp|u_scan_clamp)\.} [$inst getName] -> link kind]} {
        return [list $link $kind]
    }
    return {}
}

# the enable tree of the merged register
# Every cell that QN reaches through repeaters, and the test-mode gate with the
# repeaters behind it, must end on clamp enables, or the tree is not the one
# that this change was written for.
set tree_cells {}
set gates {}
proc iso::walk {net} {
    global tree_cells gates
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[iso::clamp_link $inst] ne ""} {
            if {[[$iterm getMTerm] getName] ne "B"} {
                error "iso: [$inst getName] takes the enable on [[$iterm getMTerm] getName], not B"
            }
            continue
        }
        set master [[$inst getMaster] getName]
        if {[iso::is_repeater $inst]} {
            lappend tree_cells $inst
        } elseif {[string match AND2* $master]} {
            lappend gates $inst
        } else {
            error "iso: the enable tree reaches [$inst getName] ($master)"
        }
        iso::walk [iso::output_net $inst]
    }
}
iso::walk $root0
if {[llength $gates] != 1} {
    error "iso: the enable tree holds [llength $gates] test-mode gates, not one"
}
set old_gate [lindex $gates 0]
set test_mode_net [[$old_gate findITerm A] getNet]
if {[$test_mode_net getName] ne "test_mode"} {
    error "iso: the test-mode gate [$old_gate getName] takes [$test_mode_net getName] on A, not test_mode"
}
puts "iso: enable tree of [llength $tree_cells] repeaters and the test-mode gate [$old_gate getName]"

# clamps under each tree cell, by link
proc iso::loads_by_link {net} {
    set counts {0 0 1 0 2 0 3 0}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set found [iso::clamp_link $inst]
        if {$found ne "" && [lindex $found 1] eq "u_clamp"} {
            dict incr counts [lindex $found 0]
        }
    }
    return $counts
}

proc iso::child_repeaters {net} {
    set children {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [iso::is_repeater [$iterm getInst]]} {
            lappend children [$iterm getInst]
        }
    }
    return $children
}

# new registers and their places
# Each register goes beside its link's output clamps, at the clamp nearest to
# the centroid of the clamps.
set register_names {}
set targets {}
foreach link {1 2 3} {
    set sum_x 0
    set sum_y 0
    set link_clamps [dict get $clamps $link,u_clamp]
    foreach inst $link_clamps {
        lassign [iso::location $inst] x y
        incr sum_x $x
        incr sum_y $y
    }
    set centroid [list [expr {$sum_x / [llength $link_clamps]}] [expr {$sum_y / [llength $link_clamps]}]]
    set nearest [lindex $link_clamps 0]
    foreach inst $link_clamps {
        if {[iso::distance [iso::location $inst] $centroid] < [iso::distance [iso::location $nearest] $centroid]} {
            set nearest $inst
        }
    }
    dict set targets $link [iso::location $nearest]
}
dict set targets 0 [iso::location $register0]

# ownership of the tree's repeaters
# A tree cost over the repeaters picks which link each one serves: a clamp of
# another link on its output costs one move, and a repeater that serves another
# link than the net that drives it costs a new connection to that link's
# register, plus one for every 50 um from that register. The cheapest choice
# moves the fewest clamps and keeps the branches that serve one link whole.
set reconnect_cost 3
set unit_distance 50000
proc iso::subtree_cost {inst link} {
    global cost_cache owner_cache reconnect_cost unit_distance targets
    if {[info exists cost_cache($inst,$link)]} {
        return $cost_cache($inst,$link)
    }
    set net [iso::output_net $inst]
    set counts [iso::loads_by_link $net]
    set cost 0
    dict for {other count} $counts {
        if {$other != $link} {
            incr cost $count
        }
    }
    foreach child [iso::child_repeaters $net] {
        set best ""
        foreach candidate {0 1 2 3} {
            set value [iso::subtree_cost $child $candidate]
            if {$candidate != $link} {
                set value [expr {$value + $reconnect_cost
                                 + double([iso::distance [iso::location $child] [dict get $targets $candidate]]) / $unit_distance}]
            }
            if {$best eq "" || $value < [lindex $best 1]} {
                set best [list $candidate $value]
            }
        }
        set owner_cache($child,$link) [lindex $best 0]
        set cost [expr {$cost + [lindex $best 1]}]
    }
    set cost_cache($inst,$link) $cost
    return $cost
}

set owners {}
set reconnected {}
proc iso::assign {inst link} {
    global owners reconnected owner_cache
    dict set owners $inst $link
    foreach child [iso::child_repeaters [iso::output_net $inst]] {
        set owner $owner_cache($child,$link)
        if {$owner != $link} {
            lappend reconnected [list $child $owner]
        }
        iso::assign $child $owner
    }
}
foreach child [iso::child_repeaters $root0] {
    set best ""
    foreach candidate {0 1 2 3} {
        set value [iso::subtree_cost $child $candidate]
        if {$candidate != 0} {
            set value [expr {$value + $reconnect_cost
                             + double([iso::distance [iso::location $child] [dict get $targets $candidate]]) / $unit_distance}]
        }
        if {$best eq "" || $value < [lindex $best 1]} {
            set best [list $candidate $value]
        }
    }
    lassign $best owner
    if {$owner != 0} {
        lappend reconnected [list $child $owner]
    }
    iso::assign $child $owner
}

# placement in fill
# A new cell takes the nearest run of sites that holds fill cells only, and
# those fill cells are removed. Every other cell stays where it is, so no
# legalizer runs over the design.
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict set rows [$box yMin] [list $row [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
}
proc iso::is_fill {inst} {
    return [expr {[lsearch -exact $::env(FILL_CELLS) [[$inst getMaster] getName]] >= 0}]
}

# cells of each row, by the row's lower edge
set row_bottoms [lsort -integer [dict keys $rows]]
set row_first [lindex $row_bottoms 0]
set row_height [expr {[lindex $row_bottoms 1] - $row_first}]
array set row_items {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set first [expr {max(0, ([$box yMin] - $row_first) / $row_height)}]
    set last [expr {([$box yMax] - 1 - $row_first) / $row_height}]
    for {set index $first} {$index <= $last} {incr index} {
        set y [expr {$row_first + $index * $row_height}]
        if {[dict exists $rows $y]} {
            lappend row_items($y) [list [$box xMin] [$box xMax] $inst]
        }
    }
}

proc iso::row_cells {y} {
    global row_items
    if {![info exists row_items($y)]} {
        return {}
    }
    return [lsort -integer -index 0 $row_items($y)]
}

proc iso::forget {inst} {
    global row_items
    foreach y [array names row_items] {
        set index [lsearch -exact -index 2 $row_items($y) $inst]
        if {$index >= 0} {
            set row_items($y) [lreplace $row_items($y) $index $index]
        }
    }
}

set removed_fill {}
proc iso::place_near {inst target {keep_x ""}} {
    global rows removed_fill row_items
    lassign $target target_x target_y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set best ""
    dict for {y row} $rows {
        if {abs($y - $target_y) > 20000} {
            continue
        }
        lassign $row dbrow row_min row_max site orient
        set cells [iso::row_cells $y]
        # runs of fill between other cells
        set start ""
        set fills {}
        foreach item [concat $cells [list [list $row_max $row_max NULL]]] {
            lassign $item low high other
            if {$other ne "NULL" && [iso::is_fill $other] && ($start eq "" || $low == $end)} {
                if {$start eq ""} {
                    set start $low
                    set fills {}
                }
                set end $high
                lappend fills $other
                continue
            }
            if {$start ne "" && $end - $start >= $width} {
                set x [expr {max($start, min($end - $width, $target_x - $width / 2))}]
                set x [expr {$start + (($x - $start) / $site) * $site}]
                if {$keep_x ne "" && $x != $keep_x} {
                    set x ""
                }
                if {$x ne ""} {
                    set cost [expr {abs($x + $width / 2 - $target_x) + abs($y - $target_y)}]
                    if {$best eq "" || $cost < [lindex $best 0]} {
                        set best [list $cost $x $y $orient $fills]
                    }
                }
            }
            set start ""
            if {$other ne "NULL" && [iso::is_fill $other]} {
                set start $low
                set end $high
                set fills [list $other]
            }
        }
    }
    if {$best eq ""} {
        error "iso: no run of fill cells for [$inst getName] near [lmap v $target {iso::microns $v}]"
    }
    lassign $best cost x y orient fills
    set kept {}
    foreach item $row_items($y) {
        set other [lindex $item 2]
        if {$other eq $inst} {
            continue
        }
        if {[lsearch -exact $fills $other] >= 0 && [lindex $item 1] > $x && [lindex $item 0] < $x + $width} {
            lappend removed_fill [$other getName]
            odb::dbInst_destroy $other
            continue
        }
        lappend kept $item
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend kept [list $x [expr {$x + $width}] $inst]
    set row_items($y) $kept
}

# new cells
proc iso::new_inst {master_name name link} {
    global db block targets
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "iso: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    iso::place_near $inst [dict get $targets $link]
    return $inst
}

proc iso::connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

set roots [dict create 0 $root0]
set registers [dict create 0 $register0]
set register_name0 [$register0 getName]
foreach link {1 2 3} {
    set name [string map [list {link\[0\]} "link\\\[$link\\\]"] $register_name0]
    set register [iso::new_inst [$register_master getName] $name $link]
    set root [odb::dbNet_create $block "link\\\[$link\\\].u_link.u_clamp.enable"]
    iso::connect $register D $data_net
    iso::connect $register QN $root
    dict set roots $link $root
    dict set registers $link $register
    puts "iso: $name added at [lmap v [iso::location $register] {iso::microns $v}]"
}

# data of the new registers
# The isolation request reaches them along the channels through a buffer every
# 60 um, as other nets across the L do (flow/doa_top/channel_feeds.tcl).
# Registers within 20 um of a chain's end share it.
source flow/doa_top/channel_feeds.tcl
feeds::init
set data_point [feeds::center [iso::net_driver $data_net]]
set data_ends {}
foreach link {1 2 3} {
    set register [dict get $registers $link]
    set point [feeds::center $register]
    if {[feeds::path_length [feeds::path $data_point $point]] <= $feeds::spacing} {
        continue
    }
    set shared ""
    foreach {end_point end_net} $data_ends {
        if {abs([lindex $end_point 0] - [lindex $point 0]) + abs([lindex $end_point 1] - [lindex $point 1]) <= 20} {
            set shared $end_net
        }
    }
    if {$shared eq ""} {
        set shared [feeds::chain iso_data_$link $data_net $data_point $point BUFx4_ASAP7_75t_R SIGNAL]
        foreach inst [$block getInsts] {
            if {[string match iso_data_${link}_* [$inst getName]]} {
                iso::place_near $inst [$inst getLocation]
            }
        }
        lappend data_ends $point $shared
    }
    iso::connect $register D $shared
}

# clock leaves
# Each new register joins the leaf net of clk_core's register tree whose
# driver stands nearest to it.
set leaves {}
foreach net [$block getNets] {
    if {[string match clknet_leaf_*_clk_core_regs [$net getName]]} {
        lappend leaves $net
    }
}
if {[llength $leaves] == 0} {
    error "iso: no leaf nets of clk_core's register tree"
}
foreach link {1 2 3} {
    set register [dict get $registers $link]
    set best ""
    foreach net $leaves {
        set driver [iso::net_driver $net]
        if {$driver eq "NULL"} {
            continue
        }
        set span [iso::distance [iso::location $driver] [iso::location $register]]
        if {$best eq "" || $span < [lindex $best 1]} {
            set best [list $net $span]
        }
    }
    iso::connect $register CLK [lindex $best 0]
    puts "iso: [$register getName] clocked from [[lindex $best 0] getName], [iso::microns [lindex $best 1]] um from its driver"
}

# enable trees of links 1 to 3
foreach item $reconnected {
    lassign $item inst link
    iso::connect $inst A [dict get $roots $link]
    puts "iso: [$inst getName] ([[$inst getMaster] getName]) now driven by link $link's register"
}

# clamps on a net of another link
# They join the nearest net of their own link's tree that a repeater drives.
set moved_clamps 0
foreach link {0 1 2 3} {
    foreach inst [dict get $clamps $link,u_clamp] {
        set net [[$inst findITerm B] getNet]
        set driver [iso::net_driver $net]
        set owner [expr {$net eq $root0 ? 0 : [dict get $owners $driver]}]
        if {$owner == $link} {
            continue
        }
        set best ""
        dict for {repeater repeater_link} $owners {
            if {$repeater_link != $link || [dict get [iso::loads_by_link [iso::output_net $repeater]] $link] == 0} {
                continue
            }
            set span [iso::distance [iso::location $repeater] [iso::location $inst]]
            if {$best eq "" || $span < [lindex $best 1]} {
                set best [list $repeater $span]
            }
        }
        if {$best eq ""} {
            error "iso: no repeater of link $link's tree for [$inst getName]"
        }
        iso::connect $inst B [iso::output_net [lindex $best 0]]
        incr moved_clamps
    }
}
puts "iso: $moved_clamps output clamps moved to a net of their own link's tree"

# test-mode gates
# Each link gets its own gate beside its register, fed from the nearest net
# of the test_mode tree, and the gate drives that link's four chain-output
# clamps.
set test_mode_nets [list $test_mode_net]
proc iso::walk_test_mode {net} {
    global test_mode_nets
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [iso::is_repeater [$iterm getInst]]} {
            set next [iso::output_net [$iterm getInst]]
            lappend test_mode_nets $next
            iso::walk_test_mode $next
        }
    }
}
iso::walk_test_mode $test_mode_net
set gate_master [[$old_gate getMaster] getName]
set shared_output [iso::output_net $old_gate]
$shared_output rename "[$shared_output getName]_shared"
foreach link {0 1 2 3} {
    set gate [iso::new_inst $gate_master "link\\\[$link\\\].u_link.u_scan_clamp.enable_gate" $link]
    set best ""
    foreach net $test_mode_nets {
        set driver [iso::net_driver $net]
        if {$driver eq "NULL" || ![iso::is_repeater $driver]} {
            continue
        }
        set span [iso::distance [iso::location $driver] [iso::location $gate]]
        if {$best eq "" || $span < [lindex $best 1]} {
            set best [list $net $span]
        }
    }
    set output [odb::dbNet_create $block "link\\\[$link\\\].u_link.u_scan_clamp.enable"]
    iso::connect $gate A [lindex $best 0]
    iso::connect $gate B [dict get $roots $link]
    iso::connect $gate Y $output
    foreach inst [dict get $clamps $link,u_scan_clamp] {
        iso::connect $inst B $output
    }
    puts "iso: [$gate getName] takes test_mode from [[lindex $best 0] getName], [iso::microns [lindex $best 1]] um away"
}

# sweep
# Repeaters and the shared gate that no longer drive anything are removed.
set candidates [lmap inst [concat $tree_cells [list $old_gate]] {$inst getName}]
set removed {}
set changed 1
while {$changed} {
    set changed 0
    foreach name $candidates {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            continue
        }
        set net [iso::output_net $inst]
        set loads 0
        if {$net ne "NULL"} {
            foreach iterm [$net getITerms] {
                incr loads [expr {![$iterm isOutputSignal]}]
            }
            incr loads [llength [$net getBTerms]]
        }
        if {$loads == 0} {
            iso::forget $inst
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
            lappend removed $name
            set changed 1
        }
    }
}
puts "iso: [llength $removed] cells removed: $removed"

write_db $out/6_0_iso_edit.odb

# timing and slew of the touched nets, in every mode
# A driver on a touched net that misses the slew or capacitance limit is
# sized up within its family, and the modes are read again.
# An SDC cannot be unloaded, and a mode's case analysis outlives it: after
# angle_off, the clamps' enables stayed at 0 and no path left an isolation
# register. Every case that a mode sets is lifted before the next is read.
proc iso::read_mode {sdc} {
    global source
    unset_case_analysis [get_ports {test_mode scan_en scan_in*}]
    unset_case_analysis [get_pins {link*.u_link.u_clamp.g_bit*.u_and/B link*.u_link.u_scan_clamp.g_bit*.u_and/B
        u_clock_gate*.u_icg/ENA}]
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $source/6_final.spef
    }
    foreach name [iso::touched_nets] {
        set net [get_nets -quiet [iso::sta_pattern $name]]
        if {$net eq ""} {
            error "iso: no net $name in the timing graph"
        }
        est::estimate_parasitic_net $net
    }
}

proc iso::touched_violators {} {
    global block
    set touched [iso::touched_nets]
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators -max_count 1000
    set text [sta::redirect_string_end]
    set drivers {}
    set others {}
    foreach line [split $text \n] {
        if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin slack]} {
            continue
        }
        set inst [$block findInst [iso::odb_name [file dirname $pin]]]
        set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [file tail $pin]]}]
        set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
        if {$net eq "NULL" || [lsearch -exact $touched [$net getName]] < 0} {
            lappend others $pin
            continue
        }
        set driver [iso::net_driver $net]
        if {$driver ne "NULL"} {
            dict set drivers [$driver getName] [list [$net getName] $pin $slack]
        }
    }
    if {[llength $others] > 0} {
        puts "iso: limits missed on untouched nets: [lsort -unique $others]"
    }
    return $drivers
}

proc iso::size_up {inst} {
    global db cells
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*x)(\d+)(f?)(_ASAP7_75t_\w+)$} $master -> stem drive suffix library]} {
        return 0
    }
    foreach next {2 3 4 5 6 8 10 12 16} {
        if {$next <= $drive} {
            continue
        }
        foreach candidate [list $stem$next$suffix$library $stem${next}f$library $stem$next$library] {
            set larger [$db findMaster $candidate]
            if {$larger ne "NULL" && [lsearch -exact $::env(DONT_USE_CELLS) $candidate] < 0} {
                # a cell of the released layout grows to the right over fill only
                set place [$inst getLocation]
                iso::forget $inst
                $inst swapMaster $larger
                if {[dict exists $cells [$inst getName]]} {
                    iso::place_near $inst $place [lindex $place 0]
                } else {
                    iso::place_near $inst $place
                }
                puts "iso: [$inst getName] sized from $master to $candidate"
                return 1
            }
        }
    }
    return 0
}

set resized {}
foreach sdc $sdc_files {
    for {set round 0} {$round < 4} {incr round} {
        iso::read_mode $sdc
        set violators [iso::touched_violators]
        if {[dict size $violators] == 0} {
            break
        }
        dict for {name figures} $violators {
            puts "iso: [file tail $sdc] round $round: $name drives [lindex $figures 0], [lindex $figures 1] misses by [lindex $figures 2]"
            if {[iso::size_up [$block findInst $name]]} {
                lappend resized $name
            }
        }
    }
    if {[dict size [iso::touched_violators]] > 0} {
        error "iso: slew or capacitance misses on touched nets remain under $sdc"
    }
    report_checks -path_delay max -corner slow -format full
    report_checks -path_delay min -corner fast -format full
    puts [format "iso: %s: worst setup %.1f ps, hold %.1f ps (estimate on the touched nets)" [file tail $sdc] \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
check_placement -verbose

# insertion delay of the isolation registers
# The three new registers against link 0's and the sequencer's, in func.
iso::read_mode [lindex $sdc_files 0]
set sequencer [lindex [lmap inst [$block getInsts] {
    expr {[string match {u_sequencer.isolate_reg*} [$inst getName]] ? [$inst getName] : [continue]}}] 0]
set compared [concat [lmap link {0 1 2 3} {[dict get $registers $link] getName}] [list $sequencer]]
foreach corner $::env(CORNERS) {
    foreach name $compared {
        set register [get_cells [iso::sta_pattern $name]]
        sta::redirect_string_begin
        report_checks -from $register -path_delay max -corner $corner -format full
        set text [sta::redirect_string_end]
        if {![regexp {Startpoint: (\S+)} $text -> start] || $start ne [string map {\\ {}} $name]} {
            error "iso: no timed path from $name"
        }
        if {![regexp {([-0-9.]+)\s+[-0-9.]+\s+clock network delay \(propagated\)} $text -> delay]} {
            error "iso: no clock network delay in the report from $name"
        }
        puts [format "iso: insertion delay %-6s %8s ps  %s" $corner $delay $name]
    }
}

# incremental route
# Only the nets whose pins changed lose their wires, and the clock nets that
# start at a port, which the router reworked in an earlier ECO stage and left
# with an open branch (flow/doa_top/eco_post_repair.tcl).
set rerouted {}
foreach name [iso::touched_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted $name
}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [llength [$net getBTerms]] > 0 && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        lappend rerouted [$net getName]
    }
}
puts "iso: [llength $rerouted] nets to route: $rerouted"
global_route -end_incremental -congestion_report_file $out/iso_congestion.rpt
# The incremental global route reroutes a net of its own choosing as well and
# removes its wire (run iso-e: net7075 and net7246, two repeater nets of the
# enable tree that kept their pins); those nets are routed again too.
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
        && [lsearch -exact $rerouted [$net getName]] < 0} {
        lappend rerouted [$net getName]
        puts "iso: [$net getName] lost its wire in the incremental global route"
    }
}

# detailed route, in a process of its own (flow/doa_top/iso_route.tcl)
# On DRT-1231 the route process names the pins and stops; the wires of those
# pins' nets are removed here as well, and a fresh process routes again. The
# route process writes the filled database.
write_sdc -no_timestamp $out/6_1_fill.sdc
set route_in $out/6_0_iso_groute.odb
set retry $out/iso_route_retry.txt
file delete -force $out/6_1_fill.odb
for {set attempt 1} {1} {incr attempt} {
    write_db $route_in
    file delete -force $retry
    puts "iso: detailed route, attempt $attempt"
    set failed [catch {exec env ISO_ROUTE_IN=$route_in ISO_ROUTE_RETRY=$retry \
        openroad -no_init -threads [ord::thread_count] -exit flow/doa_top/iso_route.tcl >@ stdout 2>@ stderr} \
        message options]
    if {!$failed} {
        break
    }
    set status [dict get $options -errorcode]
    if {[lindex $status 0] ne "CHILDSTATUS" || [lindex $status 2] != 3 || ![file exists $retry] || $attempt >= 3} {
        error "iso: the route process failed ($status): $message"
    }
    set stream [open $retry]
    set pins [split [string trim [read $stream]] \n]
    close $stream
    foreach pin $pins {
        set inst [$block findInst [file dirname $pin]]
        if {$inst eq "NULL"} {
            set inst [$block findInst [iso::odb_name [file dirname $pin]]]
        }
        set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [file tail $pin]]}]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "iso: DRT-1231 names $pin, which is not a connected pin"
        }
        set net [$iterm getNet]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend rerouted [$net getName]
        puts "iso: DRT-1231 on $pin, wire of [$net getName] removed"
    }
}
if {![file exists $out/6_1_fill.odb]} {
    error "iso: the route process wrote no $out/6_1_fill.odb"
}
set rerouted [lsort -unique $rerouted]

# summary
set added {}
set resized_cells {}
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match *FILLER* [[$inst getMaster] getName]] || [string match {*TAPCELL*} [[$inst getMaster] getName]]} {
        continue
    }
    if {![dict exists $cells $name]} {
        lappend added $name
        continue
    }
    lassign [dict get $cells $name] master place orient
    if {$master ne [[$inst getMaster] getName]} {
        lappend resized_cells $name
    }
    if {$place ne [$inst getLocation] || $orient ne [$inst getOrient]} {
        lappend moved $name
    }
}
puts "iso: cells added [llength $added]: $added"
puts "iso: cells removed [llength $removed]: $removed"
puts "iso: cells resized [llength $resized_cells]: $resized_cells"
puts "iso: cells moved [llength $moved]: $moved"
puts "iso: fill cells removed [llength $removed_fill]"
puts "iso: nets routed again [llength $rerouted]"
