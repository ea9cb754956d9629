proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        error "flat_timing: $name is not set"
    }
    return $default
}

proc need_file {path} {
    if {![file isfile $path] || ![file readable $path]} {
        error "flat_timing: missing file $path"
    }
    return $path
}

set corner [setting FLAT_CORNER]
set corner_tags {slow SS fast FF typical TT}
if {![dict exists $corner_tags $corner]} {
    error "flat_timing: corner $corner is none of [dict keys $corner_tags]"
}
set top [setting FLAT_TOP doa_top]
set block [setting FLAT_BLOCK doa_angle]
set instances [setting FLAT_INSTANCES {u_angle0 u_angle1 u_angle2 u_angle3}]
set top_netlist [need_file [setting FLAT_TOP_NETLIST]]
set top_spef [need_file [setting FLAT_TOP_SPEF]]
set block_netlist [need_file [setting FLAT_BLOCK_NETLIST]]
set block_spef [need_file [setting FLAT_BLOCK_SPEF]]
set sdc [need_file [setting FLAT_SDC constraints/doa_top/func.sdc]]
set unannotated_limit [setting FLAT_UNANNOTATED_LIMIT 10]
set report [setting FLAT_REPORT]
set libs [setting FLAT_LIBS]
foreach lib $libs {
    need_file $lib
}

# corner of the Liberty list
# Every kit cell library must be of this corner. The fakeram views are typical
# only and are read at every corner, with the SDC's 10% derate on them.
set tag [dict get $corner_tags $corner]
set kit_libs 0
foreach lib $libs {
    set name [file tail $lib]
    if {![string match asap7sc7p5t_* $name]} {
        continue
    }
    if {![string match *_${tag}_* $name]} {
        error "flat_timing: $name is not a $corner ($tag) library"
    }
    incr kit_libs
}
if {$kit_libs == 0} {
    error "flat_timing: no kit cell library for the $corner corner"
}

# The first library sets the session's units, so a kit library must lead to
# work in ps and fF like the SDC.
if {![string match asap7sc7p5t_* [file tail [lindex $libs 0]]]} {
    error "flat_timing: the first library is not a kit cell library"
}
foreach lib $libs {
    read_liberty $lib
}
read_verilog $top_netlist
read_verilog $block_netlist
link_design -no_black_boxes $top

foreach instance $instances {
    set cell [get_cells -quiet $instance]
    if {[llength $cell] != 1 || [get_property $cell ref_name] ne $block} {
        error "flat_timing: $instance is not an instance of $block"
    }
    if {![get_property $cell is_hierarchical]} {
        error "flat_timing: $instance is a black box, not the netlist of $block"
    }
}

proc read_parasitics {} {
    read_spef $::top_spef
    foreach instance $::instances {
        read_spef -path $instance $::block_spef
    }
}

