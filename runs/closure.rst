Closure round: runs angle-g and top-i
=====================================

Run top-h left three misses at the top, and flat timing missed setup by 27.8 ps.
Each was traced to a cause before this round, and every fix below went into one rebuild of both levels.

Causes and fixes
----------------

Setup on ``scan_out[16]`` (-45.1 ps in func, angle_off and mbist).
Top chain 16 ended at a flop of link 0 and reached its pin at the P2-P3 channel through 17 buffers, and the flow's SDC left scan outputs out of setup repair.
The stitch now takes the flops nearest each chain's ``scan_in`` and ``scan_out`` pins as its first and last, and puts an AND with ``test_mode`` (``scan_out_gate_N``) between the last flop and the pin, so the top's chain outputs are held low outside test mode as the partitions' already were.
``check-domains`` asks for exactly one gate after each top chain's last flop and fails on a chain without it (``tests/cases/checks/domains_ungated_chain.v``).
The nearest flops stand at the north end of the P2-P3 channel, 186 um from the pins, because the channel holds no top flop; chain 19 (``clk_reg``) starts and ends at the register port's flops, whose pins sit across ``u_angle2`` from it.

Setup on 18 register endpoints (-8.0 ps).
The same path, ``point_tready`` to ``u_point_unit.u_queue_control.spare_reg[32]``, read +1.7 ps on the ECO's SDC and -8.0 ps on sign-off's func SDC.
The difference is the port budgets' reference: the ECO read the flow's written SDC, which holds the mean clock arrival of the placed tree (543.2 ps), where sign-off measures the routed one (553.0 ps).
The ECO stage now reads the sign-off SDCs themselves after the routed SPEF, in steps: func (design, setup, hold), scan (hold), func again (setup, design), with the nets changed by earlier steps estimated again (``ECO_REPAIR_STEPS``).

Slew (5 pins up to 0.352 ns).
The pins were channel nets from the top area to ``u_angle3`` that the ECO's full reroute made 20 to 43% heavier in wire capacitance than the extraction that its repair had read (``place5692/Y`` 25.4 fF before, 36.4 fF after).
The ECO's design repair now keeps 35% of the slew limit (``ECO_SLEW_MARGIN``).
A trial with resistance-aware global routing inside the ECO ended detailed routing with five shorts against partition obstructions in the channels, so that option stays off there.

Gate simulation from the seed-3 state.
The partition's ``reset_n_reg`` registered ``rst_n`` with no reset of its own, and the top ungates a partition's clock while ``rst_n`` is low, so at the first edge the whole partition took one step from random state (``u_angle1``: a random ``valid_reg`` of ``angle_power`` raised ``power_valid`` in IDLE).
The flop is now the kit's DFFASRHQN with its set on ``rst_n``; release still comes one edge after ``rst_n`` rises.
On the top-h netlists with the fixed RTL the gate simulation passed all 12 tests from seeds 1 to 3 and from all ones (48 runs).
``xprop_check.sh --angle`` starts the partition from all X and fails on 19 unknown handshakes with the old flop.

Flat timing.
Flat timing took the port budgets' reference over all 23,156 registers, 19,056 of them in the copies, which moved it 19.7 ps later at SS than sign-off's; it now measures the top's own registers, and the script fails on a negative slack.
The partition's views carried each output's port net as pin capacitance, which the top counted again (``pk_row[4]`` 10 ps slow at FF, its hold 17 ps better than flat); the views now have none (``runs/flat-timing.rst``).

Results
-------

Run top-i's ECO stage, its own timing check on the sign-off SDCs before and after repair (SS setup, FF hold, slew pins over 0.32 ns at SS):

========= ============= ============= ============ ============ ======= =======
mode      setup before  setup after   hold before  hold after   slew    slew
                                                                before  after
========= ============= ============= ============ ============ ======= =======
func      -37.8 ps      +4.2 ps       +3.8 ps      +1.7 ps      59      21
angle_off +3.4 ps       +4.2 ps       +3.8 ps      +1.7 ps      59      21
scan      +631.6 ps     +626.8 ps     +3.8 ps      +1.7 ps      59      21
========= ============= ============= ============ ============ ======= =======

