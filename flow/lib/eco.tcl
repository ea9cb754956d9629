set script [info script]
source $::env(FLOW_VARS)
source $::env(PLATFORM_TCL)

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}

# timing check
# Each check is a session of its own, because an SDC can't be unloaded and a
# sign-off SDC finds its reference pins from the clock arrivals as it is read.
# The first check of a layout extracts it, and the others read its SPEF. The
# SPEF is read again after the SDC, which would otherwise leave its port loads
# timed wrongly.
if {[info exists ::env(ECO_CHECK_ODB)]} {
    read_db $::env(ECO_CHECK_ODB)
    check_placement -verbose
    if {![design_is_routed -verbose]} {
        error "eco: $::env(ECO_CHECK_ODB) has unrouted nets"
    }
    set antennas [check_antennas]

    set spef $::env(ECO_CHECK_SPEF)
    if {![file exists $spef]} {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::env(RCX_RULES)
        write_spef $spef
    }
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
    set ::clock_tree_built 1
    read_sdc $::env(ECO_CHECK_SDC)
    set_propagated_clock [all_clocks]
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }

    set figures [dict create antenna_violations $antennas]
    foreach corner $::env(CORNERS) {
        set scene [sta::find_scene $corner]
        foreach {check side} {setup max hold min} {
            dict set figures ${check}_wns_$corner [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
            dict set figures ${check}_tns_$corner [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
        }
    }
    dict set figures setup_endpoints [sta::endpoint_violation_count max]
    dict set figures hold_endpoints [sta::endpoint_violation_count min]
    dict set figures slew_pins [sta::max_slew_violation_count]
    dict set figures cap_pins [sta::max_capacitance_violation_count]

    report_checks -path_delay max -group_path_count 5 -format end
    report_checks -path_delay min -group_path_count 5 -format end
    report_check_types -max_slew -max_capacitance -violators -max_count 10

    set result [open $::env(ECO_CHECK_RESULT) w]
    puts $result $figures
    close $result
    exit
}

set source $::env(ECO_SOURCE)
set out $::env(ECO_OUT)
set sdc_files [expr {[info exists ::env(ECO_SDC_FILES)] ? $::env(ECO_SDC_FILES) : {}}]
file mkdir $out

proc check_timing {odb sdc state label} {
    global script out
    set label ${state}_$label
    set ::env(ECO_CHECK_ODB) $odb
    set ::env(ECO_CHECK_SDC) $sdc
    set ::env(ECO_CHECK_SPEF) $out/eco_$state.spef
    set ::env(ECO_CHECK_RESULT) $out/eco_$label.figures
    # The check of the source is kept while the content of its database, its
    # constraints and every library that it reads is unchanged (the key file
    # beside it holds their hashes): the top's views of the partition change
    # with the partition's ECO stage while the top's database does not.
    set inputs [list $odb $sdc]
    foreach corner $::env(CORNERS) {
        lappend inputs {*}$::env([string toupper $corner]_LIB_FILES)
    }
    set key [exec sha256sum {*}$inputs]
    set key_file $::env(ECO_CHECK_RESULT).key
    set stored ""
    if {[file exists $key_file]} {
        set stream [open $key_file]
        set stored [read $stream]
        close $stream
    }
    if {$state eq "before" && [file exists $::env(ECO_CHECK_RESULT)] && [file exists $::env(ECO_CHECK_SPEF)]
        && $stored eq $key} {
        set result [open $::env(ECO_CHECK_RESULT)]
        set figures [read $result]
        close $result
        puts "eco: $label (kept): $figures"
        return $figures
    }
    file delete $::env(ECO_CHECK_RESULT) $key_file
    set log $out/eco_$label.log
    exec openroad -no_init -threads [ord::thread_count] -exit $script >& $log
    unset ::env(ECO_CHECK_ODB)
    set result [open $::env(ECO_CHECK_RESULT)]
    set figures [read $result]
    close $result
    set stream [open $key_file w]
    puts -nonewline $stream $key
    close $stream
    puts "eco: $label: $figures"
    return $figures
}

proc sdc_label {sdc} {
    return [file rootname [file tail $sdc]]
}

# timing before
if {[file exists $out/eco_before.spef] && [file mtime $out/eco_before.spef] < [file mtime $source/6_1_fill.odb]} {
    file delete $out/eco_before.spef
}
file delete $out/eco_after.spef
set before [dict create flow [check_timing $source/6_1_fill.odb $source/6_1_fill.sdc before flow]]
foreach sdc $sdc_files {
    dict set before [sdc_label $sdc] [check_timing $source/6_1_fill.odb $sdc before [sdc_label $sdc]]
}

read_db $source/6_1_fill.odb
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# cells and connections before repair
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
proc touched_nets {} {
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
                if {$was ne ""} {
                    dict set touched $was 1
                }
            }
        }
    }
    return [dict keys $touched]
}

