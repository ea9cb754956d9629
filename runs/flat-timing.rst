Flat timing against the top's sign-off
======================================

Flat timing of run top-h, with both levels' final netlists and each partition copy annotated from angle-f's SPEF (``make flat-timing``), misses setup by 27.8 ps at SS, where the top's sign-off on the partition views reads -45.1 ps on ``scan_out[16]`` and -8.0 ps on the register endpoints.
Its worst 10 setup and 10 hold paths at SS and FF were timed again in a top-only session in OpenSTA, one corner a session, with the top's final netlist and SPEF, the partition's Liberty views of angle-f (``doa_angle_slow.lib`` and ``doa_angle_fast.lib``), ``constraints/doa_top/func.sdc`` and propagated clocks. It reads the flow's SPEF of the top, where sign-off extracts its own.
The worst paths through each copy's signal pins were compared as well, because the worst 10 of flat timing stay inside the top but for one.
That session reads the same worst setup as sign-off to within 0.5 ps. It counts the four view clock pins among the registers, which sign-off leaves out, so its reference register differs.

Results
-------

All slacks are in ps.

======================================================================== ====== ================ ================ ====================
path                                                                     corner flat             top, views       cause
======================================================================== ====== ================ ================ ====================
``point_tready`` to ``u_queue_control.spare_reg[32]/D``                  SS     -27.8            -8.5             port reference
``cube_tvalid`` to ``u_input.row_count[7]/D``                            SS     -25.5            -6.3             port reference
``link[0].u_link.cw_data[83]`` to ``scan_out[16]``                       SS     -25.4            -44.6            port reference
``point_tready`` to ``spare_reg[1]/D``                                   SS     -23.5            -4.3             port reference
``point_tready`` to ``spare_reg[23]/D``                                  SS     -23.0            -3.7             port reference
``point_tready`` to ``spare_reg[49]/D``                                  SS     -22.3            -3.0             port reference
``point_tready`` to ``spare_reg[22]/D``                                  SS     -22.3            -3.0             port reference
``point_tready`` to ``spare_reg[26]/D``                                  SS     -21.9            -2.7             port reference
``point_tready`` to ``spare_reg[9]/D``                                   SS     -21.9            -2.7             port reference
``point_tready`` to ``spare_reg[56]/D``                                  SS     -21.1            -1.9             port reference
``u_regs.frame_count[14]`` to ``frame_count[13]/SI``, hold               SS     +25.7            +25.7            none, top only
nine more hold paths inside the top                                      SS     +26.0 to +28.7   the same         none, top only
``point_tready`` to ten ``spare_reg`` and ``head_reg`` inputs            FF     +170.2 to +173.0 +170.4 to +173.2 port reference
``u_angle0/u_peaks.pk_row[4]`` to ``link[0].u_link.pk_row_q[4]/D``, hold FF     +6.9             +24.1            view clock-to-output
``u_regs.frame_count[14]`` to ``frame_count[13]/SI``, hold               FF     +7.6             +7.6             none, top only
eight more hold paths inside the top                                     FF     +7.7 to +8.8     the same         none, top only
======================================================================== ====== ================ ================ ====================

The worst paths through each copy's pins, in each session:

========== ======================= ======================= ======================= =======================
copy       inputs, setup SS        outputs, setup SS       inputs, hold FF         outputs, hold FF
           (flat / views)          (flat / views)          (flat / views)          (flat / views)
========== ======================= ======================= ======================= =======================
u_angle0   298.6 / 357.8           458.0 / 487.4           49.3 / 60.5             6.9 / 14.3
u_angle1   305.9 / 365.6           438.9 / 467.6           41.8 / 53.5             18.1 / 22.8
u_angle2   336.9 / 390.6           457.6 / 485.7           39.0 / 49.8             17.7 / 21.1
u_angle3   92.3 / 106.3            323.6 / 352.7           105.8 / 98.5            75.2 / 76.1
========== ======================= ======================= ======================= =======================

Port reference
--------------

Every setup difference in the worst 10 is one number. The port budgets of ``func.sdc`` count from the register nearest the mean clock arrival (``at_mean_arrival``), and flat timing takes that mean over all 23,156 registers, 19,056 of them inside the copies.
The copies' registers are clocked later than the top's at SS, so the reference moves from a top register to one in ``u_angle2``, and every input and output budget moves 19.7 ps with it::

    flat       reference u_angle2/bist_fail[1]$_SDFF_PN0_/CLK                 572.7 ps (late)
    sign-off   reference u_point_unit.u_speed.measured_reg[10]$_DFFE_PP_/CLK  553.0 ps (late)

    mean clock arrival at SS   top 516.8, u_angle0 532.2, u_angle1 540.7, u_angle2 538.1, u_angle3 545.0, all 535.1 ps
    mean clock arrival at FF   top 304.6, u_angle0 299.2, u_angle1 305.6, u_angle2 304.5, u_angle3 307.9, all 304.4 ps

