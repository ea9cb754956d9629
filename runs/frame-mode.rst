Frame mode, link isolation and the workload window: runs angle-j and top-n
==========================================================================

Release 1.0's top kept the old mode when frames arrived back to back, its UPF named an isolation signal that drives no clamp, and its power and drop were averaged over a load lighter than the statement of work's.
The change is laid out once: run angle-j rebuilds the partition, whose RTL and scripts are release 1.0's, and run top-n lays out the changed top from its RTL on it.
Both were built by make from an empty build folder at the pinned thread counts (partition 8, its ECO stage 7; top 7, its ECO stage 14), at commit 60ca78d, whose top stages are those of this record's sign-off.

Mode change with frames back to back
------------------------------------

``cube_input`` told the sequencer that the input was between frames with ``frame_start && !accept``.
With a frame's first beat accepted in the cycle after the last beat of the frame before, that signal was never high, so the sequencer never left IDLE, RUNNING or DRAIN while the source kept ``cube_tvalid`` high, and each first beat latched the old ``running`` as the frame's mode.
The input now counts as between frames in the cycle that accepts a first beat as well, and that frame takes the mode of the state being entered (``next_frame_angle`` in ``doa_top``: IDLE or RUNNING with ANGLE_POWER and ANGLE_RUN set).
``rtl/common/power_sequencer.sv`` is unchanged, because the partition's stage stamps hash every file that the partition's ``design.json`` lists, and a change there would rebuild the partition.

The power run of the bench now ends with five frames of the case ``modes`` (12 rows, sparse detections), each first beat one cycle after the previous last beat, with CONTROL written to 0x1, 0x3 and 0x0 during frames 0, 2 and 3, the points checked against the model (bit 62 included) and STATUS read throughout.
The source fails the run on any gap between frames.
On the RTL of commit 4183cb6 the run fails::

    fail run/test=power: BENCH FAIL: 10 errors in test power, after: error: STATUS shows RUNNING in back-to-back frame 1, expected DRAIN (cycle 121364, 110319743)
    error: STATUS shows RUNNING in back-to-back frame 2, expected IDLE (cycle 133641, 121479743)
    error: frame 1: point of the wrong kind 40035e3f5422a03c (empty 0 angle 1 rank 0 row 0 bin 26 beam 30 elev 1 ...)

On the mended RTL it passes::

    modes: 61440 beats of 5 frames back to back in 61440 cycles, STATUS RUNNING DRAIN IDLE RUNNING DRAIN POWER_DOWN OFF

The 9-row frames of the other cases could not test this: at the end of a 9-row angle frame partition 0 still holds rows 4 and 8, and the next frame's first beat waits for its slot (specification, Rate bound), so a gap appears.

Isolation registers and UPF
---------------------------

Each link's ``isolate_q`` carries a keep attribute in the RTL, so synthesis keeps four registers (``link[0..3].u_link.isolate_q``, 23,397 cells) where release 1.0 merged them into link 0's.
The UPF declared one strategy with ``-isolation_signal isolate``, the sequencer's output, which drives no clamp.
It now declares two strategies a partition: the 69 functional clamps with their link's ``isolate_q`` (sense high), and the 4 chain-output clamps with their ``u_scan_clamp`` enable pin, the link's test-mode gate (sense low).
``check-domains`` reads the UPF and holds each strategy to the netlist: one partition and one kind of clamp a strategy, the signal of the functional clamps the register that their enables trace to, the signal of the chain clamps their enable pin, and every clamp in exactly one strategy.
Release 1.0's UPF is its negative input and fails::

    FAIL UPF ISO_ANGLE: one strategy for the clamps of u_angle0, u_angle1, u_angle2, u_angle3, chain and functional outputs together
    FAIL UPF ISO_ANGLE: isolation signal isolate sense high, but its functional clamps are enabled from link[0].u_link.isolate_q$_DFF_P_, link[1].u_link.isolate_q$_DFF_P_, ...

A reduced netlist with link 1's clamps on link 0's register replaces release 1.0's final netlist as the negative input of the per-link rule, since that netlist is no longer built.

