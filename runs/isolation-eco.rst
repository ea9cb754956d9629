Isolation ECO: runs iso-a to iso-f
==================================

Release 1.0's synthesis merged the four links' ``isolate_q`` registers into ``link[0].u_link.isolate_q``.
Its QN drove all 292 clamp enables through 30 repeaters, and one test-mode gate (``_32805_``, beside the ``test_mode`` pin at the bottom edge) drove the 16 chain-output clamps of all four links through 15 more repeaters around the L.
Release 1.1 gives each link its own register and gate, as a functional ECO on release 1.0's final top database (``make eco-iso``).
Run iso-f, the stage at commit f95d9ba, routed clean and its database passes the sign-off command (``SIGNOFF PASS doa_top-iso``) and every own check; release 1.1 waits for its clean run.

RTL patch and synthesis
-----------------------

``eco/link_isolation.patch`` puts a keep attribute on each link's ``always_ff`` block.
``make synth-iso`` applies it to a copy of the RTL, synthesizes the copy with the top's settings and compares the netlist with release 1.0's (``scripts/compare_synth.py``)::

                           release 1.0   patched
    cells                     23438    23375
    registers                  4222     4225
    buffers                    1761     1742
    inverters                  2261     2243
    unnamed registers            14       14
    registers added: link[1].u_link.isolate_q, link[2].u_link.isolate_q, link[3].u_link.isolate_q
    registers removed: none

The four registers come out as ``$_DFF_P_`` with the reset in their D logic, where release 1.0's merged register is ``$_SDFF_PN1_``.
The other 63 cells of difference are ABC's mapping of unchanged logic.
The comparison fails, as it must, on release 1.0's netlist against itself.
This netlist is the ECO configuration's ``files.synth``.

The ECO stage
-------------

``flow/doa_top/eco_isolation.tcl`` reads release 1.0's final database, SDC and SPEF and writes ``6_1_fill`` of FLOW_VARIANT iso.

1. It finds link 0's register, its D net (``_07321_``) and the tree behind its QN, and fails unless every path of the tree ends on a clamp enable through repeaters and exactly one test-mode gate.
2. Each new register, the same non-scan DFFHQNx3 under link 0's name with its own link index, takes a run of fill cells at the link's clamp nearest the centroid of its 69 output clamps. Only that fill is removed, and no legalizer runs over the design.
3. A tree cost decides which link each repeater of the old tree serves. A clamp of another link on a repeater's output costs one move, and a repeater that serves another link than its driver costs a new connection (3) plus one for each 50 um from that link's register. ``place7080`` (43 clamps and ``place7079``) goes to link 1, ``place7078`` (57) to link 2 and ``place7083`` (68 through its branches) to link 3, and link 0 keeps ``place7077`` with its branch. The 26 clamps left on a net of another link move to the nearest net of their own link's tree.
4. The isolation request reaches the new registers along the channels through BUFx4 feeds every 60 um (two for links 1 and 2, which share them, four for link 3).
5. Each new register is clocked from the clk_core register-tree leaf whose driver stands nearest (2.5, 3.2 and 15.1 um away).
6. Each link gets an AND2x2 test-mode gate beside its register, fed from the nearest net of the ``test_mode`` tree, which drives the link's four chain-output clamps. The shared gate and the 18 repeaters that then drive nothing are removed.
7. Slew and capacitance of the touched nets are checked in every mode, on the placement estimate for those nets and release 1.0's SPEF for the rest, and a driver that misses is sized up.
8. The wires of the touched nets and of the clock nets from a port are removed, and the incremental global route routes them; any other net that it strips of its wire is listed and routed too. The stage writes that database, and the detailed route runs on it in a process of its own (``flow/doa_top/iso_route.tcl``), which repairs antennas and fills. On DRT-1231 the route process names the pins and exits; the stage removes the wires of those pins' nets and starts a fresh process.
9. The stage's own check extracts the result, times it in every mode, and fails on an unrouted net and on a hold miss at FF in scan.

