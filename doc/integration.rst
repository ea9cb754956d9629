Integration notes
=================

The block is delivered as ``doa_top`` with four placed copies of the hardened partition ``doa_angle``.
The chip places the Doppler FFT engine in the notch of the L and connects its cube stream to the ``cube_`` pins on the notch's inner edges.

Views
-----

``make views`` writes the hand-off views of both levels from their signed-off databases, without running any flow stage again.
The partition's views come from the ECO stage's database of run angle-j, and the top's from that of run top-o.
The make variables ``VIEWS_ANGLE_RESULTS`` and ``VIEWS_TOP_RESULTS`` name the two database folders, so that the views of another run can be written the same way.
The views are written to ``build/views/doa_angle`` and ``build/views/doa_top`` and are not committed.
The target fails if any view is missing or empty. It also runs once on a partition database folder that does not exist, and that run must fail the same check.

============================================ ================================================================================
view (``doa_top`` folder)                    use
============================================ ================================================================================
``doa_top.gds``                              chip assembly, DRC and LVS (the final GDS, with the partition's layout merged in)
``doa_top.lef``                              chip floorplan and routing, with pins, supply pins and obstructions
``doa_top_slow.lib`` and the other corners   chip timing at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C)
``doa_top.views.sdc``                        the constraints under which the three timing models were written
``doa_top.v``                                simulation, equivalence and timing, without fill, tap and decap cells
``doa_top_physical.v``                       LVS, with every cell and the supply connections
``doa_top.spef``                             parasitics of the top, for timing with ``doa_top.v``
``doa_top_func.sdc`` and the other modes     block constraints of the modes func, angle_off, scan and mbist
``doa_top.upf``                              power intent of both domains
============================================ ================================================================================

The partition's folder holds the same views without the UPF, with the modes func, scan and mbist.
The chip places only ``doa_top``, whose GDS already contains the partition.
The top's netlist instantiates ``doa_angle`` as a cell, so the partition's netlist, SPEF and timing models are needed wherever the top's netlist is simulated or timed. The four copies share one netlist and one SPEF.

The timing models are written by the flow's abstract script, one corner a session, because a session with several corners writes the slow delays into every model.
Each is timed on the database's own SPEF with propagated clocks and a source latency of 0, from the database's SDC without its driving cells, which the model would otherwise count into every arc.
That SDC is the partition's common constraints and the top's flow constraints, which hold ``test_mode`` low.
The mode SDCs are the files of the constraints folder as read on the routed layout at the slow and fast corners and written out again, so every port budget names its reference register.

The logical netlist keeps its tie cells (64 TIEHI and one TIELO in the partition, six TIEHI in the top), because their nets would otherwise be undriven.

The LEF obstructs every layer that the block uses over its whole outline.
The top's obstructions follow the L, so the notch is free on every layer. The make rule replaces the bounding box that ``write_abstract_lef`` draws with the die polygon.
LEF gives a macro only a rectangular size, so the top's ``SIZE`` is still 574 by 391.28 um, and the chip's placer must let the FFT engine overlap that box in the notch.

What the chip provides
----------------------

Supplies and bumps
~~~~~~~~~~~~~~~~~~

======== ============ ======= ===============================================================
net      domain       bumps   notes
======== ============ ======= ===============================================================
VDD      PD_TOP       4       always on while the block is used
VDD_ANG  PD_ANGLE     30      the four partitions; switched off by the chip's regulator
VSS      both         34      shared ground, joined in metal
======== ============ ======= ===============================================================

The bumps stand on a 50 um array that starts 25 um from the south-west corner, one 16 um pad a site, over the whole L except the notch.
VSS takes the sites whose column and row add to an even number. Of the others, a site over a partition feeds VDD_ANG and any other site VDD.
The supply pins of the LEF are the M9 strap segments under each pad.
The static drop is limited to 2.0% with the bumps as the only feed points. Run top-o dropped 1.37% on VDD, 1.19% on VDD_ANG and 1.37% on VSS over three streamed dense frames (estimates, with the macros at their specified power).

