# ECO stage: flops of the failing setup paths in SLVT (ECO_PRE_REPAIR_TCL)
# Every scan flop is LVT, and the repair can't resize one because SDF* is kept
# out of synthesis. In run angle-h the lane paths from sample_reg to
# real_imag_reg missed by up to 20.1 ps with every gate between already SLVT, so
# the flops at both ends of each path under the margin take the SLVT twin, which
# has the same footprint (13 flops, -20.1 to -17.1 ps in a trial on angle-h).
# Hold repair follows in the same stage.
set margin 5
set swapped {}
foreach path [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max $margin] {
    foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq ""} {
            continue
        }
        set inst [sta::sta_to_db_inst $cell]
        set master [[$inst getMaster] getName]
        if {![string match SDFH*_ASAP7_75t_L $master] || [dict exists $swapped [$inst getName]]} {
            continue
        }
        set twin [[ord::get_db] findMaster [string map {_75t_L _75t_SL} $master]]
        if {$twin eq "NULL" || ![$inst swapMaster $twin]} {
            error "eco: [$inst getName] does not take the SLVT twin of $master"
        }
        dict set swapped [$inst getName] $master
    }
}
puts "eco: [dict size $swapped] flops on paths under $margin ps made SLVT"

# The swaps leave the parasitics out of step (EST-0104), so they are estimated
# and read from the routed extraction again, as at the start of the stage.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $out/eco_before.spef
}
report_worst_slack -max

# ECO stage: useful skew on the failing lane endpoints
# The lane registers of run angle-h were clocked up to 41.6 ps before the
# registers that launch into them, and each of them had over 490 ps of setup
# slack on the paths that start at it and over 190 ps of hold on its data. The
# clock of each endpoint under the margin is delayed by one or two buffers,
# about 20 ps each at SS; the shift paths into them get their hold repair in
# the scan step.
set endpoints {}
foreach path [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max $margin] {
    set cell [get_cells -quiet -of_objects [get_property $path endpoint]]
    if {$cell ne "" && [string match SDFH* [get_property $cell ref_name]]} {
        lappend endpoints [list [get_full_name $cell] [get_property $path slack]]
    }
}
set delayed 0
foreach endpoint $endpoints {
    lassign $endpoint name slack
    set own [find_timing_paths -path_delay max -from [get_cells $name]]
    if {[llength $own] > 0 && [get_property [lindex $own 0] slack] < 100} {
        puts "eco: $name keeps its clock, with [get_property [lindex $own 0] slack] ps on its own paths"
        continue
    }
    set stages [expr {min(2, int(ceil((15.0 - $slack) / 20.0)))}]
    for {set stage 0} {$stage < $stages} {incr stage} {
        insert_buffer -load_pins [get_pins $name/CLK] -buffer_cell BUFx4_ASAP7_75t_L \
            -buffer_name skew_${delayed}_$stage -net_name skew_net_${delayed}_$stage
    }
    puts "eco: $name at $slack ps, clock delayed by $stages buffers"
    incr delayed
}
puts "eco: $delayed endpoints with a delayed clock"

estimate_parasitics -placement
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $out/eco_before.spef
}
report_worst_slack -max
report_worst_slack -min