The worst remaining slew is ``place6527/Y`` at 0.359 ns, and most of the rest are on the ``scan_en`` tree to ``u_point_unit.u_generator`` (0.337 ns).
Run top-i has not been through sign-off.

Run angle-g (the partition rebuilt with the reset flop) failed sign-off on its base database: setup -20.1 ps at SS on ``g_lane[3].u_lane.real_imag_reg[23]`` and four more lane endpoints, hold +4.9 ps at FF, and 18 pins over the slew limit at SS (worst 0.332 ns).
Run angle-f had passed with +3.8 ps on the same RTL less the reset flop, so the difference is the placement of a new run, not a path that the flop created: the recovery check on its set reads +60 ps.
The partition now has an ECO stage like the top's, with the sign-off SDCs and all nets routed afresh, and is to be signed off on it (``signoff/doa_angle.toml``), with the top signed off on views written from it; that stage had not finished when this record was written.

Not run in this round: sign-off of run top-i, the partition's ECO stage to its end, flat timing, scan shift, domains and channels on run top-i, and the power-cycle simulation of the final netlists.

Second round: runs angle-h and top-j
------------------------------------

Both levels were rebuilt from an empty build folder on a new machine, with 8 threads for the partition to its views and 7 for every stage after that.
Their base databases repeat angle-g and top-i: the partition's base read setup -20.09 ps at SS on ``g_lane[3].u_lane.real_imag_reg[23]`` and 17 slew pins, and the top's ECO stage started from -37.8 ps, as before.

Slew on the scan_en and test_mode trees.
Design repair leaves a net alone while case analysis holds it, and every sign-off SDC holds ``scan_en`` and ``test_mode`` (0 in func, 1 in scan), so in every mode the ECO stage left both trees at the routed slew.
Its design repair now lifts the case analysis from the ports listed in ``ECO_DESIGN_FREE_PORTS`` and reads the mode again afterwards.
On angle-h it found 94 slew violations on those trees and inserted 111 buffers in 90 nets.

Setup on the partition's lane registers.
The worst path runs from ``g_lane[3].u_lane.sample_reg[3]`` through 25 SLVT gates, clocked at 315.8 ps, to ``real_imag_reg[23]``, clocked at 274.2 ps, so the tree gives it 41.6 ps less than a period (15.5 ps back by pessimism removal).
With every gate already SLVT, the ECO's repair alone reached -4.1 to -5.1 ps in two trials, because it may not resize a scan flop.
The partition's ECO stage now runs ``flow/doa_angle/eco_pre_repair.tcl`` first: the 13 flops at both ends of the paths under 5 ps take their SLVT twin (-20.1 to -17.1 ps), and the five endpoints under 5 ps get one or two BUFx4 in front of their clock pin (useful skew), since each had 490 ps or more on the paths that start at it and 190 ps or more of hold on its data.
That gave +5.2 ps before repair, and the repair then added 10 hold buffers.

Congestion in the ECO's incremental global route.
The first ECO trial on angle-h stopped with GRT-0116 at the end of the incremental global route, with 15% of the routing resources in use over all layers. The stage now lets that route end congested (``ECO_ALLOW_CONGESTION``) and still fails on any violation left after detailed routing, which ended clean.

Partition ECO stage of run angle-h, its own check on the sign-off SDCs (SS setup, FF hold, pins over 0.32 ns at SS):

====== ============ ============ =========== =========== ====== ======
mode   setup before setup after  hold before hold after  slew   slew
                                                         before after
====== ============ ============ =========== =========== ====== ======
func   -20.09 ps    +4.71 ps     +5.69 ps    +8.22 ps    17     0
scan   met          met          +5.69 ps    +8.22 ps    17     0
====== ============ ============ =========== =========== ====== ======

Run angle-h's ECO database passed sign-off (SIGNOFF PASS, 28 checks): setup +4.7 ps at SS, hold +8.2 ps at FF, drop 0.38% on VDD, gate simulation of the synthesis and final netlists from all four initial states, 27 of 30 mutants caught.
The routed floorplan check reads 53.1% utilization, over the 53% limit, and already did on the base database before its ECO stage, so that stays open (``signoff/pending``).