The UPF describes both domains, their supply ports, the power states and the isolation strategies.
The isolation cells are kit AND cells instantiated in the RTL (``iso_clamp``), one a partition output bit, so synthesis and ECOs must keep them.
Each partition has two strategies: its 69 functional outputs are isolated by its link's register ``isolate_q`` (high), and its 4 chain outputs by the link's test-mode gate, the enable pin of ``u_scan_clamp`` (low), which also holds them low outside test mode.
VDD_ANG has no retention.

Rail handshake
~~~~~~~~~~~~~~

``pwr_ang_req`` and ``pwr_ang_ack`` are synchronous to ``clk_core``, so the chip synchronizes its regulator's status into ``clk_core`` before the pin.
The regulator raises ``pwr_ang_ack`` after it has brought VDD_ANG up in answer to ``pwr_ang_req`` high, and lowers it after VDD_ANG is off in answer to ``pwr_ang_req`` low.
The block never raises ``pwr_ang_req`` while ``pwr_ang_ack`` is still high from an earlier request. With ``test_mode`` high, ``pwr_ang_req`` is held high.
Both signals have 450 ps outside the block, and their registers stand at the north end of the P2-P3 channel, with the port buffers at the pins on the south edge.

Clocks
~~~~~~

========== =============================== ===================================================
clock      frequency                       use
========== =============================== ===================================================
clk_core   1.1 GHz (0.909 ns)              datapath, both levels
clk_reg    200 MHz, asynchronous           register port
scan       100 MHz on both ports           scan shift
========== =============================== ===================================================

The timing models carry the block's clock trees in their arcs and a source latency of 0, so the chip's clock tree ends at the block's clock pins.
The insertion delay to the block's registers is given by the models' minimum and maximum clock tree paths (rising edge, in ps):

========= ========= ================= ================= =================
level     clock     SS                TT                FF
========= ========= ================= ================= =================
doa_angle clk_core  216.6 to 296.7    165.2 to 232.4    136.1 to 195.9
doa_top   clk_core  451.0 to 552.0    334.7 to 414.9    267.4 to 338.0
doa_top   clk_reg   94.0 to 104.0     72.0 to 79.1      59.3 to 65.2
========= ========= ================= ================= =================

The figures come from the views of runs angle-j and top-o. The top's paths on ``clk_core`` end at the top's own registers and at the partitions' registers, and count the partitions' trees behind their clock pins, because the views rewrite the values of ``write_timing_model``, which leaves those trees out (the record Hand-off views, section Clock tree paths of the timing models). The top's falling paths on ``clk_core`` are 459.7 to 585.5 ps at SS, 337.1 to 430.2 ps at TT and 269.7 to 350.3 ps at FF.

Port budgets
~~~~~~~~~~~~

The budget of a port is the part of the cycle left to the chip. It is counted from the mean clock arrival at the block's own registers, which is the reference register named in each mode SDC, so the chip's interface registers must be clocked near that arrival.
Minimum delays are 0 throughout. In scan mode every port has 2.5 ns at the 10 ns shift clocks.

============================================================== ========= ===========
ports                                                          clock     budget
============================================================== ========= ===========
cube_tdata, cube_tvalid, cube_tlast, cube_tuser, cube_tready   clk_core  360 ps
point_tdata, point_tvalid, point_tlast, point_tready           clk_core  410 ps
pwr_ang_req, pwr_ang_ack                                       clk_core  450 ps
reg_req, reg_write, reg_addr, reg_wdata, reg_ack, reg_rdata    clk_reg   2500 ps
scan_in[18:0], scan_en, test_mode                              clk_core  0 ps
scan_in[19]                                                    clk_reg   0 ps
scan_out[18:0]                                                 clk_core  100 ps
scan_out[19]                                                   clk_reg   100 ps
============================================================== ========= ===========