The rule now also counts the inverters between each clamp enable and its register, a ``QN`` output counting as one: every enable is the inverse of its link's register in the RTL, so all must have one polarity.
On top-o's final netlist ``make check-domains`` found all 292 inverted from their registers (``isolate_q$_DFF_P_``, from ``QN``); its negative input, the reduced netlist with link 1's enables through an inverter instead of a buffer, fails with ``FAIL clamp enables of both polarities: 21 inverted from their registers and 7 not``.
Which of the two polarities is right depends on whether synthesis stores a register inverted, which the rule does not trace; the power-cycle simulation of the final netlist shows the clamps at 0 while isolation is on.

Clock gating
------------

The statement of work asks for clock gating throughout.
The design has four clock gates, at the partition clocks, which close only while VDD_ANG is off, and registers that load under an enable hold through a multiplexer.
The synthesis netlists hold 19,016 flops behind those gates (the four partitions) and 4,221 top flops on the ungated clock, 23,237 in all, and none is gated by its load enable.
The requirement is not met and stands in ``signoff/pending`` (``clock_gating``) and the README.

Workload window
---------------

Both sign-off configurations average power over the workload run from ``workload_start_ns`` to ``workload_end_ns``.
The run sent one 16-row dense frame and measured from its first beat to its last point, when the input carries 16,384 beats and each partition's lanes are busy about half the time.
It now streams three dense frames back to back with ``cube_tvalid`` and ``point_tready`` high and measures from the last beat of row 7 of the first frame, the earliest mask of partition 3, the last to start, to the last beat of the third frame.

=============================== ======================= =======================
figure                          one frame (release 1.0) three frames
=============================== ======================= =======================
window (ns)                     23,813.2 to 44,713.7    31,260.1 to 70,773.4
cycles                          22,992                  43,469
beats accepted                  16,384                  40,960 (94.2%)
stall cycles of the input       not measured            2,509
lane cycles of each partition   about 12,288 (53%)      30,657 to 30,720 (about 71%)
=============================== ======================= =======================

The lane cycles were read with a probe in a scratch copy of the RTL, which is not committed.
Full-rate input with every partition busy does not exist with this scene, as design review R1 says: 2,169 stall cycles fall at row 8 of the second and third frames, where a frame's first mask waits until the frame before has left the point output, and 340 at other row starts, where row r+8 waits for the slot of row r after its four detections.
The window is therefore the densest that the design sustains.

Sign-off over this window, against release 1.0's one-frame window (run clean-a):

============================== ====================== ======================
figure                         one frame, clean-a     three frames, angle-j and top-o
============================== ====================== ======================
partition power                46.2 mW                48.1 mW
partition drop, VDD_ANG        0.38% (share 0.4%)     0.38% (share 0.4%)
top power                      205.1 mW               213.5 mW
top drop, VDD                  1.40% (share 2.0%)     1.37% (share 2.0%)
top drop, VDD_ANG              1.15%                  1.19%
top drop, VSS                  1.26%                  1.37%
============================== ====================== ======================

The partition's drop is 2.66 mV (0.381%) at ``clkbuf_leaf_2_clk_core``, under its 0.4% share, and the top's 9.60 mV (1.371%) on VSS at ``gate_clk_1_0``, under its 2.0%; all are estimates, because the macros' power is their specified figure.
The top's layout differs from clean-a's, so its drop moves with the layout as well as with the load.


Layout
------

Run angle-j is ``make abstract-angle abstract-angle-eco`` (05:35 to 07:00 UTC on 2026-12-27) from an empty build folder.
The partition's RTL, constraints and scripts are those of release 1.0, and its stage stamps hash the same content, so it repeats run angle-i: its sign-off figures below equal those recorded for angle-i (setup, hold, cell area, wire length, cells), except the power figures that the workload window moves.
The old build folder was not at hand, so its files were not compared byte for byte.

Run top-n took the changed top through every stage with release 1.0's flow (7 threads before the ECO stage, 14 in it), on angle-j's views.
It routed clean, but the global placer had left ``u_clock_gate3`` at (189.8, 98.0) um beside the gates of ``u_angle1`` and ``u_angle2``, 200 um from ``u_angle3``'s clock pin at (389.7, 96.4) um.
The gated clock crossed to it through three repeaters around ``u_angle2`` (``wire7400``, a BUFx4f, drove 65 fF), and at FF it reached ``u_angle3`` at 323.8 ps against 157.4 ps at ``u_angle2``, read in a session of its own on the base database with the func constraints::

    link[3].u_link.cw_data[117]$_DFFE_PP_ -> u_angle3/cw_data[117]   hold at FF  -72.30 ps
    link[2].u_link.cw_data[117]$_DFFE_PP_ -> u_angle2/cw_data[117]   hold at FF  +47.81 ps