Top ECO stage of run top-j, its own check on the sign-off SDCs (SS setup, FF hold, pins over 0.32 ns at SS). With the case analysis lifted, its first design repair found 350 slew violations and inserted 254 buffers in 230 nets:

========= ============ ============ =========== =========== ====== ======
mode      setup before setup after  hold before hold after  slew   slew
                                                            before after
========= ============ ============ =========== =========== ====== ======
func      -37.81 ps    +3.29 ps     +3.77 ps    -0.60 ps    59     1
angle_off +3.37 ps     +3.29 ps     +3.77 ps    -0.60 ps    59     1
========= ============ ============ =========== =========== ====== ======

Two misses are left, both made after the repair had read the layout.
The hold miss is on the port register ``u_input.beat_data[51]`` (-0.60 ps at FF, the next four at +0.3 to +1.7 ps), whose input path was routed afresh after a hold repair with 8 ps of margin.
The slew miss is ``feed_tree_58_4/A`` (0.343 ns), on a feed that the channel feed step adds after the repair, so no design repair has read it.
Both point to a second repair round on the ECO stage's own routed database, with design repair after the feeds; that round has not been run.

A sign-off run of top-j was started after its ECO stage. Before it ended, its lvs check had failed because the top's GDS merges the partition's base GDS while sign-off compares the partition of its ECO stage (``signoff/pending``).
On the same database ``make mbist-sim`` passed (44 of 44 macros, and 43 of 44 with the stuck bit in ``u_angle2.u_bank5``) and the SLVT share of the top's final netlist is 4.21%.
``make flat-timing`` on both ECO databases read setup +3.5 ps and hold +21.4 ps at SS, setup +195.1 ps and hold +0.2 ps at FF, once ``scripts/flat_timing.tcl`` kept the kit's ``all_registers`` in the sta namespace (moved out of it, the command lost its helpers and the script stopped).
``make pictures`` failed on the run name, because the picture's font has no letter J.

Not run in this round by the time of this record: sign-off of run top-j to its end, scan shift, domains and channels on top-j, the power-cycle simulation on the final netlists, the hand-off views, and one ``make signoff`` from a clean checkout.

Third round: runs angle-i and top-k
-----------------------------------

Both are ECO stages only: angle-i repeats the partition's ECO stage on angle-h's base database, and top-k the top's on top-j's, each with the fixes below.
The base databases, and so the flow's stamps up to each level's final stage, are those of angle-h and top-j.

Clock nets routed afresh by the ECO stage.
Flat timing and the top's ECO check both read top-j's least hold on the cube input's port registers, worst ``u_input.beat_data[51]``.
Its path read in a scratch session at FF on the func constraints, before and after top-j's ECO stage: the data arrived 1.0 ps later after it (363.10 against 362.07 ps), but the register's clock 8.7 ps later (349.29 against 340.61 ps), because the leaf net from ``clkbuf_5_23_0_clk_core_regs`` to ``clkbuf_leaf_312_clk_core_regs`` had been routed again (19.6 ps of wire delay before, 25.8 after, its slew 65 to 81 ps).
The ECO stage removed the wires of every net, clock nets included, to escape DRT-1231.
It now keeps the wires of the clock nets that it has not touched (465 of them at the top, 552 clock nets in the partition).

The partition's GDS in the top's ECO stage.
The top's ECO stage is now a flow variant of its own (``FLOW_VARIANT=eco``) whose partition views, LEF and GDS are those of the partition's ECO stage, so its repair, its final report and its merged GDS read the partition that sign-off compares; the stage now follows the partition's ECO stage in make.
The ECO's check of the source database is kept only while the hashes of that database, its constraints and every library that it reads are unchanged, since the top's database stays the same while the partition's views change.

The slew miss ``feed_tree_58_4/A``.
It is not a feed of the ECO stage, as first read (that step fed no net in top-j), but one of the feeds made after the clock tree, ``feed_tree_58``, whose first repeater drives 180 um to the fourth since the flow's repair took the two between it out.
The ECO's design repair read the net on top-j's routed extraction; the ECO's new route of that wire was much longer.