``rst_core_n`` and ``rst_reg_n`` are asynchronous and have no budget. Each reaches only its own reset synchronizer, within 909 ps.
Their minimum lengths are 8 ``clk_core`` and 4 ``clk_reg`` cycles.

Register port crossing
~~~~~~~~~~~~~~~~~~~~~~

The register port is a four-phase handshake on ``clk_reg``, and every ``reg_`` pin is registered on ``clk_reg`` next to the pin.
The host must hold ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable while ``reg_req`` is high, and an access completes within 8 ``clk_reg`` cycles plus 8 ``clk_core`` cycles from ``reg_req`` rising to ``reg_ack`` rising.
Inside the block the request and done levels cross through two-flop synchronizers, and command and read data cross as qualified data.
The mode SDCs bound those crossing paths to 909 ps and exclude them from hold. The chip must keep these exceptions and treat ``clk_core`` and ``clk_reg`` as asynchronous everywhere else.

Software sequence
-----------------

1. Set ``FRAME_ROWS``, ``CFAR_ALPHA``, ``VSTEP`` and the ego velocity, and load the cosine table (target 0).
2. Set ``CONTROL.ANGLE_POWER`` and wait until ``STATUS`` reports IDLE.
3. Load the weights and ``ELEV_SHIFT`` into the partitions (target 7, or 1 to 4 for different weights).
4. Set ``CONTROL.ANGLE_RUN``. The next frame is an angle frame.
5. To stop, clear ``ANGLE_RUN`` (and ``ANGLE_POWER`` to switch the rail off). Points of frames already started stay angle points.

A core reset keeps the cosine table and returns ``CONTROL``, ``FRAME_ROWS``, ``CFAR_ALPHA``, ``VSTEP`` and the ego velocity to their reset values, so after a core reset steps 1 (the registers only) to 3 are repeated.
After a power-down or a partition BIST run, step 3 must be repeated before angle operation, and after a top BIST run the cosine table is loaded again.

Test
----

========== ================================================================================
item       connection
========== ================================================================================
scan       chains 0 to 15 in the partitions (4 each), 16 to 18 on clk_core and 19 on clk_reg
           in the top; shift at 100 MHz with test_mode and scan_en high and VDD_ANG on
BIST       started by ``BIST_CONTROL``; results in ``BIST_TOP`` and ``BIST_ANGLE0`` to 3
========== ================================================================================

Through scan shift the tester holds ``test_mode``, ``pwr_ang_ack``, ``rst_core_n`` and ``rst_reg_n`` high.
The partition chains pass their clamps only with the rail acknowledge high and the core out of reset, because each link's isolation register otherwise keeps its reset value.
``test_mode`` is static during test. Outside test mode ``scan_en`` and ``scan_in`` must be held low, because the scan-inserted netlist shifts whenever ``scan_en`` is high, and ``scan_out[15:0]`` is low.

What the views leave out
------------------------

* The kit's SRAM views exist for the typical corner only, so every corner's timing model of both levels contains typical SRAM delays, and any figure that rests on them is an estimate.
* The timing models carry no derate. The mode SDCs derate cells and nets by 5% and the SRAM cells by 10%, but a slow partition model written without those derates came out identical, so the chip applies its own.
* The models hold timing tables only, with no power, leakage, noise or current-source data, and no electromigration data comes with the views.
* The top's models are written with ``test_mode`` held low. ``test_mode`` and ``scan_out[15:0]`` have no arcs, ``scan_en`` has hold arcs only, and scan timing is in the scan mode SDC.
* The LEF abstracts contain no antenna data, so the chip's antenna check on the block's pins needs its own margin or the GDS.
* The kit's extraction rules hold one RC corner. Each level's SPEF is therefore written once and is used at SS, TT and FF.
* The partition has no UPF of its own. Its supplies are those of PD_ANGLE in the top's UPF.