Findings on the way
-------------------

In a trial before run iso-a, setup at the estimate read -44.9 ps in func where release 1.0 reads +15.3 ps.
The INVx1 that drove link 0's D now drove three more registers up to 237 um away, and the first trial read the new nets with no parasitics at all, because STA drops the backslashes that odb keeps in escaped names and the nets were not found.
Sized to INVx2, the inverter still gave the farthest D a slew 292 ps over the limit.
The feeds of step 4 took setup back to +15.2 ps at SS.

After angle_off had been read, the clamp enables stayed at case 0 in every later mode, and no path left an isolation register.
Each mode now lifts the cases that any mode sets before its SDC is read.

Insertion delay in func (stage log of iso-b; run iso-f gives the same figures)::

                                          SS (ps)   FF (ps)
    link[0].u_link.isolate_q               557.4     327.5
    link[1].u_link.isolate_q               572.4     343.0
    link[2].u_link.isolate_q               573.1     343.2
    link[3].u_link.isolate_q               585.4     349.2
    u_sequencer.isolate_reg                548.1     321.6

Routing
-------

The first detailed route stops after ten minutes with DRT-1231 on ``u_point_unit.u_queue_control.head_reg[23]$_DFFE_PP_/SE``, a flop that the ECO does not touch, and routes clean of it once the wire of its scan-enable net (``net7153``) is removed, as in run top-h.
In runs iso-a to iso-c the stage removed that wire and called the detailed route again in the same process, and every such route ended with the same 108 violations:

======= ==================================================================== ============================================
run     route                                                                result
======= ==================================================================== ============================================
iso-a   31 touched nets, the port clock nets and the DRT-1231 net, 64        108 violations (49 shorts on M3), then the
        iterations                                                           antenna loop stopped on a Tcl error
iso-b   as iso-a, 24 iterations, then twice the 50 nets that the violation   108 violations after each round, the same
        report names, 64 iterations                                          nets in the same places
iso-c   as iso-a, 8 iterations (108 left), then every signal net with a      stopped in its first iteration (5,687
        pin within 10 um of a violation, clock nets aside: 8,685 nets        violations after iteration 0, 2,888 at 60%
                                                                             of iteration 1)
iso-d   as iso-a, 8 iterations, then the database written and the stage      108 violations; none of them is in the
        stopped                                                              written database
iso-e   the global route of iso-d written with ``net7153``'s wire removed,   0 violations after 5 iterations (505 after
        and the detailed route run on it in a fresh process, 12 threads      iteration 0, 33 after iteration 1)
======= ==================================================================== ============================================

The violations looked like a full channel: each lay between a rerouted net and an untouched neighbour on the same track, at intervals of about 4 um, for example::

    Short  net7078 / feed_tree_21_net_5   M3 at x 184.356, y 155.6 to 187.5
    Short  net7246 / _03355_              M3 at x 186.084, y 163.6 to 195.5

The intervals are the 7-gcell windows of the router's first pass (7 x 0.57 um), and from iteration 4 on every iteration took no time at all, so no window found a net that it could rip up.
Run iso-d wrote its database after the route, and at none of the 108 places do both nets have a shape in it (``net7078`` runs on the track at x 184.284 um, two pitches from ``feed_tree_21_net_5``, from y 152.0 to 189.5 um without a break).
The violations are left over from the pass that DRT-1231 stopped: the router keeps its own copy of the design between two calls in one process, and the stopped pass's wires stay in that copy without belonging to any net that a later pass can reroute.
This record's earlier reading, that the incremental global route put both nets of each pair into a channel column without a free track, was wrong, and the 10 um window of run iso-c treated a cause that was not there.
Run iso-e routed the same nets from the same global route in a fresh process and ended clean.

