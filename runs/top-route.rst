Top clock tree and routing
==========================

These runs take ``doa_top`` from synthesis through the clock tree and routing on the 574 by 391.28 um L, with the four partitions as blocks from the routed partition's views (run angle-e for top-c, angle-f after that, whose signal pins are the same).
Each was run with the ORFS stages called directly into a work folder of its own, 6 or 8 threads, with the flow files of the commit named.
Timing figures marked "sign-off SDC" come from the func constraints on the database, slow corner, with placement parasitics, read by an own OpenROAD session; the others are the flow's, with its own SDC.

Run top-c
---------

The first top with the partitions' clamps kept, their pin nets held through placement, the rail request and acknowledge registers at their pins, the memories hung on the register tree's leaves, and the register tree checked against the partitions' latency (partition registers 593.7 ps, top registers 584.4 ps after the tree, so no delay was added).
Placed, the sign-off SDC read WNS -73.5 ps and TNS -628 ps, all of it on paths from the sequencer's isolation register through the 292 clamp enables across the L to the link registers of ``u_angle3``::

    u_sequencer.isolate_reg/QN -> AO21 -> 5 buffers (624 ps) -> link[3].u_link.u_clamp.g_bit[6].u_and -> 3 buffers -> link[3].u_link.bist_fail_q[6]/D   -73.5 ps

After the tree the flow's own SDC, which left ``test_mode`` free, read -195 ps, and at global route -509 ps, on test-mode paths from the rail acknowledge register through the same clamp enables. Its repair ran for more than 30 minutes without converging and the run was stopped.

Run top-d
---------