# parasitics
# The placement estimate goes first, so that the nets that repair changes are
# estimated again while every other net keeps its extracted RC from the SPEF.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $out/eco_before.spef
}

# Each repair step reads the constraints of one mode as sign-off does, so that
# the port budgets come from the routed tree's arrivals. The written SDC of the
# flow holds the arrivals of the placed tree (10 ps early at the top in run
# top-h). A mode's SDC replaces every constraint of the one before it, because
# each sources the same common constraints. The SPEF is read again after the
# SDC, which would otherwise leave its port loads timed wrongly, and the nets
# that earlier steps changed are estimated again.
proc read_mode {sdc} {
    global out
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $out/eco_before.spef
    }
    set estimated 0
    foreach name [touched_nets] {
        set net [get_nets -quiet [string map {[ \\[ ] \\] * \\* ? \\?} $name]]
        if {$net ne ""} {
            est::estimate_parasitic_net $net
            incr estimated
        }
    }
    puts "eco: constraints $sdc, $estimated changed nets estimated"
    report_worst_slack -max
    report_worst_slack -min
}

# Design repair leaves a net alone while case analysis holds it, so in every
# mode the scan_en and test_mode trees (held 0 in func, 1 in scan) kept the slew
# of the routed extraction: run top-i ended its ECO stage with 21 pins over the
# slew limit at SS, most on the scan_en tree to u_point_unit.u_generator. The
# ports in ECO_DESIGN_FREE_PORTS are freed of case analysis for the design
# repair, as after the clock tree, and the mode is read again afterwards.
proc repair_design_free {sdc} {
    global slew_margin
    set freed {}
    if {[info exists ::env(ECO_DESIGN_FREE_PORTS)]} {
        foreach pattern $::env(ECO_DESIGN_FREE_PORTS) {
            set ports [get_ports -quiet $pattern]
            if {[llength $ports] == 0} {
                error "eco: ECO_DESIGN_FREE_PORTS names $pattern, which matches no port"
            }
            unset_case_analysis $ports
            lappend freed $pattern
        }
    }
    puts "eco: design repair with case analysis lifted from: $freed"
    repair_design -slew_margin $slew_margin -cap_margin 20 -verbose
    if {[llength $freed] > 0} {
        read_mode $sdc
    }
}

set steps [expr {[info exists ::env(ECO_REPAIR_STEPS)] ? $::env(ECO_REPAIR_STEPS)
                 : [list [list $source/6_1_fill.sdc {design hold setup}]]}]
set slew_margin [expr {[info exists ::env(ECO_SLEW_MARGIN)] ? $::env(ECO_SLEW_MARGIN) : 20}]
read_mode [lindex $steps 0 0]

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# a level's own step before the repair
if {[info exists ::env(ECO_PRE_REPAIR_TCL)] && $::env(ECO_PRE_REPAIR_TCL) ne ""} {
    source $::env(ECO_PRE_REPAIR_TCL)
}

# repair
# Hold keeps 8 ps by default, because sign-off reads hold inside the partition
# 4 to 6 ps worse once it is timed flat with the top. A level may ask for more
# (ECO_HOLD_MARGIN).
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 8}]
# Setup keeps 5 ps by default (ECO_SETUP_MARGIN).
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 5}]
puts "eco: hold margin $hold_margin ps, setup margin $setup_margin ps"
set first 1
foreach step $steps {
    lassign $step sdc actions
    if {!$first} {
        read_mode $sdc
    }
    set first 0
    foreach action $actions {
        switch $action {
            design {
                repair_design_free $sdc
            }
            hold {repair_timing -hold -hold_margin $hold_margin -verbose}
            setup {repair_timing -setup -setup_margin $setup_margin -verbose}
            default {error "eco: unknown repair step $action"}
        }
    }
}

