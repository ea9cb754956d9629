Hand-off views
==============

``make views`` writes the views of both levels into ``build/views`` from the databases of their ECO stages; none of them is committed.
Each Liberty view is written in an OpenROAD session of its own corner (``flow/lib/abstract.tcl``), because a session with several corners loaded writes the slow corner's clock-to-output into the fast view, and from an SDC without ``set_driving_cell``, because ``write_timing_model`` would count the clock port's driver into every arc.
The check at the end of each level fails on any view that is missing or empty, and ``views-negative`` shows it failing on a partition folder that does not exist.

Partition ``doa_angle``, run angle-i (``make views-angle``, 4 threads)
----------------------------------------------------------------------

=========================== ============ ==============================================================
view                        size (bytes) content
=========================== ============ ==============================================================
doa_angle.gds               56,224,512   the ECO stage's GDS (fakeram cells empty: no layout in the kit)
doa_angle.lef               98,313       abstract of the routed block
doa_angle_slow.lib          228,588      timing model at SS, 80 output pins without pin capacitance
doa_angle_typical.lib       228,232      timing model at TT
doa_angle_fast.lib          227,861      timing model at FF
doa_angle.views.sdc         119,169      the SDC that the models were written from, driving cells left out
doa_angle.v                 4,493,956    final netlist without physical cells
doa_angle_physical.v        11,098,306   final netlist with fill, taps and supply pins
doa_angle.spef              54,511,374   parasitics of the final layout (one set of RC rules serves SS and FF)
doa_angle_func.sdc          153,081      sign-off SDC of func, with the port budgets resolved
doa_angle_scan.sdc          153,756      sign-off SDC of scan
doa_angle_mbist.sdc         153,081      sign-off SDC of mbist
=========================== ============ ==============================================================

The timing models rest on the fakeram macros' typical-only views for paths through the banks, so their figures there are estimates.

Both views were written again in the clean checkout of run clean-a (commit 3649e4b), from the ECO databases that clean-a rebuilt from an empty build folder, byte for byte those of angle-i and top-m (``clean-run.rst``): ``make views-angle`` and ``make views-top NUM_CORES=2``, each with exit 0.
Against the views above, the netlists, Liberty models, partition LEF and UPF are byte for byte equal, the GDS files are equal without their date records, the SPEF files differ in ``*DATE`` only, and the mode SDC files in the order of the macros' ``set_timing_derate`` lines.
The top's LEF differs, see below.

Top ``doa_top``, run top-m (``make views-top``, 2 threads)
------------------------------------------------------------

=========================== ============ ==============================================================
view                        size (bytes) content
=========================== ============ ==============================================================
doa_top.gds                 105,343,148  the ECO stage's GDS, the partition's ECO GDS merged (fakeram cells empty)
doa_top.lef                 59,868       abstract of the routed top, its obstructions drawn as the L (clean-a)
doa_top_slow.lib            229,593      timing model at SS, 124 output pins without pin capacitance
doa_top_typical.lib         229,265      timing model at TT
doa_top_fast.lib            229,111      timing model at FF
doa_top.views.sdc           132,458      the SDC that the models were written from, driving cells left out
doa_top.v                   3,231,386    final netlist without physical cells
doa_top_physical.v          10,469,325   final netlist with fill, taps and supply pins
doa_top.spef                45,138,739   parasitics of the final layout (one set of RC rules serves SS and FF)
doa_top_func.sdc            147,783      sign-off SDC of func, with the port budgets resolved
doa_top_angle_off.sdc       169,643      sign-off SDC of angle_off
doa_top_scan.sdc            150,716      sign-off SDC of scan
doa_top_mbist.sdc           147,783      sign-off SDC of mbist
doa_top.upf                 2,308        power intent: VDD, the switchable VDD_ANG of the four copies, their clamps
=========================== ============ ==============================================================

The top's models time its paths through the partitions on angle-i's views and through the top's fakeram banks on their typical-only views, so those figures are estimates.

The top's LEF of top-m was 61,948 bytes, and its obstructions repeated the L's coordinates three times in each polygon.
The views read ``DIE_AREA`` from the ECO stage's ``vars.tcl``, and in the working build that file held the flow's settings three times, because the flow's ``vars`` target appends to it each time the rule reruns.
The clean build's file held them once, and clean-a's LEF (59,868 bytes, in the table) has one polygon for each layer. The rule now deletes the file before the flow writes it.

Views of angle-j and top-o
--------------------------

