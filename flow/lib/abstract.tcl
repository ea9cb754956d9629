source $::env(FLOW_VARS)
set results [expr {[info exists ::env(VIEW_RESULTS)] ? $::env(VIEW_RESULTS) : $::env(RESULTS_DIR)}]
set design $::env(DESIGN_NAME)
set corner $::env(VIEW_CORNER)
set out [expr {[info exists ::env(VIEW_OUT)] ? $::env(VIEW_OUT) : $results}]

define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
}
read_db $results/$::env(VIEW_SOURCE).odb

# The views are timed without the SDC's driving cells, because write_timing_model
# counts the clock port's driver into every arc.
set source [open [expr {[info exists ::env(VIEW_SDC)] ? $::env(VIEW_SDC) : "$results/$::env(VIEW_SOURCE).sdc"}]]
set sdc [open $out/$design.views.sdc w]
foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* $line]} {
        puts $sdc $line
    }
}
close $source
close $sdc
read_sdc $out/$design.views.sdc

# A routed source is timed on its extracted parasitics and its built tree.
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

# write_timing_model includes the source latency in the model
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib

# The model's output pins carry the block's own port nets as capacitance, which
# the parent adds to the load that the model's arcs already drive: in run angle-f
# pk_row[4] came out 10 ps slower at FF than the routed block, and the top read
# its hold 17 ps better than flat timing did. Output pins get no capacitance.
set model [open $out/${design}_$corner.lib]
set lines [split [read $model] \n]
close $model
set output 0
set zeroed 0
set edited {}
foreach line $lines {
    if {[regexp {^\s*pin\(} $line]} {
        set output 0
    } elseif {[regexp {^\s*direction : output;} $line]} {
        set output 1
    } elseif {$output && [regexp {^(\s*)capacitance : } $line -> indent]} {
        set line "${indent}capacitance : 0;"
        set output 0
        incr zeroed
    }
    lappend edited $line
}
set model [open $out/${design}_$corner.lib w]
puts -nonewline $model [join $edited \n]
close $model
puts "abstract: $zeroed output pins of ${design}_$corner without capacitance"
write_abstract_lef -bloat_occupied_layers $out/$design.lef
