# Clock tree paths of a timing model, written again as the clock latency from
# the block's clock pin to its registers. Runs after flow/lib/abstract.tcl with
# the same variables, on the model that it wrote (CTP_LIB overrides the file).
#
# write_timing_model picks, for each clock edge and for min and max, the
# register clock pin of extreme latency, counting the clock tree path of a
# partition model at that partition's clock pin, but writes only the network
# delay to the pin it picked. Where that pin is a partition's, the partition's
# own tree is left out: top-o's typical model gave 182.5 ps as its maximum
# rising path, the arrival at u_angle1/clk_core, while the partition's model
# adds up to 232.4 ps beyond that pin. Each value here becomes the latency by
# which the tool picked the pin, timed as write_timing_model times it: on the
# views SDC without its derates, with a source latency of 0.
#
# Every value must first be found again as the network delay of the pin that
# the report picks, so a model that this timing did not write fails.

source $::env(FLOW_VARS)
set results [expr {[info exists ::env(VIEW_RESULTS)] ? $::env(VIEW_RESULTS) : $::env(RESULTS_DIR)}]
set design $::env(DESIGN_NAME)
set corner $::env(VIEW_CORNER)
set out [expr {[info exists ::env(VIEW_OUT)] ? $::env(VIEW_OUT) : $results}]
set model_file [expr {[info exists ::env(CTP_LIB)] ? $::env(CTP_LIB) : "$out/${design}_$corner.lib"}]

proc fail {message} {
    puts "clock_tree_paths: FAIL: $message"
    exit 1
}

foreach file [list $out/$design.views.sdc $model_file] {
    if {![file readable $file]} {
        fail "missing $file"
    }
}

define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
}
read_db $results/$::env(VIEW_SOURCE).odb
read_sdc $out/$design.views.sdc
set spef $results/$::env(VIEW_SOURCE).spef
if {[file exists $spef]} {
    read_spef $spef
} else {
    source $::env(LAYER_PARASITICS_FILE)
    estimate_parasitics -placement
}
if {[string index $::env(VIEW_SOURCE) 0] >= 4} {
    set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]
# write_timing_model sets the SDC's derates aside while it times the model
unset_timing_derate

# clock tree path values of the model: pin -> {min|max rise|fall} -> value
set model [open $model_file]
set lines [split [read $model] \n]
close $model
set pin ""
set type ""
set edge ""
set old [dict create]
foreach line $lines {
    if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> name]} {
        set pin $name
        set type ""
    } elseif {[regexp {^\s*timing\(\)} $line]} {
        set type ""
    } elseif {[regexp {^\s*timing_type : (min|max)_clock_tree_path;} $line -> min_max]} {
        set type $min_max
    } elseif {$type ne "" && [regexp {^\s*cell_(rise|fall)\(} $line -> rf]} {
        set edge $rf
    } elseif {$type ne "" && $edge ne "" && [regexp {^\s*values\("([-0-9.eE+]+)"\);} $line -> value]} {
        dict set old $pin "$type $edge" $value
        set edge ""
    } elseif {$type ne "" && [regexp {^\s*timing_sense : (\S+);} $line -> sense] && $sense ne "positive_unate"} {
        fail "$pin has a $sense clock tree path, which this script does not handle"
    }
}
if {[dict size $old] == 0} {
    fail "$model_file has no clock tree paths"
}

# latency by report_clock_latency, which picks the pins as write_timing_model does
set new [dict create]
dict for {pin values} $old {
    set clocks {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            if {[get_full_name $source] eq $pin} {
                lappend clocks $clock
            }
        }
    }
    if {[llength $clocks] != 1} {
        fail "$pin is the source of [llength $clocks] clocks, not one"
    }
    set clock [lindex $clocks 0]
    sta::redirect_string_begin
    set error [catch {report_clock_latency -clock $clock -include_internal_latency -digits 5} message]
    set text [sta::redirect_string_end]
    if {$error} {
        fail "$pin: report_clock_latency: $message"
    }
    set block ""
    foreach line [split $text \n] {
        if {[regexp {^\s*$} $line] || [regexp {^Clock \S+$} $line] || [regexp {^\s+min\s+max$} $line]
            || [regexp {^-+$} $line] || [regexp {^\s*\S+ skew$} $line]
            || [regexp {^\s*\S+\s+\S+ (source|internal clock) latency$} $line]} {
            continue
        } elseif {[regexp {^(rise|fall) -> (rise|fall)$} $line -> from to]} {
            if {$from ne $to} {
                fail "$pin: the report has a $from -> $to clock path, which this script does not handle"
            }
            set block $from
        } elseif {$block ne "" && [regexp {^\s*(\S+)\s+network latency (\S+)$} $line -> delay sink]} {
            # the min column's line comes first, then the max column's
            set min_max [expr {[dict exists $new $pin "min $block sink"] ? "max" : "min"}]
            dict set new $pin "$min_max $block delay" $delay
            dict set new $pin "$min_max $block sink" $sink
        } elseif {$block ne "" && [regexp {^\s*(\S+)\s+(\S+) latency$} $line -> min max]} {
            dict set new $pin "min $block" $min
            dict set new $pin "max $block" $max
        } else {
            fail "$pin: report line not understood: $line"
        }
    }
    dict for {key value} $values {
        if {![dict exists $new $pin $key]} {
            fail "$pin: the report gives no $key latency"
        }
        set delay [dict get $new $pin "$key delay"]
        if {abs($delay - $value) > 0.01} {
            fail "$pin $key: the model holds $value ps, but the report picks [dict get $new $pin "$key sink"] with a network delay of $delay ps"
        }
    }
}

# the model written again
set pin ""
set type ""
set edge ""
set edited {}
set changed 0
foreach line $lines {
    if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> name]} {
        set pin $name
        set type ""
    } elseif {[regexp {^\s*timing\(\)} $line]} {
        set type ""
    } elseif {[regexp {^\s*timing_type : (min|max)_clock_tree_path;} $line -> min_max]} {
        set type $min_max
    } elseif {$type ne "" && [regexp {^\s*cell_(rise|fall)\(} $line -> rf]} {
        set edge $rf
    } elseif {$type ne "" && $edge ne "" && [regexp {^(\s*)values\("([-0-9.eE+]+)"\);} $line -> indent value]} {
        set latency [dict get $new $pin "$type $edge"]
        set line "${indent}values(\"$latency\");"
        puts [format "clock_tree_paths: %s %s %s %s: %.1f ps -> %.1f ps (%s)" $design $corner $pin "$type $edge" \
                  $value $latency [dict get $new $pin "$type $edge sink"]]
        if {abs($latency - $value) > 0.01} {
            incr changed
        }
        set edge ""
    }
    lappend edited $line
}
set model [open $model_file w]
puts -nonewline $model [join $edited \n]
close $model
puts "clock_tree_paths: ${design}_$corner: $changed of [expr {[dict size $old] * 4}] clock tree path values changed"