So the inputs lose 19.7 ps in flat timing and ``scan_out[16]`` gains it, and at FF, where the copies and the top are balanced, the two sessions agree to 0.2 ps.
The budgets belong to the top's sign-off, which counts them from the top's own registers, so these paths are judged correctly there (-8.0 and -45.1 ps), and flat timing's -27.8 ps is not a further miss.
The fix is in ``scripts/flat_timing.tcl``. Its verdict should come from paths that start and end at a register (``find_timing_paths -from [all_registers -clock_pins] -to [all_registers -data_pins]``), and the port paths should be listed beside it as information only, because their reference there is not the one the budgets are defined against.

The underlying offset is a clock one. The copies' registers are 15 to 28 ps later than the top's at SS because each partition's clock pin is driven by its ``ICGx1`` gate (``u_clock_gateN.u_icg``) with a slew of about 200 ps at SS and 89 ps at FF.
The partition's root buffer then takes 61 to 67 ps at SS, against 25 ps for the top's own root buffer.
The views were written with an ideal edge at ``clk_core`` (``flow/lib/abstract.tcl`` drops the driving cells), so their clock tree paths of 207.6 and 283.1 ps at SS miss that time. The top's tree is balanced to the views' latency and cannot see it, and the copies' registers end 15 to 28 ps after the top's at SS. The partition's own sign-off, with its driving cell on ``clk_core``, reads 294 ps of latency.
Giving the views' SDC a ``set_input_transition`` on ``clk_core`` of the gate's slew at each corner, in ``flow/lib/abstract.tcl``, corrects the views' latency without adding the driver's delay to every arc. A larger clock gate or a BUFx12 after it in the top would shrink the effect itself.

View clock-to-output
--------------------

The one flat path across the boundary in the worst 10 is the hold path from ``u_angle0``'s ``pk_row[4]`` register through its clamp to ``link[0].u_link.pk_row_q[4]``, at +6.9 ps. The view session reads the same path at +24.1 ps, so the boundary outputs are the chip's worst hold paths at FF, which sign-off (+7.6 ps) does not show::

    flat   u_clock_gate0.u_icg/GCLK 126.4, output385/Y 323.5, pk_row_q[4]/D 346.9, required 340.0, slack 6.9
    views  u_clock_gate0.u_icg/GCLK 131.9, u_angle0/pk_row[4] 339.6 (arc 204.8 at 11.8 fF), pk_row_q[4]/D 364.0, required 340.0, slack 24.1

From the clock pin to the port buffer's output the routed partition takes 194.3 ps at FF early, and the view 204.8 ps.
The view's output pins carry the capacitance of the partition's own port net (10.88 fF on ``pk_row[4]``, equal to its SPEF net), which the top adds to the external load, although the arc tables already include that net. At 1 fF of external load the view's arc reads about 194 ps, as flat timing does.
The ICG also drives the view's lumped 12.0 fF pin capacitance 4 ps more slowly than it drives the partition's extracted network.
The fix is in ``flow/lib/abstract.tcl``: after ``write_timing_model``, set the ``capacitance`` of every output pin in the written views to 0, because an output pin is no load at the top.
On the copies' inputs the views read 11 to 60 ps more slack than flat timing, except the hold of ``u_angle3``'s inputs at FF, which they read 7.3 ps lower. The views' setup and hold checks were made with an ideal edge at both the clock pin and the inputs, while the top drives them with slews of up to 300 ps, but the input side was not broken down further and all of it has margin.

Pessimism removal across the boundary plays no part. The gate branch of each partition and the top's register tree part at the clock port, so both sessions credit 0 ps on every boundary path.

Not checked
-----------

Nothing was rerun or changed in the flow. The proposed changes to ``scripts/flat_timing.tcl`` and ``flow/lib/abstract.tcl`` were not tried, and new views would need a new top run (tree balance, repair and sign-off) before their effect is known.
The typical corner was not read. Figures that involve the fakeram macros rest on their typical-only views and are estimates.

On the ECO databases of angle-i and top-l (``make flat-timing``): setup +4.3 ps and hold +23.7 ps at SS, setup +193.5 ps and hold +7.5 ps at FF. Hold at FF was +0.2 ps on top-j, on the port register ``u_input.beat_data[51]``, whose leaf clock net the ECO stage had routed again; the stage now keeps the clock nets' routes (``runs/closure.rst``).

On the ECO databases of angle-i and top-m (``make flat-timing``): setup +4.3 ps and hold +23.2 ps at SS, setup +194.1 ps and hold +9.0 ps at FF.