The port registers' hold margin.
The top's ECO stage now keeps 10 ps of hold (``ECO_HOLD_MARGIN``), against 8 before.

Partition utilization.
The routed floorplan check read 53.1% on angle-h. Of its 4,150 hold buffers (BUFx2, 303 um2), 2,262 drive only the SI pins of chain flops.
The partition's ECO stage now takes out each of those whose SI pins would keep 15 ps of hold or more at FF without it, in both func and scan (8 ps of hold uncertainty in each), before its repairs; the scan step's hold repair then restores any hop under its 8 ps margin.
On angle-h's base database it took out 1,309 of them.
The first attempt, with ``remove_buffers``, stopped the stage with GRT-0703 (no route segment at a pin position) while the incremental global route merged the two nets' routes, so the stage now moves the SI pins to the buffer's input net and deletes the buffer and its output net in the database.

Partition ECO stage of run angle-i (7 threads), its own check on the sign-off SDCs (SS setup, FF hold, pins over 0.32 ns at SS).
The stage's log was overwritten by a restart of the stage that was stopped at once; the figures below come from its check files, and the counts of its steps from the log as it was read during the run.
After the 1,309 buffers came out, the pre-repair again made 13 flops SLVT and delayed the clocks of 5 lane endpoints, design repair found 94 slew violations and inserted 111 buffers in 90 nets, and hold repair on func inserted 11 hold buffers for 9 endpoints; hold repair on scan found no violation:

====== ============ ============ =========== =========== ====== ======
mode   setup before setup after  hold before hold after  slew   slew
                                                         before after
====== ============ ============ =========== =========== ====== ======
func   -20.09 ps    +4.31 ps     +5.69 ps    +8.19 ps    17     0
scan   met          met          +5.69 ps    +8.19 ps    17     0
====== ============ ============ =========== =========== ====== ======

Run angle-i's ECO database passed sign-off (``signoff run signoff/doa_angle.toml --record``, 7 threads, 28 passed): setup +4.3 ps at SS, hold +7.8 ps at FF, drop 0.38% on VDD, power 46.2 mW on the dense-scene frame, utilization 52.86%, 27 of 30 mutants and 19 of 20 in control caught, 98.9% of lines and 98.1% of branches.
Its final netlist holds 2,842 hold buffers, against 4,150 in angle-h's.
The routed floorplan check (``make check-floorplan-routed``) reads 52.9% utilization of the 32,979 um2 core and passes.
The power and drop rest on the fakeram macros' typical-only views and specified figures, so they are estimates.
``make scan-shift-angle`` shifted all four chains of angle-i clean (4,753 scan flops; 442, 973, 414 and 381 buffers on the chains, against 660, 1,228, 741 and 812 on angle-f) and rejected both of its negative inputs, and the SLVT share of its final netlist is 15.1% (``scripts/check_slvt.py``).

A trial of the top's ECO stage before angle-i was ready (top-j's base, angle-h's ECO views, 8 threads, clock nets kept, hold margin 10 ps, setup margin 5 ps, slew margin 35%) ended at setup +0.39 ps at SS (``u_input.row_count[7]``; the repair had left +8.5 ps on its estimate), hold +6.61 ps at FF and one pin over the slew limit, ``place6370/Y`` at 0.358 ns (a BUFx3 driving ``det_mask[5]`` of ``u_angle2`` and ``u_angle3`` 218 um along the horizontal channel, 0.222 ns on the placement estimate).
The hold of the port registers held with the clock nets kept (the worst, ``u_input.beat_data[66]``, at +6.61 ps), so the top's ECO stage took a setup margin of 12 ps and a slew margin of 50% for the next run.

Run top-k (8 threads) did not work.
With 50% of the slew limit kept, its first design repair found 897 violations and inserted 1,068 buffers in 621 nets (254 in 230 nets at 35%), and 1,848 cells were new, resized or moved.
The incremental global route then spent about 40 minutes in FastRoute's maze routing (read from a stack sample of the running process: ``mazeRouteMSMD`` under ``GlobalRouter::updateDirtyRoutes``), and detailed routing ended clean, but the new routes detoured along the horizontal channel.
Its own check after the stage read setup -1,862 ps at SS (``link[0].u_link.cw_data[115]``), 311 setup endpoints, 123 slew pins and 67 capacitance pins; the worst net, ``net6894`` from ``place6896`` to two NAND2 gates 123 um away, carried 146 fF of wire and 4.8 ns of slew at SS.
The stage's before-and-after table (func): setup -36.44 to -1,862.39 ps, hold at FF +3.77 to +2.71 ps, slew pins 57 to 123.
The slew margin went back to 35% (``flow/doa_top/config.mk`` says why), and run top-l repeats the stage with the other fixes, with 14 threads.

