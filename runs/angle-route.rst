Partition routing
=================

Run angle-d
-----------

The first run to GDS took ``doa_angle`` through the clock tree, routing and the final report on a die of 181.764 by 194.4 um (``make abstract-angle``, 8 threads).
The die had been made 17 um taller than the trial one, because the placed trial partition already stood at 53.6%.
The tree used BUFx12, BUFx8 and BUFx4 in LVT, with clock wires estimated on M5.
Timing was repaired after the tree with the flow's SDC read again, so that the port budgets counted from the mean clock arrival.

======================================= ================================
figure                                  angle-d
======================================= ================================
setup after the tree (placement RC)     +5.0 ps
hold after the tree (placement RC)      +12.0 ps
hold buffers after the tree             1,895
setup at global route                   -20.8 ps, 4 endpoints
global route overflow                   0
detailed route violations               0
setup, final report (flow, 2 corners)   -4.7 ps, 1 endpoint
design area at global route             17,180 um2, 49.7% of the core
======================================= ================================

The sign-off command was then run on the layout, timing, logic and deck groups (``--only logic,layout,timing,decks``).
Setup held inside the partition at every corner, but it failed on these items::

    fail shorts: 4 shorts: VSS to cw_data[118] on M5 at 92.160 194.388 um, VSS to cw_data[15] on M5 ...
    fail slew/func/SS: 45 pins over; worst _55663_/A 0.3971 ns (at most 0.32)
    fail hold/func/FF: -0.006577 ns (at least 0), rst_n to reset_n_reg$_DFF_P_/D; 6 of 10734 endpoints miss
    fail output_setup/func/SS: -0.001227 ns (at least 0), bist_fail[4]$_SDFF_PN0_/QN to bist_fail[4]
    fail constant_output: pk_power[31]
    fail unread_input: test_mode

The shorts came from the grid. The M5 straps ran to the die edge, and the pin placer put four north-edge M5 pins onto them.
The slew misses sit on one placement buffer tree of 90 loads, repaired on placement parasitics and loaded more by the routed wires.
The hold misses are on input pins after routing, which the flow does not repair again.
The constant output is the top bit of the peak power, which the specification keeps below 2^31, and the partition reads no ``test_mode``. Both were listed under ``[[allow]]`` with their reasons.

The 49.7% utilization also showed that the die was taller than 53% needs.
The next run (angle-e) therefore ends the M5 straps at the core, sets the die to 181.764 by 185.76 um from the routed area (17,180 um2 at 53% needs 32,415 um2 of core, and the core is 32,980 um2), gives repair 20% slew and capacitance margins, and raises the hold margin to 20 ps and the setup margin to 10 ps.

Run angle-e
-----------

Run angle-e took the same RTL through the flow on the 181.764 by 185.76 um die, with the M5 straps ending at the core and the new margins.
It routed to 52.6% with no router violations, and the flow's final report at both corners read -0.8 ps on one setup endpoint, with no slew, capacitance or fanout violation.
Sign-off (``--only logic,layout,timing,decks``) then passed lvs, routing, structure, electrical, clocks, sdc, constrained, exceptions and power, and failed on two items::

    fail setup/func/SS: -0.000766 ns (at least 0), u_scheduler.scan_reg[1]$_SDFFE_PP0P_/QN to u_scheduler.entry_mask_reg[0][63]$_DFFE_PP_/D; 1 of 10734 endpoints miss
    fail drop/VSS: 0.55843 % (at most 0.4), 3.91 mV at clkload137 (109.971, 27.54)
    fail drop/VDD: 0.542 % (at most 0.4), 3.79 mV at clkbuf_leaf_1_clk_core (45.846, 88.29)

The drop map of angle-d put the worst drop in the 12 um gaps between facing banks, which hold the bank registers and most of the hold buffers on the fakeram inputs, and it spread over the logic in the north-east.
The cells there reach the M5 straps over their M1 and M2 rails and a via stack at every strap crossing, so the number of straps sets the drop.
Run angle-f halves the M5 pitch to 2.7 um and changes nothing else. It was made from the partition files of commit 2847650, in a work folder of its own, and copied into the flow's folder with its stage stamps.