# The SDC's port budgets measure clock arrivals, so the parasitics are read
# before it. They are read again after it, because OpenSTA times a load set
# after read_spef wrongly until the SPEF is read again.
# Sign-off times the top with the partitions as views, so its port budgets count
# from the mean clock arrival of the top's own registers. Flat, the copies'
# 19,000 registers moved that reference 20 ps later at SS (run top-h), so they
# are left out of the registers that the SDC measures.
# The kit's command stays in the sta namespace, whose helpers it calls, and the
# global name is pointed at the filter while the SDC is read.
rename ::sta::all_registers ::sta::flat_kit_all_registers
catch {rename ::all_registers {}}
interp alias {} ::all_registers {} ::sta::all_registers
proc ::sta::all_registers {args} {
    set kept {}
    foreach object [::sta::flat_kit_all_registers {*}$args] {
        set name [sta::get_full_name $object]
        set inside 0
        foreach instance $::instances {
            if {[string match $instance/* $name]} {
                set inside 1
                break
            }
        }
        if {!$inside} {
            lappend kept $object
        }
    }
    return $kept
}
read_parasitics
set ::clock_tree_built 1
source $sdc
read_parasitics
rename ::sta::all_registers {}
rename ::sta::flat_kit_all_registers ::sta::all_registers
set_propagated_clock [all_clocks]

# annotation
# Drivers whose net has no load (clock-tree dummy loads, unused clamp bits, open
# ports) carry no parasitics in an extracted SPEF, so they are listed but not counted.
proc load_count {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set port [get_ports -quiet $name]
        if {$port eq ""} {
            return -1
        }
        set pin [sta::get_port_pin $port]
    }
    set net [$pin net]
    if {$net eq "" || $net eq "NULL"} {
        return 0
    }
    set loads 0
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
        set pin [$pins next]
        if {[$pin is_load] && ([$pin is_leaf] || [$pin is_top_level_port])} {
            incr loads
        }
    }
    $pins finish
    return $loads
}

# with_output_to_variable catches errors, so every report is parsed for its result
sta::with_output_to_variable annotation_text { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation_text -> listed]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation_text -> partial]} {
    error "flat_timing: unparsed parasitic annotation report"
}
set unannotated {}
set unloaded {}
set section ""
foreach line [split $annotation_text \n] {
    if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} {
        continue
    }
    set name [string trim $line]
    if {$section ne "unannotated" || $name eq ""} {
        continue
    }
    if {[load_count $name] == 0} {
        lappend unloaded $name
    } else {
        lappend unannotated $name
    }
}
if {[llength $unannotated] + [llength $unloaded] != $listed} {
    error "flat_timing: read [expr {[llength $unannotated] + [llength $unloaded]}] of $listed unannotated drivers"
}

sta::with_output_to_variable setup_text { report_worst_slack -max -digits 1 }
sta::with_output_to_variable hold_text { report_worst_slack -min -digits 1 }
if {![regexp {worst slack (max|setup) (\S+)} $setup_text -> - setup_slack]
    || ![regexp {worst slack (min|hold) (\S+)} $hold_text -> - hold_slack]} {
    error "flat_timing: unparsed slack report: $setup_text $hold_text"
}
sta::with_output_to_variable setup_tns { report_tns -max -digits 1 }
sta::with_output_to_variable hold_tns { report_tns -min -digits 1 }
if {![regexp {tns (max|setup) (\S+)} $setup_tns -> - setup_tns]
    || ![regexp {tns (min|hold) (\S+)} $hold_tns -> - hold_tns]} {
    error "flat_timing: unparsed total negative slack: $setup_tns $hold_tns"
}

# report
set out [open $report w]
puts $out "flat timing of $top at the $corner corner"
puts $out "top netlist $top_netlist, parasitics $top_spef"
puts $out "$block netlist $block_netlist, parasitics $block_spef on [join $instances {, }]"
puts $out "constraints $sdc, propagated clocks"
puts $out "libraries:"
foreach lib $libs {
    puts $out "  $lib"
}
puts $out ""
puts $out "setup_slack_ps $setup_slack"
puts $out "hold_slack_ps $hold_slack"
puts $out "setup_tns_ps $setup_tns"
puts $out "hold_tns_ps $hold_tns"
puts $out "unannotated_drivers [llength $unannotated] (limit $unannotated_limit)"
puts $out "partially_unannotated_drivers $partial"
puts $out "unannotated_drivers_without_load [llength $unloaded]"
puts $out ""
puts $out "unannotated drivers:"
foreach name $unannotated {
    puts $out "  $name"
}
puts $out "unannotated drivers without load:"
foreach name $unloaded {
    puts $out "  $name"
}
puts $out ""
puts $out $annotation_text
close $out

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay max -group_path_count 50 -format end -digits 1 >> $report
report_checks -path_delay min -group_path_count 50 -format end -digits 1 >> $report
report_clock_skew -setup -digits 1 >> $report
report_clock_skew -hold -digits 1 >> $report

puts "flat timing $corner: setup $setup_slack ps, hold $hold_slack ps, [llength $unannotated] unannotated drivers, report $report"
if {[llength $unannotated] + $partial > $unannotated_limit} {
    error "flat_timing: [llength $unannotated] unannotated and $partial partially annotated drivers, more than $unannotated_limit"
}
if {$setup_slack < 0 || $hold_slack < 0} {
    error "flat_timing: FAIL at the $corner corner, setup $setup_slack ps, hold $hold_slack ps"
}