The ECO stage inserted 710 hold buffers on the 128 ``cw_data`` inputs of ``u_angle3``, and after its reroute every miss lay at a pin of ``u_angle3``:

========= ============ ============ =========== =========== ====== ======
mode      setup before setup after  hold before hold after  slew   slew
                                                            before after
========= ============ ============ =========== =========== ====== ======
func      -23.45 ps    -1,940.33 ps -72.30 ps   -135.26 ps  31     41
angle_off -23.45 ps    -977.45 ps   +3.50 ps    +8.52 ps    31     41
========= ============ ============ =========== =========== ====== ======

Release 1.0's placement had the gate beside its partition by chance.
The top's placement step now moves each clock gate beside its partition's clock pin after global placement (``flow/doa_top/place.tcl``), and the top's stages before the ECO stage run with 14 threads, since the partition's stages were done.

Run top-o is ``make eco-top`` from placement with that fix (07:55 to 09:01 UTC): placement 07:59, clock tree 08:01, routing 08:23 with no violation and no global-route overflow (352,671 um), final 08:26.
The four gates stand at (183.9, 291.2), (183.9, 96.3), (195.0, 96.3) and (388.7, 96.3) um.
The ECO stage found 281 slew violations and inserted 194 buffers, 3 setup endpoints, and 48 hold endpoints (48 hold buffers), changed 724 cells and routed afresh with no violation.
Its own check on the sign-off SDCs (SS setup, FF hold, pins over 0.32 ns at SS):

========= ============ ============ =========== =========== ====== ======
mode      setup before setup after  hold before hold after  slew   slew
                                                            before after
========= ============ ============ =========== =========== ====== ======
func      -48.05 ps    +21.52 ps    +2.77 ps    +9.51 ps    60     0
angle_off -48.05 ps    +21.52 ps    +2.77 ps    +9.51 ps    60     0
scan      met          met          +2.77 ps    +9.51 ps    60     0
========= ============ ============ =========== =========== ====== ======


Sign-off
--------

Both levels were signed off in the working build with ``--record``, which renewed ``runs/signoff.csv``; the partition first, then its release run, then the top once that release run had ended, then the top's release run (``make release-top``), which compared its figures with the renewed record:

=========================================================== ====================================================================================================
run                                                         verdict
=========================================================== ====================================================================================================
``signoff run signoff/doa_angle.toml --record -j 4``        ``SIGNOFF PASS doa_angle: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``
``signoff run signoff/doa_angle.toml --release -j 4``       ``SIGNOFF PASS doa_angle: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``
``signoff run signoff/doa_top.toml --record -j 8``          ``SIGNOFF PASS doa_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record``
``signoff run signoff/doa_top.toml --release -j 8``         ``SIGNOFF PASS doa_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults``
=========================================================== ====================================================================================================

============================ ====================================== ======================================
figure                       angle-j                                top-o
============================ ====================================== ======================================
setup, worst (SS)            +4.3 ps                                +21.5 ps (func)
hold, worst (FF)             +7.8 ps                                +9.5 ps (func and scan)
clock slew at TT             18.4 ps                                45.3 ps (limit 60 ps)
port skew at SS              16.6 ps                                14.0 ps (clk_core, limit 45.5 ps)
cells after synthesis        32,269                                 23,397
wire length                  262,537 um                             301,341 um
mutants                      29 of 30, control 19 of 20             30 of 30, control 17 of 20
coverage, lines and branches 98.9%, 98.1%                           99.5%, 99.3%
gate simulation              2 of 2                                 24 of 24
DRC                          clean on 73 of 361 windows             clean on 464 of 2,320 windows
LVS                          0 of 40,878 nets open, no short        0 of 27,721 nets open, no short
============================ ====================================== ======================================

Own checks on the final databases:

