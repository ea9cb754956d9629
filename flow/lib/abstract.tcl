source $::env(FLOW_VARS)
set results $::env(RESULTS_DIR)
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
set source [open $results/$::env(VIEW_SOURCE).sdc]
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
write_abstract_lef -bloat_occupied_layers $out/$design.lef