The stage now writes the globally routed database and runs the detailed route in a process of its own (``flow/doa_top/iso_route.tcl``).
On DRT-1231 that process names the pins and exits, the stage removes the wires of those pins' nets and starts a fresh process, at most three times.
The incremental global route removed the wires of two nets whose pins did not change (``net7075`` and ``net7246``, repeater nets of the enable tree); the stage now lists every net without a wire after the global route, so the nets routed again are counted in full.
In run iso-e the wires of 48 nets differ from release 1.0's: the 29 whose pins changed or that start at a clock port, ``net7153``, ``net7075``, ``net7246`` and 16 neighbours that the router's search and repair reworked where a violation named them.
In run iso-a the antenna loop after the route stopped with ``wrong # args: should be "while test command"``, which was not traced; the stage now prints the error's stack if ``repair_antennas`` fails.

Run iso-f
---------

Run iso-f is ``make eco-iso`` at commit f95d9ba, 12 threads, on the build that holds release 1.0's databases (stamps equal to run clean-a's), from 08:05 to 09:11 UTC.

- Edits: 13 cells added (3 registers, 4 gates, 6 BUFx4 feeds), 19 removed (the shared gate and 18 repeaters), none resized, none moved; 29 fill cells made room for the new cells, and the route process filled the gaps again.
- Route: 29 nets lost their wires, and the incremental global route stripped ``net7075`` and ``net7246`` too. The first route process stopped on DRT-1231 at ``head_reg[23]/SE`` after ten minutes; with ``net7153``'s wire removed, the second ended clean after five iterations (505, 33, 33, 1, 1, 0 violations) with no antenna violation.
- The stage's own check on its own extraction: setup +15.3 ps at SS and hold +9.1 ps at FF in func, angle_off and mbist; in scan, hold +4.4 ps at FF (``iso_hold: PASS``); no slew or capacitance miss and no unrouted net.
- ``make iso-wire-diff``: the wires of 46 nets differ from release 1.0's (34 changed, 12 new), and 18 nets went with the removed cells. Beyond the 32 nets that the stage routed, the router's search and repair reworked 14 neighbours, among them clock nets by the port (``clknet_0_clk_core_regs``, ``clknet_0_clk_reg``, ``clknet_1_0_0_clk_core_regs`` and seven ``delaynet_*_clk_core``), which the sign-off timing below includes. The command's frozen check counts 66 nets rerouted.

Sign-off
~~~~~~~~

``signoff run signoff/doa_top_iso.toml --record -j 8`` on run iso-f's database, 09:12 to 10:30 UTC: ``SIGNOFF PASS doa_top-iso: 30 passed; not applicable: antenna, rebuilt, faults, record``.
Among them: frozen (pins, pin order, outline, placement and clock tree unchanged but for the 19 removed cells and the 3 new clock sinks), goals (13 added, 19 removed, 0 resized, 0 moved), equiv (4,225 of 4,225 registers' next states and 101 of 101 outputs proved equal to the patched synthesis netlist), routing (0 of 27,820 signal nets open, no short), DRC (258 rules) and LVS clean, levels (the partition's release run reads PASS), 29 of 30 mutants and 17 of 20 in control, 99.5% of lines and 99.2% of branches.
The partition is unchanged; its release 1.0 databases, views and sign-off stand.

A trial of the release run, ``signoff run signoff/doa_top_iso.toml --release -j 4`` on the same database after that record (12:38 to 14:42 UTC on 2026-12-26, 125 min; drc ended last, at 7,473 s): ``SIGNOFF PASS doa_top-iso: 31 passed; not applicable: antenna, rebuilt, faults``, lock among them and record's 18 figures equal to iso-f's row.
It is a trial only: the recorded release run is to be made on the clean run's database.