============================= ==========================================================================================================
check                         result
============================= ==========================================================================================================
``check-floorplan-routed``    52.9% of 32,979 um2 (limit 53%): passes
``check_slvt.py``             partition 15.11%, top 3.50%: passes
``scan-shift-angle``          4,753 scan flops on 4 chains, shift clean, both negative inputs rejected: passes
``scan-shift-top``            23,222 scan flops on 20 chains, 0 on none, shift clean, the cut chain's negative input fails: passes
``check-domains``             292 of 292 outputs on their own clamp, each link's 73 enables from its own register, the UPF's eight strategies
                              match, and the six negative inputs fail: passes
``check-channels``            11.976, 12.000 and 11.964 um, the moved-block negative fails: passes
``flat-timing``               setup +4.3 ps, hold +18.7 ps at SS; setup +207.9 ps, hold +9.5 ps at FF
``mbist-sim``                 44 of 44 macros pass, and the stuck bit in ``u_angle2.u_bank5`` fails that macro alone
``ir-maps``                   VDD 1.37%, VDD_ANG 1.19%, VSS 1.37% at the top, VDD_ANG 0.38% in the partition
``power-cycle``               4,221 top flops watched, 0 clamp outputs off 0 under isolation, 52 points in 4 frames equal to the
                              model's; the early-release and open-clamp runs fail as required: passes (2,947 s)
============================= ==========================================================================================================


Power-cycle simulation
----------------------

The first run of ``make power-cycle`` on top-o's and angle-j's final netlists failed before the power cycle began::

    error: point_tvalid is unknown before the power cycle (cycle 6150, 5590.4 ns)
    note: top flop u_detect.u_cfar.operand_reg[29]$_DFFE_PP_ at cycle 5234 went from known to unknown before the power cycle

The synthesis netlists of both levels failed the same way, so the layout is not the cause.
A waveform of cycles 5215 to 5240 traced the first unknown net to ``u_detect.level_half_reg``, fed from ``level_bin_reg``, registers without a reset that hold x until the first level request; the synthesized logic that they share with the CFAR's read path turned that x into x on bits 28 and 29 of the CFAR's operands.
The sign-off's gate simulation of the same netlists, two-state from three random starts and from all ones, passes every bench run, so the value does not matter to any output.
The bench now starts every flop at 0 (``cell_models`` with ``zero_start``), so that the only unknowns are those that it forces into the partitions while the rail is off; the scan shift and memory BIST benches keep their unknown start.
The run again (09:49 to 10:39 UTC) passed::

    power_cycle: 4221 top flops, 4221 watched from the rail going off, 0 of the others loaded later
    power_cycle: 292 clamp outputs checked, 0 cycles with one of them not 0 while isolation was on
    power_cycle: 4 frames (2 angle, 2 detection-only) with 52 points checked
    power_cycle: PASS

Its early-release run failed with top flops capturing unknown partition outputs while the rail was off, and its open-clamp run with the clamp output of ``u_angle1.pk_valid`` unknown under isolation, as the target requires.
Every top flop is now watched from the rail going off (4,014 of 4,218 in run clean-a, where the others were still unknown from the start).

Layout pictures
---------------

``make pictures PICTURE_TOP_RUN=top-o PICTURE_ANGLE_RUN=angle-j PICTURE_DIR=build/pictures/out`` drew both pictures from the databases of this build that the target reads, and the partition's was copied into runs/.
The top's picture is byte for byte the committed one of top-o.
The partition's was not drawn at first, because the picture script took its list of letters from an older copy of the font, which had no J; it now takes the list from the font itself, and its negative input, a run name with a character that the font lacks, fails as the target requires.
Its layout equals angle-i's picture pixel for pixel; only the 44 pixels of the title differ.

Not run
-------

``make views`` wrote every view of both levels from these databases (``views.rst``).


- No single ``make signoff`` invocation ran from a clean checkout of this commit. The stages were built by their own targets (``make abstract-angle abstract-angle-eco``, ``make synth-top``, ``make final-top``, ``make eco-top``) in one build folder that started empty, top-o from placement on top-n's synthesis and floorplan, whose inputs it shares, and the sign-off runs by the commands that ``make signoff`` calls. Run clean-e later did that at commit c96ed98, whose stage inputs are these, and reproduced angle-j and top-o (``clean-e.rst``).
- angle-j's files were not compared byte for byte with angle-i's, whose build was not at hand; its sign-off figures equal angle-i's.
- The lane occupancy in the workload window (about 71%) was read with a probe in a scratch copy of the RTL, which is not committed.