Run angle-f
-----------

Run angle-f routed with one violation left after the third pass and none after the fourth.
The die, the signal pins and their LEF shapes are those of angle-e, so the top could be planned on either.

======================================= ================= ================= =================
figure                                  angle-d           angle-e           angle-f
======================================= ================= ================= =================
die (um)                                181.764 x 194.4   181.764 x 185.76  181.764 x 185.76
M5 strap pitch                          5.4 um            5.4 um            2.7 um
hold buffers after the tree             1,895             not read          4,114
setup at global route                   -20.8 ps          not read          -13.2 ps
setup, final report (flow, 2 corners)   -4.7 ps           -0.8 ps           0.0 ps
hold, final report (flow, 2 corners)    11 endpoints      3 endpoints       none
utilization, routed                     49.7%             52.6%             52.6% (own check)
static drop (sign-off)                  0.65% (VDD)       0.54% (VDD)       0.38%
======================================= ================= ================= =================

The full sign-off run on angle-f (``signoff run signoff/doa_angle.toml``, 6 threads, about 16 minutes) passed every check but ``record``, which failed only because ``runs/signoff.csv`` had no row yet; the run with ``--record`` wrote it.
Its main figures::

    setup_slack_ns 0.003794   (func and mbist, SS; TT +102 ps, FF +134 ps; scan +7.2 ns)
    hold_slack_ns 0.007157    (FF; TT +10.7 ps, SS +15.3 ps)
    clock_latency_ns 0.294    clock_skew_ns 0.052    port_skew_ns 0.019    clock_slew_ps 28.5
    power_mw 45.79            macro_power_mw 26.51   workload_ns 20900 (the dense-scene frame)
    ir_drop_pct 0.380 (limit 0.4)
    utilisation_pct 52.62     placed_cells 39226     drc_violations 0    router_violations 0
    mutants_percent 90.0      lines_percent 98.9     branches_percent 98.1

The power and drop rest on the fakeram macros' specified figures and typical-only timing views, so they are estimates.
The scan shift simulation (``make scan-shift-angle``) shifted all four chains of angle-f clean, and rejected both of its negative inputs::

    chain  scope      clock      flops buffers inverters  output   expected simulated output    result
        0  doa_angle  clk_core    1188     660         0  true         1188      1188 true      pass
        1  doa_angle  clk_core    1189    1228         0  inverted     1189      1189 inverted  pass
        2  doa_angle  clk_core    1188     741         0  true         1188      1188 true      pass
        3  doa_angle  clk_core    1189     812         0  inverted     1189      1189 inverted  pass

The 3,441 buffers on the chains are mostly hold buffers on the shift paths, an area cost to revisit.

Hold buffers on the scan chains
-------------------------------

The repair after the tree of angle-f inserted 4,114 hold buffers, 3,441 of them on the scan chains.
The flow writes no database between the tree and that repair, so the cause was read from a scratch load of angle-f's ``4_cts.odb`` in OpenROAD with both flow corners, the flow's SDC read again after the tree and placement parasitics, as in the repair, and with the 4,114 instances named ``hold*`` removed in memory (nothing was written back).
Before the removal that load read setup +2.3 ps and hold +14.8 ps, where the stage log reads +2.95 and +20.01 ps. The gap was not traced. After it, 4,358 chain inputs (``SI``) were driven straight by the ``QN`` of the previous chain flop, and each such hop was timed for hold at the fast corner.
The repair's own log reads::

    [INFO RSZ-0046] Found 3125 endpoints with hold violations.
    final |       0 |    4114 |            0 |    +1.8% |  20.006 |   0.000 | u_bank3.read_data[11]$_DFF_P_/SI
    [INFO RSZ-0032] Inserted 4114 hold buffers.

A typical hop is timed as below. The flop's clock-to-QN of 28.7 ps at FF is the whole data path, and it has to cover the hold time, the 8 ps of hold uncertainty and the early/late derates on the clock branches below the common buffer, which pessimism removal gives back only above it::

    u_sequencer.pair_stage_reg[0][27]/CLK  178.3   (leaf clkbuf_leaf_120)
    .../QN -> bist_done/SI                 207.0
    bist_done/CLK                          201.8   (leaf clkbuf_leaf_121)
    clock uncertainty                       +8.0
    clock reconvergence pessimism          -17.7
    library hold time                       +4.8
    slack                                  +10.2 ps