Before and after (release 1.0 from run clean-a's sign-off report, the ECO from this one; ``scripts/iso_table.py``)::

    ================== ========= ========= =====
    figure               release       ECO unit 
    ================== ========= ========= =====
    cells added                -        13      
    cells removed              -        19      
    cells resized              -         0      
    cells moved                -         0      
    nets rerouted              -        66      
    setup func SS          +13.5     +15.4 ps   
    setup func TT         +131.2    +130.2 ps   
    setup func FF         +194.2    +194.4 ps   
    hold func SS           +23.2     +23.2 ps   
    hold func TT           +15.7     +15.7 ps   
    hold func FF            +9.0      +9.1 ps   
    setup angle_off SS     +13.5     +15.4 ps   
    setup angle_off TT    +131.2    +130.2 ps   
    setup angle_off FF    +194.2    +194.4 ps   
    hold angle_off SS      +23.2     +23.2 ps   
    hold angle_off TT      +15.7     +15.7 ps   
    hold angle_off FF       +9.0      +9.1 ps   
    setup scan SS         +624.3    +624.3 ps   
    setup scan TT         +709.4    +709.3 ps   
    setup scan FF         +757.2    +757.2 ps   
    hold scan SS           +23.2     +23.2 ps   
    hold scan TT           +15.7     +15.7 ps   
    hold scan FF            +6.8      +5.0 ps   
    setup mbist SS         +13.5     +15.4 ps   
    setup mbist TT        +131.2    +130.2 ps   
    setup mbist FF        +194.2    +194.4 ps   
    hold mbist SS          +23.2     +23.2 ps   
    hold mbist TT          +15.7     +15.7 ps   
    hold mbist FF           +9.0      +9.1 ps   
    clock slew at TT        53.8      53.8 ps   
    power                205.149   205.155 mW   
    drop VDD                1.40      1.39 %    
    drop VDD_ANG            1.15      1.15 %    
    drop VSS                1.26      1.26 %    
    placed cells           27464     27458      
    wire length           302409    301966 um   
    ================== ========= ========= =====

Hold in scan at FF is the one figure that moved by more than a picosecond: +6.8 to +5.0 ps, on the partition chains' path through the scan clamps, against +4.4 ps at the stage's own check.
The figures that involve the fakeram macros (power, drop) rest on their typical-only views and are estimates.

Own checks on the ECO database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each run on run iso-f's database through the ``signoff-*`` part of ``make signoff`` that runs it, between 09:13 and 11:24 UTC (memory BIST and power cycle run again after the stamp race described under Clean run clean-b):

- ``check-domains``: PASS. Each partition's 73 enables come from its own ``link[k].u_link.isolate_q``, 69 without a gate and 4 through ``link[k].u_link.u_scan_clamp.enable_gate``. Release 1.0's final netlist fails the same rule (``FAIL u_angle1: ... clamp enables reach the register link[0].u_link.isolate_q``), and so do the reduced negatives.
- ``scan-shift-top``: PASS, 23,222 scan flops on 20 chains, none off them; the top has 11 flops without scan where release 1.0 has 8, the three new isolation registers (finding E1), and each partition 1 as before.
- ``check-channels``: 11.976, 12.000 and 11.964 um, and the moved-partition negative fails.
- ``flat-timing`` (the partition's release 1.0 databases): setup +4.3 ps and hold +23.2 ps at SS, setup +194.3 ps and hold +9.1 ps at FF.
- SLVT share of the top: 4.23% (at most 32%).
- ``mbist-sim`` on the ECO's final netlist: 44 of 44 macros pass, and the stuck-bit run fails ``u_angle2.u_bank5.g_macro.macro`` only.
- ``power-cycle`` on the ECO's final netlist: PASS, 292 clamp outputs held at 0 through the rail-off window (12,837.8 to 32,643.1 ns), 52 points of 4 frames checked (4,135 s); the early-release negative fails with 1,398 errors and the open-clamp negative with the named clamp's output x.
- ``isolation-reach``, the Manhattan distance between cell origins from each register to its farthest clamp: release 1.0's single register reaches 126.1, 123.4, 117.7 and 272.2 um into links 0 to 3; after the ECO each link's own register reaches 126.1, 131.8, 132.6 and 131.5 um.
- Drop maps (``make ir-maps IR_TOP_RUN_NAME=ISO-F``): VDD 1.39%, VDD_ANG 1.14%, VSS 1.26% (estimates), committed as ``iso_doa_top_ir_*.png``.

Before the route converged, the memory BIST and power-cycle simulations also ran on the edited netlist of run iso-e (written from ``6_0_iso_edit.odb``): 44 of 44 macros and the stuck-bit negative; 292 clamp outputs held at 0 through the rail-off window, with the early-release and open-clamp negatives failing (1,398 errors and the named clamp).

Clean runs clean-b, clean-c and clean-d
---------------------------------------

The clean run of release 1.1 (finding E4) is ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone with its build folder an empty directory.
It rebuilds release 1.0's stages of both levels, signs off the partition and starts its release run, builds the ECO stage on release 1.0's final top database, signs off the ECO configuration and runs the own checks on the ECO database.
From an empty folder it takes about seven and a half hours of stages (run clean-c's first invocation reached the end of the top's ECO stage in 4 h 44 min; the isolation stage, the ECO's sign-off and the power cycle come after it), so it spans two invocations on one build folder.

Run clean-b, commit bcbbbc5, clone ``clean11``:

1. The first invocation started at 10:31 UTC on 2026-12-26. By 12:07 UTC it had built the top's synthesis and the partition's synthesis, floorplan, placement and clock tree, and was in the partition's detailed route (second iteration); it was stopped there at 12:07 UTC.
2. The second invocation, on the same clone and build folder, started at 12:35 UTC and was stopped within a minute, in the partition's detailed route again: what was left, from that route to the power cycle, takes about seven hours, more than one invocation can hold, and a third invocation is more than the clean run allows. Run clean-b is abandoned, and its build folder is not used for anything.

A first start at commit f95d9ba (09:18 UTC) was stopped after 70 minutes, in the partition's global route, when two of three own checks started together on the ECO database had failed on the stage stamps' shared temporary file; commit bcbbbc5 writes each stamp through a temporary file of its own.

Run clean-c, commit 4eaf405 (bcbbbc5 with records, README, the pending row's text and ``scripts/iso_table.py``, which are inputs of no stage), clone ``clean11c``:

1. The first invocation ran from 12:37 to 17:27 UTC on 2026-12-26 from an empty build folder. It built every stage of both levels up to the top's ECO stage (partition: clock tree 13:05, route 14:12, ECO 15:49; top: clock tree 14:35, route 16:01, ECO 17:21), and passed the partition's sign-off (``SIGNOFF PASS doa_angle: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record``), the partition's release run (``SIGNOFF PASS doa_angle: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults``), the partition's SLVT share (15.11%), its scan shift and its routed floorplan check. It was stopped at 17:27 UTC, six minutes into the isolation stage.
2. Every stage stamp of release 1.0's stages equals clean-a's. Every output of those stages equals clean-a's byte for byte, but for: the floorplan's and placement's SDC of the partition, whose fakeram derate lines come in another order; the partition's globally routed database ``5_1_grt.odb``, whose routed successor ``5_2_route.odb`` and everything after it are equal; GDS, equal without their date records; SPEF, equal without the ``*DATE`` line.
3. The partition's recorded figures in the clone's ``runs/signoff.csv`` moved from release 1.0's with the bench's later workload window (commit 17e8c5d): power 46.1616 to 46.1613 mW, workload start 23,758.2 to 23,813.2 ns.

A dry run of ``make -n signoff`` on an empty build folder then showed that at 4eaf405 nothing in ``make signoff`` builds the patched synthesis (``make synth-iso``), whose netlist is the ECO configuration's ``files.synth``: run iso-f's working build had it from a ``make synth-iso`` by hand. The ECO's sign-off in the second invocation would have failed on the missing file. Commit c796e8d makes the ECO's sign-off and release run depend on it and the ECO stage wait for it (order only, since its stamp is already in the stage's hash), and the dry run at c796e8d lists the synthesis and its comparison.
``make synth-iso`` at c796e8d in clean-c's build folder (1 min 49 s) wrote a netlist equal to run iso-f's but for the source paths in its attributes, with ``registers added: link[1].u_link.isolate_q, link[2].u_link.isolate_q, link[3].u_link.isolate_q`` and none removed.
Run clean-c, at a commit without that fix, is abandoned. The clean run of release 1.1 is to start again from an empty build folder at a commit that has it, as run clean-d, in two invocations.

Run clean-d, commit 5d531fa (c796e8d with records, README, the review result and the pending row's text, which are inputs of no stage), clone ``clean11d``, build folder an empty directory:

1. The first invocation ran from 18:28:40 to 23:44:46 UTC on 2026-12-26. It built the patched synthesis first (``iso_synth.done`` at 18:31:45; its comparison: ``registers added: link[1].u_link.isolate_q, link[2].u_link.isolate_q, link[3].u_link.isolate_q``, ``registers removed: none``, 23,438 cells before and 23,375 after), then every stage of both levels up to the top's ECO stage (partition: clock tree 19:03, route 20:23, ECO 22:08; top: clock tree 20:47, route 22:24, ECO 23:37). It passed the partition's sign-off (``SIGNOFF PASS doa_angle: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record``, 22:10 to 22:51), the partition's release run, which started when that sign-off ended (``SIGNOFF PASS doa_angle: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults``), the partition's SLVT share (15.11%), its scan shift and its routed floorplan check (52.9%). It was stopped at 23:44:46 UTC, seven minutes into the isolation stage, so that the record could land; the isolation stage, the ECO configuration's sign-off and the own checks on the ECO database are left for the second invocation, on the same clone, commit and build folder.
2. Every stage stamp of release 1.0's stages equals clean-a's, and the stamps of the patched copy, the patched synthesis and the isolation stage equal those of run iso-f's build. Every output of release 1.0's stages equals clean-a's byte for byte (137 files), but for: the partition's SDC files from synthesis on, whose two fakeram derate lines come in another order (the same lines; ``eco_*_flow.figures.key``, which lists the SDC's hash, differs with them); the partition's globally routed database ``5_1_grt.odb``, whose routed successor ``5_2_route.odb`` and everything after it are equal; GDS, equal without their date records; SPEF, equal without the ``*DATE`` line. The patched synthesis netlist equals run iso-f's but for the source paths in its attributes.
3. The partition's recorded figures in the clone's ``runs/signoff.csv`` are clean-c's (power 46.1613 mW, workload start 23,813.2 ns).

Run clean-d reached the end of the top's ECO stage 24 minutes later in its run than clean-c had. For its first 73 minutes a trial ran on the spare cores at the lowest priority: ``make signoff SIGNOFF_ARGS=--record`` at 5d531fa in clean-c's build folder, whose stages from the partition's synthesis to the top's ECO stage clean-c had built. Its partition sign-off was stopped 35 minutes in to free the cores, and the trial was stopped when its isolation stage ended (18:31 to 19:40 UTC, under load), before its own checks. That isolation stage, run by make on a folder that make built from empty, wrote a database, netlist and DEF equal to run iso-f's byte for byte, its SPEF and its own extraction equal without the ``*DATE`` line, its GDS equal without date records, and figures of its own timing check in every mode equal to iso-f's. It is a trial and not part of any record of release 1.1.

Not run
-------

The clean run of release 1.1 (one ``make signoff`` on a fresh clone with an empty build folder) has not run to its end: clean-b and clean-c were abandoned, and clean-d's first invocation stopped seven minutes into the isolation stage; its second invocation, on the same clone, commit and build folder, is still to run. ``signoff run --release`` on the ECO configuration and the top's views from the ECO database wait for it, so ``link_isolation`` stays in ``signoff/pending``.
A trial ``make views-top VIEWS_DIR=build/views_iso`` on run iso-f's database wrote all 14 views of the top, none empty, and its negative input failed as it must (9 min); the views of release 1.1 are to be written from the clean run's database.