``make views NUM_CORES=2`` wrote every view of both levels again from runs angle-j and top-o (09:52 to 10:00 UTC on 2026-12-27) and ended with exit 0; its negative run on a missing partition folder failed as it must.
The partition's files have the sizes of the table above, its SPEF two bytes shorter (the ``*DATE`` line); they were not compared byte for byte, because angle-i's build was not at hand.
The top's files of top-o, with the UPF of one strategy a partition and kind of clamp:

=========================== ============ ==============================================================
view                        size (bytes) content
=========================== ============ ==============================================================
doa_top.gds                 104,951,362  the ECO stage's GDS with the partition merged in
doa_top.lef                 59,868       abstract of the L
doa_top_slow.lib            229,248      timing model at SS
doa_top_typical.lib         228,947      timing model at TT
doa_top_fast.lib            228,867      timing model at FF
doa_top.views.sdc           120,319      the SDC that the models were written from
doa_top.v                   3,218,990    final netlist without physical cells
doa_top_physical.v          10,438,771   final netlist with fill, taps and supply pins
doa_top.spef                44,652,554   parasitics of the final layout
doa_top_func.sdc and others 157,613 to   sign-off SDCs of func, angle_off, scan and mbist
                            179,473
doa_top.upf                 3,009        power intent
=========================== ============ ==============================================================

In these models the top's slow model gave a minimum rising clock tree path on ``clk_core`` (451.0 ps) above its maximum (255.4 ps); that is traced in the next section.

Clock tree paths of the timing models
-------------------------------------

``write_timing_model`` picks, for each clock edge and for min and max, the register clock pin whose latency is the extreme one, and counts a partition model's own clock tree path at the partition's clock pin when it compares them.
It then writes only the network delay to the pin that it picked, so where that pin is a partition's the partition's tree is left out.
A scratch session of top-o's slow corner, loaded as ``flow/lib/abstract.tcl`` loads it, listed the clock arrival at every register clock pin (derated, as in the views SDC): the top's own registers and macros lie between 428.5 and 550.4 ps after the rising edge, the four partitions' clock pins between 226.6 and 268.2 ps, and the partition models add 216.6 to 296.7 ps beyond them.
Without the derates, which ``write_timing_model`` sets aside, the model's maximum rising path of 255.4 ps is the arrival at ``u_angle1/clk_core``, picked for its latency of 552.0 ps with the partition's tree, and its minimum of 451.0 ps is the top register ``u_detect.u_cfar.cell_even_reg[13]``.
The typical and fast models were wrong in the same way, although their figures looked plausible: each of their ``clk_core`` values was the arrival at a partition's clock pin.

``flow/lib/clock_tree_paths.tcl`` now runs after ``flow/lib/abstract.tcl`` for each level and corner.
It times the block as ``write_timing_model`` does (views SDC, source latency 0, no derates) and takes each edge's minimum and maximum from ``report_clock_latency -include_internal_latency``, which picks the pins in the same way.
Each value in the model must first be found again as the network delay of the pin that the report picks, or the script fails; it then writes the latency, the network delay plus the partition's tree, in its place.
Its negative input, the partition's slow model with its first minimum value made 1,000 ps longer, fails with ``clock_tree_paths: FAIL: clk_core min rise: the model holds 1216.59927 ps, but the report picks u_bank3.g_macro.macro/clk with a network delay of 216.59927 ps``.

``make views NUM_CORES=2`` wrote every view of angle-j and top-o again with it (12:10 to 12:17 UTC on 2026-12-27) and ended with exit 0.
The partition's models, whose clock sinks are its own registers and macros, came out unchanged (0 of 4 values at each corner).
The top's ``clk_reg`` values came out unchanged, and of ``clk_core`` (in ps, the pin that the tool picked in brackets):

========= ========== ========================= =========================
corner    value      written by the tool       with the partition's tree
========= ========== ========================= =========================
SS        min rise   451.0 (``u_detect`` reg)  451.0
SS        max rise   255.4 (``u_angle1``)      552.0
SS        min fall   232.9 (``u_angle3``)      459.7
SS        max fall   585.5 (``u_point_unit``   585.5
                     queue macro)
TT        min rise   169.5 (``u_angle3``)      334.7
TT        max rise   182.5 (``u_angle1``)      414.9
TT        min fall   166.8 (``u_angle3``)      337.1
TT        max fall   181.0 (``u_angle1``)      430.2
FF        min rise   131.3 (``u_angle3``)      267.4
FF        max rise   142.1 (``u_angle1``)      338.0
FF        min fall   130.6 (``u_angle3``)      269.7
FF        max fall   142.6 (``u_angle1``)      350.3
========= ========== ========================= =========================

The falling values are counted from the falling edge.
The partition's models of the abstract stages, which the top's flow reads, were not written again: they hold the same values, and the stage's stamp would rebuild the top.