The hop meets hold with 10.2 ps, but the repair aims at ``HOLD_SLACK_MARGIN`` (20 ps, ``repair_timing -hold_margin 20``), so it gets a buffer.
The same count with each setting taken out in turn shows where the buffers come from (4,358 hops, 2,030 of them between flops on the same leaf buffer):

=================================== ========== ============ ============ ============ ==========
setting                             median     below 0 ps   below 10 ps  below 20 ps  worst
=================================== ========== ============ ============ ============ ==========
flow (both corners, as repaired)    +19.4 ps   47           263          2,443        -26.6 ps
fast corner alone                   +19.4 ps   47           263          2,443        -26.6 ps
without the 8 ps uncertainty        +27.4 ps   19           64           366          -18.6 ps
without the 5% derates              +22.2 ps   16           46           1,249        -14.8 ps
without pessimism removal           -3.0 ps    2,948        3,853        4,288        -38.1 ps
=================================== ========== ============ ============ ============ ==========

The constraints are not at fault. The flow's SDC leaves ``scan_en`` free, so both the D and the SI arcs are checked, with the same 8 ps and 5% that the scan mode's SDC applies in shift. Pessimism removal is on and gives back a median 24 ps on a same-leaf hop. The session with the fast corner alone reads exactly what the two-corner session reads, because the partition has no generated clock.
The cause is the 20 ps repair margin. It is meant for the routing's loss on functional paths, but on a direct shift hop it is as large as the hop's whole slack, so 2,443 of 4,358 hops fall below it while only 47 miss hold at all.

The chain order adds to it. The chains are stitched after global placement, before any leaf buffer exists, and 2,328 hops (53%) join flops of two different leaf buffers.
All 47 misses and all but 3 of the 811 hops below 15 ps are of that kind. The worst are in ``u_bank5``, from flops on ``clkbuf_leaf_424`` to flops on ``clkbuf_leaf_425``, whose clock arrives at 227.1 ps while the data arrives at 202.2 ps (``read_data[93]`` to ``read_data[92]``, -26.6 ps). No same-leaf hop is below +10 ps, but 924 of them lie between 15 and 20 ps and were buffered too.

Two changes are proposed for the next partition run:

- ``flow/lib/post_cts.tcl`` repairs the shift paths at a smaller margin. Before ``repair_timing_helper`` it sets ``set_false_path -hold -to`` on every ``SI`` pin, repairs as now, removes that exception again with ``unset_path_exceptions -hold``, and runs ``repair_timing -hold -hold_margin 10``. The exception must be gone before the stage writes ``4_cts.sdc``, or later stages would not check shift hold at all. At 10 ps, 263 hops need repair instead of 2,443, which at the present 1.4 buffers a repaired hop is about 370 buffers in place of 3,441, a saving of about 3,000.
- ``stitch_scan_chains`` (``flow/lib/scan.tcl``) orders the flops of a band by leaf buffer, then along the band, and is called again after the tree to restitch the ``SI`` pins before the repair. Had every hop behaved like a same-leaf hop, 1,984 hops instead of 2,443 would have needed repair at the 20 ps margin (about 650 buffers fewer), and with the 10 ps margin above nearly none.

Whether 10 ps is enough for the routed shift paths was not checked. The 20 ps margin was set from the functional paths, where routing took up to 19 ps of hold, and a shift hop between neighbours has almost no wire. The scan mode's hold at sign-off on the next run will tell.

Neither proposal was taken up, because both rebuild the partition from its clock tree. The area was recovered in the ECO stage instead (run angle-i, ``closure.rst``): each hold buffer that drives only SI pins comes out where its hop keeps 15 ps of hold at FF without it, in func and in scan. On angle-h's base that took out 1,309 of 4,150 hold buffers, the stage's hold repair on the scan constraints then found no violation, and sign-off read hold +7.8 ps at FF with 52.86% utilization.