Run top-l (14 threads) repeats the stage on top-j's base with the partition's angle-i views, the clock nets kept, a slew margin of 35%, a hold margin of 10 ps and a setup margin of 12 ps.
Its first design repair found 341 slew violations and inserted 257 buffers in 226 nets, hold repair on func inserted 73 hold buffers, 835 cells were new, resized or moved, and detailed routing ended clean. The ECO stage's own check on the sign-off SDCs (SS setup, FF hold, pins over 0.32 ns at SS):

========= ============ ============ =========== =========== ====== ======
mode      setup before setup after  hold before hold after  slew   slew
                                                            before after
========= ============ ============ =========== =========== ====== ======
func      -36.44 ps    +15.94 ps    +3.77 ps    +6.70 ps    57     0
angle_off +3.37 ps     +15.94 ps    +3.77 ps    +6.70 ps    57     0
scan      met          met          +3.77 ps    +0.70 ps    57     0
========= ============ ============ =========== =========== ====== ======

The worst setup endpoint after the stage is the port ``pwr_ang_req`` (+15.94 ps), the worst functional hold ``u_input.beat_valid`` (+6.70 ps); in scan, hold at FF ends at +0.70 ps, under the 10 ps that the repair kept, because the shift paths were routed afresh after it.
The setup before the stage reads -36.44 ps here against -37.81 ps in top-j's stage, because the partition's views are now those of its ECO stage.

Run angle-i was made before ``flow/lib/eco.tcl`` took its setup margin from ``ECO_SETUP_MARGIN``; that change keeps the old 5 ps as the default, so the partition's ECO stamp was renewed without running the stage again (the stage's thread count, 7, is unchanged). A clean build runs it again.

Own checks on the ECO databases of angle-i and top-l:

