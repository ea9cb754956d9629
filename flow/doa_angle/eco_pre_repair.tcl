# ECO stage: area recovery on the scan chains' hold buffers (ECO_PRE_REPAIR_TCL)
# Run angle-h routed at 53.1% of the core against the 53% that the outline was
# sized for. Its 4,150 hold buffers (BUFx2, 303 um2) came from the flow's hold
# repair after the tree, which aims at a 20 ps margin: most of them sit alone
# on a shift hop, between a chain flop's QN and the next flop's SI, where the
# hop itself met hold with about 10 ps (the partition's routing record). A
# scratch load of angle-h's ECO database in scan mode at FF read 1,315 of them
# that drive only SI pins and would leave 15 ps or more of hold at those pins
# without them (96 um2). Such a buffer is taken out when both modes that time
# the hop (func and scan, 8 ps of hold uncertainty in each) leave it that much;
# the stage's hold repair on the scan constraints then restores any hop under
# its 8 ps margin.
set recover_margin 15.0
set recover_block [ord::get_db_block]
proc hold_buffer_estimates {} {
    global recover_block
    set estimates {}
    foreach inst [$recover_block getInsts] {
        if {![string match hold* [$inst getName]]} {
            continue
        }
        set in NULL
        set out NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set out $iterm
            } elseif {[$iterm isInputSignal]} {
                set in $iterm
            }
        }
        if {$in eq "NULL" || $out eq "NULL" || [$out getNet] eq "NULL"} {
            continue
        }
        set only_si 1
        foreach iterm [[$out getNet] getITerms] {
            if {$iterm ne $out && [[$iterm getMTerm] getName] ne "SI"} {
                set only_si 0
            }
        }
        if {!$only_si || [llength [[$out getNet] getBTerms]] > 0} {
            continue
        }
        set name [$inst getName]
        set pin_in [get_pins $name/[[$in getMTerm] getName]]
        set pin_out [get_pins $name/[[$out getMTerm] getName]]
        # hold slack at the SI pins less the buffer's own delay
        if {[catch {
            set delay [expr {min([get_property $pin_out arrival_min_rise], [get_property $pin_out arrival_min_fall])
                             - min([get_property $pin_in arrival_min_rise], [get_property $pin_in arrival_min_fall])}]
            set left [expr {[get_property $pin_out slack_min] - $delay}]
        }]} {
            continue
        }
        dict set estimates $name $left
    }
    return $estimates
}
read_mode constraints/doa_angle/scan.sdc
set scan_estimates [hold_buffer_estimates]
read_mode [lindex $steps 0 0]
set func_estimates [hold_buffer_estimates]
set recover {}
dict for {name left} $scan_estimates {
    if {$left >= $recover_margin && [dict exists $func_estimates $name]
        && [dict get $func_estimates $name] >= $recover_margin} {
        lappend recover $name
    }
}
puts "eco: [dict size $scan_estimates] hold buffers drive only SI pins, [llength $recover] leave $recover_margin ps or more without them"
# The buffers are taken out in the database: the SI pins move to the buffer's
# input net, and the buffer and its output net are deleted, so that the
# incremental global route reroutes the input net. remove_buffers stopped the
# stage with GRT-0703 (no route segment at the pin position) when it merged the
# two nets' global routes.
set removed 0
foreach name $recover {
    set inst [$recover_block findInst $name]
    set buf_in NULL
    set buf_out NULL
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set buf_out $iterm
        } elseif {[$iterm isInputSignal]} {
            set buf_in $iterm
        }
    }
    set in_net [$buf_in getNet]
    set out_net [$buf_out getNet]
    set loads {}
    foreach iterm [$out_net getITerms] {
        if {$iterm ne $buf_out} {
            lappend loads $iterm
        }
    }
    $buf_out disconnect
    $buf_in disconnect
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $in_net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
    incr removed
}
puts "eco: $removed hold buffers removed"
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $out/eco_before.spef
}
read_mode [lindex $steps 0 0]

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
