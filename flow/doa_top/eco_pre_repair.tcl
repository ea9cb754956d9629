# ECO stage: stronger repeaters in the feeds along the channels (ECO_PRE_REPAIR_TCL)
# The feeds' BUFx4 repeaters took 65 to 78 ps a 60 um stage at the slow corner
# in run top-h, which left the broadcast configuration nets to u_angle3 45 ps
# short and the top's chain output scan_out[16] 331 ps short of its functional
# budget (nine stages of feed on a chain that ends at link 0). The flow's SDC
# does not time the scan outputs for setup, so the repair would not see the
# second. Every feed repeater becomes a BUFx12f before the repair.
set block [ord::get_db_block]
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