- ``make flat-timing``: setup +4.3 ps and hold +23.7 ps at SS, setup +193.5 ps and hold +7.5 ps at FF (hold at FF read +0.2 ps on top-j, whose port registers' clock net the ECO stage had routed again).
- ``make check-domains``: 73 of 73 output bits of each copy drive exactly one clamp (292 of 292); its negative inputs fail.
- ``make check-channels``: 11.976, 12.000 and 11.964 um; its negative input fails.
- ``make mbist-sim``: 44 of 44 macros pass, and with the stuck bit planted in ``u_angle2.u_bank5`` 43 pass and that one fails.

Sign-off of run top-l was started twice side by side, as a part run (``--only timing,lvs,routing,placement,grid,macros``, 6 threads, ``build/signoff/doa_top.partial``) and a whole run with ``--record``; the whole run was stopped before it ended, to land this work, and has no result.
The part run's verdict was::

    SIGNOFF FAIL doa_top (not signed off): 6 passed; failed: macros, routing, parasitics, slack, clocks; open: lvs, electrical
    setup_slack_ns=0.01584 hold_slack_ns=0.000767

Every slack item passed (setup +15.8 ps at SS, hold +0.8 ps at FF in scan); the one failing item of ``slack`` is that nothing failed under the pending row ``doa_top:slack``, which was removed.
The timing was read with ``clk_core`` partly without parasitics (below).
New misses, each now a pending row, none yet traced to its cause:

- ``routing``, ``parasitics``, ``lvs``: ``clk_core`` is open between its port on M4 at 286.700, 201.074 um and ``gate_clk_3_0/A``, the first repeater of a clock gate's feed. The ECO stage keeps the wires of untouched clock nets since this round, so that change is the first suspect.
- ``macros``: 12 differences between the partition's ECO LEF and the base LEF that the top's database holds, on the threshold-voltage implant layers among others, since the partition's ECO stage swaps cells between VT flavours.
- ``clocks``: clock slew at TT 61.5 ps against 60 ps on ``u_reg_port.address_pin_reg[6]/CLK`` (4 of 4,218 clock pins).
- ``electrical``: ``port_buffers``, 7 ports with no buffer between them and logic, ``scan_out[12]`` to ``scan_out[16]`` and 2 more.
- ``make scan-shift-top`` (``SCAN_TOP_ODB`` the ECO database of top-l): all 20 chains shift clean, 16 in the four copies and 4 at the top (1,363, 1,364, 1,364 and 119 flops), 23,222 scan flops on chains and none off them; its two negative inputs had not ended when this was committed.

Fourth round: run top-m
-----------------------

Run top-m repeats the top's ECO stage on top-j's base database with angle-i's views (14 threads, slew margin 35%, hold margin 10 ps, setup margin 12 ps), with a fix for each miss of top-l's sign-off part run.
Each miss was read in the databases before the run:

- ``clk_core`` open. In top-j's base database the net runs on M6 at y = 201.104 um from 282.636 to 286.620 um and drops through M5 and a VIA45 onto the port's M4 pin at 286.620, 201.074 um. In top-l's ECO database, where no cell on the net had changed and the wire had been kept, M6 ends at 284.940 um above the clock gates' feeds and nothing reaches the port; the wire to ``delaybuf_0_clk_core`` had moved too (y 201.033 to 200.997 um), so the detailed route had reworked the kept wire. The net's global route in that database does cover the port's gcell on M4, M5 and M6, so the route was available and the detailed router left the branch out. The open is between the port and the rest of the net; ``gate_clk_3_0/A`` is the pin that sign-off named beside it. Fix: the wires of clock nets that start at a port (``clk_core``, ``clk_reg``) are removed before the detailed route and routed afresh from their global routes, as every signal net is; such a net is common to every register behind it, so no skew moves (``flow/doa_top/eco_post_repair.tcl``).
- ``lef/doa_angle``. The 12 differences are the bottom edges of all 12 obstructions (LVTN, LVTP, RVTN, RVTP, SLVTN, SLVTP, M1 to M6): 0.031 um in the base abstract, 0.211 um in the ECO abstract, whose stage took out the shapes that reached lower. The earlier reading (moved VT implant shapes from swaps between flavours) was wrong. Fix: the top's ECO stage reads the partition's ECO abstract as a library of its own, the four copies take its master, and the base abstract's library is removed from the database (``flow/doa_top/eco_pre_repair.tcl``, ``eco_post_repair.tcl``).
- ``port_buffers``. The seven ports are ``scan_out[12]`` to ``scan_out[18]``: the first four end in the AND gates of link 3's scan clamp, 95 um from their pins at the south edge, the other three in the gates ``scan_out_gate_16`` to ``_18`` that hold the top's own chains low outside test mode. Fix: every output port whose driver is not a buffer gets a BUFx2 beside its pin before the repair.
- Clock slew at TT. ``clknet_4_7__leaf_clk_reg`` runs from its BUFx12 at (187, 100) um to four flops of the register port and its reset synchronizer at (188 to 190, 3 to 9) um, with 16.7 fF of wire: 61.5 ps at TT (read in a scratch session on sign-off's TT extraction). ``clknet_4_6__leaf_clk_reg`` (97 um) was just under. Fix: a leaf net whose registers lie more than 80 um from its buffer gets a BUFx12 halfway, which drives those registers; here the two nets, four registers each.

The stage's own check on the sign-off SDCs (SS setup, FF hold, pins over 0.32 ns at SS):

========= ============ ============ =========== =========== ====== ======
mode      setup before setup after  hold before hold after  slew   slew
                                                            before after
========= ============ ============ =========== =========== ====== ======
func      -36.44 ps    +15.27 ps    +3.77 ps    +9.04 ps    57     0
angle_off +3.37 ps     +15.27 ps    +3.77 ps    +9.04 ps    57     0
scan      met          met          +3.77 ps    +6.20 ps    57     0
========= ============ ============ =========== =========== ====== ======

863 cells were new, resized or moved, the detailed route ended with no violation, and ``clk_core`` now reaches its port (M6 to 286.620 um, VIA56 and VIA45 onto the pin, read from the stage's DEF).
The stage's GDS merge first stopped: the abstract's run-time copy lay in the results folder, whose LEF files KLayout reads with the DEF, so it found ``doa_angle`` twice. The copy now lies beside the flow variables; top-m's GDS was merged again by hand (``do-gds``) with the copy moved, and the stage's stamp was renewed without running the stage again, since its database does not depend on where the copy lies. A clean build runs the stage again.

Sign-off of run top-m (``signoff run signoff/doa_top.toml --record``, 7 threads, every pending row of ``doa_top`` removed before it started)::

    SIGNOFF PASS doa_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +13.5 ps at SS (func, angle_off and mbist), hold +6.8 ps at FF (scan; +9.0 ps in func), clock slew at TT at most 53.8 ps (``u_point_unit.u_generator.field_reg[1][16]``), port skew of ``clk_core`` 30.4 ps at SS against 45.45 ps, no pin over the slew or capacitance limits, every port buffered, DRC clean (258 rules), LVS clean, ``lef/doa_angle`` with no difference, drop 1.40% on VDD, 1.15% on VDD_ANG and 1.26% on VSS, power 205.1 mW on the dense-scene frame at TT (191.1 mW of it the macros' specified figures: an estimate), 28 of 30 mutants and 17 of 20 in control caught, 99.5% of lines and 99.2% of branches, gate simulation 24 of 24.
Each miss of top-l, before and after:

============================== ============================================= =========================
item                           top-l (part run)                              top-m
============================== ============================================= =========================
routing opens                  1 (``clk_core``)                              0
parasitics                     ``clk_core`` partly annotated                 every net annotated
lvs                            the same open                                 clean
macros ``lef/doa_angle``       12 differences                                0
clocks slew at TT              61.5 ps, 4 of 4,218 pins over                 53.8 ps, 0 over
electrical ``port_buffers``    7 ports without a buffer                      0
setup at SS, hold at FF        +15.8 ps, +0.8 ps (scan)                      +13.5 ps, +6.8 ps (scan)
============================== ============================================= =========================

``signoff run --release`` on the same databases: ``SIGNOFF PASS doa_angle: 29 passed`` (angle-i, 3 threads) and ``SIGNOFF PASS doa_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults`` (top-m, 6 threads).

Own checks on the ECO databases of angle-i and top-m:

- ``make flat-timing``: setup +4.3 ps and hold +23.2 ps at SS, setup +194.1 ps and hold +9.0 ps at FF.
- ``make check-domains``: 73 of 73 output bits of each copy drive exactly one clamp (292 of 292); its negative inputs fail.
- ``make check-channels``: 11.976, 12.000 and 11.964 um; its negative input fails.
- ``make scan-shift-top``: all 20 chains shift clean (16 in the copies, 4 at the top with 1,363, 1,364, 1,364 and 119 flops), 23,222 scan flops on chains; both negative inputs rejected.
- ``scripts/check_slvt.py``: 4.23% SLVT at the top (27,464 cells: 19,122 RVT, 7,181 LVT, 1,161 SLVT).
- ``make mbist-sim``: 44 of 44 macros pass; with the stuck bit planted in ``u_angle2.u_bank5`` 43 pass and that one fails.
- ``make views-top``: every view written (``views.rst``).
- ``make ir-maps``: the maps in runs/ were drawn from top-m's and angle-i's sign-off runs, and were drawn again from run clean-a's (``clean-run.rst``), whose figures are the same.
- ``make power-cycle``: failed first on the final netlists, from a bench fault (the power-up forces were not released); with the releases in static processes it passes (4,014 top flops watched, 52 points in 4 frames) and both negative inputs fail (``power-cycle.rst``).

No ``make signoff`` from a clean checkout was run: the closure runs rebuilt the levels stage by stage, and both levels' ECO stages were rerun on databases built at commit 59a1b78.
Run clean-a, one ``make signoff`` from a clean checkout at commit 3649e4b, rebuilt both levels and built the same files as angle-i and top-m byte for byte at every stage (``clean-run.rst``).