# a level's own step after the repair
if {[info exists ::env(ECO_POST_REPAIR_TCL)] && $::env(ECO_POST_REPAIR_TCL) ne ""} {
    source $::env(ECO_POST_REPAIR_TCL)
}

# legalize new and resized cells
set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells $name]
        && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# touched nets
set changed_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    incr changed_cells [expr {![dict exists $cells $name] || [dict get $cells $name] ne $now}]
}
set rerouted 0
foreach name [touched_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "eco: $changed_cells cells new, resized or moved; wires of $rerouted nets removed"

# incremental route
# The new routes are not resistance-aware. With -resistance_aware here, a trial
# on the routed database of run top-h ended detailed routing with five shorts and
# spacing faults against the partitions' obstructions on M4 and M6 in the
# channels, which 64 iterations did not clear.
# ECO_ALLOW_CONGESTION: the partition's incremental global route of run angle-h
# stopped with GRT-0116 at 15% usage over all layers. Detailed routing must then
# end without a violation, which the stage checks below.
set grt_args [list -congestion_report_file $out/eco_congestion.rpt]
if {[info exists ::env(ECO_ALLOW_CONGESTION)] && $::env(ECO_ALLOW_CONGESTION)} {
    lappend grt_args -allow_congestion
}
global_route -end_incremental {*}$grt_args

# ECO_REROUTE_ALL: once the global routes are complete, the wires of every net
# are removed, and detailed routing starts afresh from those routes. The
# incremental detailed route of the top stopped with DRT-1231 (a flop's pin
# without an access point, on a net that the repair had not touched). Removed
# before the incremental global route instead, every net was global-routed
# again one by one, which had not ended after 20 minutes.
#
# The clock nets keep their wires unless the ECO touched them (those were
# removed above). In run top-j they were routed afresh too: the leaf net to
# u_input.beat_data[51] grew from 19.6 to 25.8 ps of wire delay at FF, the
# register was clocked 8.7 ps later, and its hold went from +8.1 to -0.6 ps
# (the ECO stage's own check and flat timing both read that register worst).
if {[info exists ::env(ECO_REROUTE_ALL)] && $::env(ECO_REROUTE_ALL)} {
    set cleared 0
    set kept 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} {
            continue
        }
        if {[$net getSigType] eq "CLOCK"} {
            incr kept
            continue
        }
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
    puts "eco: wires of all $cleared remaining signal nets removed, $kept clock nets kept"
}
set route_args [list -output_drc $out/eco_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
detailed_route {*}$route_args
set rounds 0
while {[check_antennas] > 0 && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route {*}$route_args
    incr rounds
}
set violations [drt::detailed_route_num_drvs]
set antennas [check_antennas -report_file $out/eco_antennas.rpt]
if {$violations > 0 || $antennas > 0 || ![design_is_routed -verbose]} {
    error "eco: incremental route left $violations violations, $antennas antenna violations or unrouted nets"
}

# fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $out/6_1_fill.odb
write_sdc -no_timestamp $out/6_1_fill.sdc

# timing after
set after [dict create flow [check_timing $out/6_1_fill.odb $out/6_1_fill.sdc after flow]]
foreach sdc $sdc_files {
    dict set after [sdc_label $sdc] [check_timing $out/6_1_fill.odb $sdc after [sdc_label $sdc]]
}

# before and after
proc figure {value} {
    if {[string is integer $value]} {
        return $value
    }
    return [format %.2f $value]
}
puts [format "%-6s %-18s %10s %10s" sdc figure before after]
dict for {label figures} $before {
    dict for {key value} $figures {
        puts [format "%-6s %-18s %10s %10s" $label $key [figure $value] [figure [dict get $after $label $key]]]
    }
}