Each link now registers the isolation next to its clamps (kept off the scan chains, since in test mode it releases the partition chains' clamps), and the flow's SDC holds ``test_mode`` low as the functional modes do.

================================ ============== ==============
figure                           top-c          top-d
================================ ============== ==============
placed WNS, sign-off SDC         -73.5 ps       +25.9 ps
placed TNS, sign-off SDC         -628 ps        0
after the tree (flow)            -195 / -11.8   +7.0 / +10.6 ps (setup / hold)
hold buffers after the tree      2,971          2,183
global route overflow            0              0
================================ ============== ==============

The repair at global route again did not converge. It started at -171 ps on the enable of ``u_clock_gate3``, the clock gate of ``u_angle3``, whose clock arrives early at the gate, and stood at -54 ps after 40 minutes, when the run was stopped.

Run top-e
---------

Run top-e took top-d's clock tree database through routing without the repair at global route (``SKIP_INCREMENTAL_REPAIR``). Global route had no overflow (349,059 um of wire).
Detailed routing stopped after its first pass with 5,254 violations::

    Error: cube_tdata[61] 1 pin not visited #guides = 9
    ...
    [ERROR DRT-0206] checkConnectivity error.

The 62 pins were cube pins on the notch's edges, which touched the routing obstruction over the notch, so the router found no access to them.
The notch pins now stand 0.2 um clear of it, and the repair at global route is skipped in the flow's settings.

Run top-f
---------

Run top-f is ``make final-top`` at commit b102d60 (8 threads to routing), with its final stage at commit 2fff4c9 (12 threads), with the notch pins clear of the obstruction and no repair at global route.
After the tree the register tree was delayed by one buffer (partition registers 528.6 ps, top registers 509.1 ps before, 534.1 ps after), and the flow read +5.0 ps setup and +11.2 ps hold on placement parasitics.
Detailed routing ended with no violations after 9,327 in its first pass. The final report stopped once on the notch's reserved obstructions (ODB-1111), which the final stage now releases.

The sign-off command was run on the logic, layout and timing groups (``--only logic,layout,timing``, 10 threads, about 4 minutes). The function group (bench, mutants, coverage and gate simulation on the final netlist) and the deck group (DRC, LVS) were not run at the top, and nor were ``levels`` and ``record``.
It passed placement, size, structure, equiv, crossings, grid, macros, parasitics, corners, power, rtl, constrained, exceptions and routing, and failed these::

    fail setup/func/SS: -0.11045 ns, u_sequencer.partition_clock_enable$_DFFE_PP_/QN to u_clock_gate3.u_icg/ENA; 2 of 9682 endpoints miss
    fail output_setup/func/SS: -0.0002 ns, u_sequencer.request_pin_reg$_SDFF_PN0_/QN to pwr_ang_req
    fail hold/func/FF: -0.19717 ns, link[3].u_link.cw_data[97]$_DFFE_PP_/QN to u_angle3/cw_data[97]; 226 of 9680 endpoints miss
    fail hold/scan/SS: -0.23458 ns, scan_in[12] to u_angle3/scan_in[0]; 147 of 9700 endpoints miss
    fail slew/func/SS: 128 pins over; worst u_clock_gate0.u_icg/SE 2.146 ns (at most 0.32)
    fail port_skew/func/SS/clk_core: 0.18804 ns (at most 0.04545), u_sequencer.request_pin_reg$_SDFF_PN0_/CLK at 0.7016, mean 0.5136
    fail output_delay/func: scan_out[16], scan_out[17], scan_out[18] and 1 more: [0, 0] ns against the mean clock arrival at SS (max above 0)
    fail drop/VDD: 3.5291 % (at most 2), 24.7 mV at wire6889 (380.43, 53.19)
    fail drop/VSS: 2.4173 % (at most 2)        fail drop/VDD_ANG: 2.19 % (at most 2)

Its figures: power 203.9 mW (189.6 mW of it the specified macro power, the partitions' own runs included), clock latency 514 ps, clock skew 220 ps, 26,488 placed cells, 63.6% utilization, 297,563 um of signal wire, no router violation.

The causes, each for the next pass:

- The setup miss is the clock gating check of ``u_clock_gate3``. The gate stands next to ``u_angle3`` and takes the clock near the root, while the sequencer's enable register is clocked at the leaves 500 ps later and far away. The enable wants a register next to each gate, or the gates next to the sequencer.
- The hold misses are on the paths into the partitions' input pins, whose views ask for the partitions' own hold, and were never repaired after routing, because the repair at global route is skipped and the ECO stage was not run on the top.
- The slew misses are the ``test_mode`` tree, which the flow leaves unbuffered since its SDC holds ``test_mode`` at 0. The flow's SDC should hold it by a false path instead.
- The rail request and acknowledge registers stand at their pins at the south end of the channel between ``u_angle2`` and ``u_angle3``, 188 ps late on a long branch of the tree. They meet their port budgets, but not the limit on port registers' skew.
- The top's own chain outputs have a 0 ps budget in the functional modes, which sign-off refuses. Those chains end on top flops clocked in operation, so they want a real budget, or a clamp in test mode as the partition chains have.
- The drop is worst at the south end of that channel, 200 um from the nearest of the four VDD bumps of the top area. The bump map gives the channels no VDD bump.

The own checks on this layout: the channels are 11.976, 12.000 and 11.964 um (``make check-channels``); no chain crosses a rail, but 24 of the 292 partition outputs reach their clamp through a hold buffer that the repair after the tree inserted once the pin nets were released (``make check-domains``, FAIL); flat timing of both levels' final netlists with each copy's SPEF reads setup -110.4 ps and hold -179.2 ps at the slow corner (``make flat-timing``).

The scan shift simulation of the top with the partition netlist (``scripts/scan_shift.py``, about 12 minutes) first failed on all 16 partition chains, with the core reset left asserted: each link's isolation register then keeps its reset value, so the partitions' scan clamps stay shut.
With ``rst_core_n`` and ``rst_reg_n`` held high through shift, as the interface chapter now asks of the tester, all 20 chains shift clean (23,226 scan flops; 8 top flops stay off the chains, among them the synchronizers' first stages, the rail acknowledge register and the four isolation registers, which are excluded by design).
The make rule's negative input, a cut in chain 16, was not rerun on top-f; it was seen to fail on the placed top.

Run top-g
---------

Run top-g is ``make final-top`` at commit dc3fa1c (8 threads), with the changes that top-f asked for: the platform's layer settings read again before global routing (clock nets on M4 to M7), resistance-aware global routing, the ``test_mode`` tree repaired after the tree with its case analysis lifted, the pin-to-clamp nets held again after the tree, the rail registers at the north end of the P2-P3 channel, 20% slew and capacitance margins in placement, a 100 ps outside budget on the scan outputs in the functional modes, and the four-strap M8 and M9 mesh.
It was read with the flow's final report only; the sign-off command was not run on it.

After the tree the flow read setup +9.0 ps and hold +12.0 ps (placement parasitics), with 1,951 hold buffers; the register tree needed no delay (partition registers 531.4 ps, top registers 552.0 ps).
Global routing had no overflow, and its guides kept the clock nets on M4 to M7 apart from pin access. Detailed routing took 29 minutes and ended with no violations.

The final report (flow SDC, extracted parasitics) read setup -103.7 ps at the enable of ``u_clock_gate3``, hold -100.0 ps at the inputs of ``u_angle2`` (250 hold misses at the fast corner) and 83 slew misses up to 1.42 ns::

    clkbuf_1_0_0_clk_core -> wire6932 -> max_length6931 (beside u_clock_gate3)
        -> 78 fF, 4.8 kOhm, 153 ps -> u_clock_gate2.u_icg/CLK (slew 460 ps at FF) -> u_angle2/clk_core
    hold at u_angle2/cw_data[54]: -99.99 ps (FF)

The tree builder joins the four clock gates by straight lines, and legalization put the branch buffer of ``u_clock_gate2`` beside ``u_clock_gate3``, 188 um east across ``u_angle2``.
No layer below M7 crosses a partition, and M7 is vertical, so that wire was routed up the P2-P3 channel, along the horizontal channel and down the P1-P2 channel, 380 um where the estimate saw 188.
The gates' enable, and 62 signal nets between the P1-P2 and P2-P3 channels or from the top area to both, took the same detours (the scan outputs of the partition chains, ``scan_en`` to the register port's pin registers, the broadcast configuration nets).
These nets now get chains of buffers along the channels after the tree (``flow/doa_top/channel_feeds.tcl``), and the clock gates are fed from the clock port by chains of their own.

Run top-h
---------

Run top-h is ``make final-top`` from the clock tree at commit 5965913 (8 threads), on top-g's placement, with the feeds along the channels.
After the tree the gates' clocks came from three chains of four BUFx12 (201, 203 and 205 um), their enables from three chains of two to five BUFx4, and 62 signal nets took chains of their own (3 more after the timing repair); 12 of the tree builder's buffers were left without loads and removed.
The register tree then stood 31 ps later than the partitions (534.4 against 525.2 ps after one of the tree builder's delay buffers was removed), and the flow read setup +5.0 ps and hold +12.0 ps with 1,792 hold buffers.
Global routing had no overflow (352,762 um); detailed routing took 27 minutes and ended with no violations (8,852 after its first pass).

The final report (flow SDC): setup -45.3 ps on 14 configuration inputs of ``u_angle3``, hold -3.2 ps on 3 endpoints, 32 slew misses up to 427 ps (the enable of ``u_clock_gate3``), 141,478 um2 of cells at 64% utilization.
The ECO stage's first check with the func constraints also read -331.7 ps on ``scan_out[16]``, which the flow's SDC does not time for setup::

    link[0].u_link.cw_data[83]/QN -> 8 x BUFx4f (wire6900-6907, 270 ps) -> 9 x BUFx4 (feed_tree_5, 720 ps) -> scan_out[16]   -331.7 ps

Each 60 um feed stage of BUFx4 took 65 to 78 ps at the slow corner. The ECO stage makes every feed repeater a BUFx12f before its repair.

The ECO stage on top-h (``make eco-top``, 12 to 14 threads) made the 378 feed repeaters BUFx12f, after which the flow's SDC read setup +14.9 ps before any repair; its design repair then found 133 slew misses against the 20% margin.
Its first incremental detailed route stopped with DRT-1231 (``_40811_/D`` without an access point, a flop that the repair had not touched), after about ten minutes.
Removing every wire before the incremental global route made that step route each net again one by one; it had not ended after 20 minutes and was stopped.
The stage now removes every wire once the global routes are complete and routes the whole top afresh from them (``ECO_REROUTE_ALL``).
With that, the ECO stage repaired 133 slew misses (48 buffers, 49 cells resized) and the hold and setup misses, and routed the whole top afresh in about 40 minutes with no violations.
Its own checks, before and after, on its own extraction at the slow (SS) and fast (FF) corners (``flow/lib/eco.tcl``; worst slack in ps)::

    constraints  setup SS before/after   hold SS        hold FF        setup endpoints  slew pins
    flow SDC     -45.25 / +1.74          +13.2 / +7.2   -1.77 / +5.83  14 / 0           32 / 5
    func         -331.70 / -45.29        +15.7 / +25.7  +1.96 / +7.62  15 / 19          32 / 5
    angle_off    -331.70 / -45.29        +15.7 / +25.7  +1.96 / +7.62  1 / 19           32 / 5
    scan         +593.75 / +609.74       +15.7 / +14.3  +1.96 / +7.62  0 / 0            32 / 5

After the stage, the func constraints' worst paths are ``scan_out[16]`` (-45.3 ps, the top chain's output through its feed) and three register paths of -3.6 to -7.8 ps that the flow's SDC, which leaves ``scan_en`` free, times differently.

Sign-off of top-h
~~~~~~~~~~~~~~~~~

``signoff run signoff/doa_top.toml -j 11 --record`` on the ECO stage's database (commit 6bc2de2 for the bench, the flow files of commit 72ffa2a), every check, about 30 minutes; it wrote the top's rows of ``runs/signoff.csv``.
It passed lock, design, bench, coverage (99.5% lines, 99.2% branches), mutants (28 of 30, 17 of 20 in control), rtl, equiv, structure, crossings, placement, size, macros, grid, routing, parasitics, corners, constrained, exceptions, power, ir, clocks, sdc, drc (464 windows, 29 minutes), lvs, levels and goals.
Its verdict was FAIL only because the pending list it read was top-f's: ``gatesim`` was not on it, and the rows of ``ir``, ``clocks`` and ``sdc`` had nothing left to excuse. The pending list now holds the three misses below. The run repeated against it (``-j 15``, without ``--record``, about 30 minutes) gave SIGNOFF OPEN: 27 checks passed, record among them, and gatesim, slack and electrical open, with the same figures.

================================= ========================= =====================================================
figure                            top-f                     top-h, ECO stage
================================= ========================= =====================================================
setup, worst over modes (SS)      -110.4 ps                 -45.1 ps (``scan_out[16]``); -8.0 ps on 18 register endpoints
hold, worst over modes            -234.6 ps                 +7.6 ps (FF)
slew pins over 0.32 ns (SS)       128, worst 2.15 ns        5, worst 0.352 ns
port skew of port registers       188 ps (limit 45)         passes
static drop VDD / VDD_ANG / VSS   3.53% / 2.19% / 2.42%     1.04% / 1.14% / 1.26% (limit 2.0%)
power, dense-scene frame          203.9 mW                  203.5 mW (189.6 mW of it macros and partitions)
placed cells, utilization         26,488, 63.6%             26,933, 63.6%
signal wire                       297,563 um                303,495 um, 5,937 um of it on M7
DRC, LVS                          not run (clean on top-f   clean
                                  in a later trial)
================================= ========================= =====================================================

The gate simulation passes all 12 tests on the final netlist from all three initial states, and on the synthesis netlist from seed 1 and the all-ones state. From seed 3 the synthesis netlist fails every test at 85 ns on the peak assertion of ``angle_peaks`` in ``u_angle1`` (``power_valid`` while the peak builder is not building), so a register that the power-on reset leaves alone reaches the peak builder; it was not found.
The first gate simulation, on top-h's base database, stopped at 0 ns in every test from two of three initial states on the slot assertion of ``u_angle1``, before the partition's reset had arrived from the sequencer; the bench now enables assertions once the power-on reset has reached the partitions.
A deck-only trial on top-f's GDS (``--only drc,lvs``) had passed both decks (DRC in 39 minutes at 6 jobs).

The own checks on this database: the 292 partition outputs each drive exactly one clamp and no chain crosses a rail (``make check-domains``, pass); the channels are 11.976, 12.000 and 11.964 um (``make check-channels``, pass; the moved-partition input was rejected); all 20 chains shift clean through the final netlists, 23,226 scan flops, and the cut chain 16 was rejected (``make scan-shift-top``); flat timing of both levels' final netlists with each copy's SPEF reads setup -27.8 ps and hold +25.7 ps at the slow corner, setup +170.2 ps and hold +6.9 ps at the fast corner (``make flat-timing``); the drop maps are ``doa_top_ir_VDD.png``, ``doa_top_ir_VDD_ANG.png`` and ``doa_top_ir_VSS.png`` (``make ir-maps``).
