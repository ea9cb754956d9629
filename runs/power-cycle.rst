Power cycle of VDD_ANG
======================

``make power-cycle`` simulates the top's netlist with four copies of the partition's netlist in Icarus Verilog 13.0, four-state, through one full power cycle of VDD_ANG under traffic.
By default it reads the ECO-stage netlists (``6_final.v``) of both levels. Those did not exist yet, so the run below used the synthesis netlists (``1_2_yosys.v``) of ``doa_top`` and ``doa_angle`` of runs angle-h and top-j (commit 59a1b78), copied out of the flow folders and passed with ``POWER_CYCLE_TOP_NETLIST`` and ``POWER_CYCLE_ANGLE_NETLIST``.
The synthesis netlists have no scan flops and no clock tree. The run on the final netlists is still to be done, and only that run speaks for the signed-off design.

The cells are the kit's RVT Verilog models with a 10 ps clock-to-output on every flop, and the LVT and SLVT cells are renamed copies, as in the memory BIST run. The macros are the models of ``rtl/models``. No SDF is read.

Testbench
---------

``tb/power_cycle_tb.sv`` drives the cube input, the register port and the rail handshake, and holds ``point_tready`` high and the scan and test ports low.
The regulator answers ``pwr_ang_req`` rising after 40 clk_core cycles and falling after 60. The clocks are clk_core at 0.909 ns and clk_reg at 5 ns.
It uses the case ``tests/cases/power`` of the reference model, whose five frames have 9 rows, the smallest ``FRAME_ROWS``. Frame 1 is not sent.

==== =============================================================================================== ============
step sequence                                                                                        rail
==== =============================================================================================== ============
1    both resets, ``ANGLE_POWER`` written, power-up to IDLE                                          on
2    cosine table and weights written into the macro models, ``ELEV_SHIFT`` and settings by the port on
3    ``ANGLE_RUN`` set, frame 0 (angle) sent                                                         on
4    ``ANGLE_RUN`` cleared at beat 3072 of frame 0, DRAIN, IDLE, then ``ANGLE_POWER`` cleared        on, then off
5    frames 2 and 3 (detection-only) sent once the sequencer is OFF                                  off
6    ``ANGLE_POWER`` written, power-up with the partitions' reset to IDLE                            on
7    256 weight words and ``ELEV_SHIFT`` written to cfg target 7 through the port                    on
8    ``ANGLE_RUN`` set, frame 4 (angle) sent, ``FRAME_COUNT`` and ``POINT_COUNT`` read               on
==== =============================================================================================== ============

``scripts/power_cycle_lists.py`` reads both netlists through yosys, with the kit's Liberty files for the cells, and writes the bench's force and watch lists.
It finds the 292 clamps (73 a link), traces each clamp's input back through buffers to its partition pin, and each enable back through buffers and inverters to the isolation flop.
It lists every flop of the top, every flop, macro and output of the partition, and the flops that drive the partition's outputs.
It fails when a clamp is missing or is not a kit AND cell, when an input or enable comes from elsewhere, or when the partition has other than 73 output bits.
A copy of the top netlist without ``link[2].u_link.u_clamp.g_bit[5].u_and`` failed with ``error: link 2 has no clamp for bits [5]``.

Forces
~~~~~~

When ``pwr_ang_ack`` falls, every flop output of each partition copy (4,754), the read data and contents of its 10 macros and its 73 output bits are forced to x.
The forces hold until ``pwr_ang_ack`` rises. Each partition copy then keeps forced power-up values through its first clock edge and is released at the next falling edge.
The power-up values are random (fixed seed) for the flops inside the partition, and x on the D input of the 68 flops that drive its outputs, so those outputs stay x until they are loaded.
The macro contents stay x until written. The same power-up values are set after the core reset at the start of the run.

The random values are a workaround. In the first run, which released every flop with x, the lane accumulators of ``u_angle0`` kept x in ``g_lane[3].u_lane.loop_real`` bits 26 and 54 through every ``clear``, because the synthesized adder reconverges on the feedback that the RTL selects to 0.
Their x reached the peak unit and ``pk_valid``, and so the top, during frame 0 before any power cycle.

The top's four macros start from zeros and the bench writes the first cosine table and weights straight into the macro models, to save 512 register writes.

Checks
~~~~~~

The bench fails on any of these:

* a clamp output other than 0 while the sequencer's isolation register, one cycle later, is set, or isolation off while the rail is off,
* a watched top flop that goes x while the rail is off or after power-up,
* ``pwr_ang_req``, ``cube_tready``, ``point_tvalid``, ``point_tlast``, ``point_tdata``, ``reg_ack`` or ``reg_rdata`` going x after being known,
* a point that differs from the model's points of its frame, compared as a multiset with bit 61 cleared, a point of the wrong kind (bit 62), or bit 61 unequal to ``point_tlast``,
* ``STATUS`` never showing DRAIN, a set bit in ``FLAGS`` after a load, or ``FRAME_COUNT`` and ``POINT_COUNT`` other than the frames and points received,
* no progress for 30,000 cycles, the watchdog at 400 us of simulated time, or the 7,200 s time-out of each simulation (``POWER_CYCLE_SECONDS``).

When ``pwr_ang_ack`` falls, the bench samples the D input of every top flop. A flop whose D is known is watched from then on, and the others are listed with their reason.
A watched flop that captures a clamp output and goes x after isolation is released, because its partition pin has not been loaded since the partition's reset, is listed instead of failing.

Result
------

``make -f Makefile -f mk/power_cycle.mk power-cycle`` with the two synthesis netlists ended with ``power_cycle: PASS``.

=============================================== ====================================================
figure                                          value
=============================================== ====================================================
simulated time                                  56,608.8 ns (about 62,300 clk_core cycles)
VDD_ANG off (``pwr_ang_ack`` low)               12,837.8 ns to 32,643.1 ns
isolation released after power-up               32,675.8 ns
frames                                          0 and 4 angle, 2 and 3 detection-only while off
points checked                                  52 (20, 4, 8 and 20), all equal to the model's
top flops                                       4,218
top flops watched from the rail going off       4,014
top flops listed                                204 at the rail going off, 92 after power-up
listed flops loaded later                       40
clamp outputs checked                           292, none other than 0 while isolation was on
partition state forced in each copy             4,754 flops, 10 macros, 73 output bits
=============================================== ====================================================

The log reads, in part::

  power_cycle: pwr_ang_ack fell at 12837.8 ns, 19016 partition flops forced to x
  power_cycle: frame 2: 4 detection-only points while the rail is off, 4 expected
  power_cycle: frame 3: 8 detection-only points while the rail is off, 8 expected
  power_cycle: pwr_ang_ack rose at 32643.1 ns
  power_cycle: frame 4: 20 angle points after power-up, 20 expected
  power_cycle: 4218 top flops, 4014 watched from the rail going off, 40 of the others loaded later
  power_cycle: 200 listed as not loaded since reset, 4 with an unknown D at rail off, 92 as copies of unloaded partition outputs
  power_cycle: PASS

Listed top flops, none of which failed:

=============================================== ===== =================================================================
registers                                       flops reason
=============================================== ===== =================================================================
``u_point_unit.g_peak[0-3].u_buffer.entry_reg`` 100   x at the rail going off, never loaded since reset
``u_point_unit.u_queue_control.spare_reg``      64    x at the rail going off, never loaded since reset
``u_detect.u_status.reach_reg``, ``angle_reg``  28    x at the rail going off, never loaded (ring entries 9 to 15)
``u_dispatch.hit_row``                          8     x at the rail going off, never loaded since reset
``u_detect.u_cfar.reach_reg``, ``mask_angle``   4     loaded, then D x from cycle 13,155, loaded again in IDLE
``link[0-3].u_link.pk_*_q``                     92    x after power-up, copies of a partition output before its first peak
=============================================== ===== =================================================================

The 92 link flops are 23 a link, on ``pk_row``, ``pk_doppler``, ``pk_azimuth``, ``pk_elevation`` and ``pk_last``.
The ring entries 9 to 15 are never written, because each frame has 9 rows and frame 1 is not sent.
The CFAR loads ``reach_reg`` and ``mask_angle`` from the status of the next ring entry on every cycle in IDLE, which is x until that entry is written.

Negative runs
-------------

The target runs the same compiled bench twice more, one run after the other on the second thread, and passes only if both fail with the expected errors.
``+release_early`` forces the isolation flop's output to release the clamps one cycle before ``pwr_ang_ack`` rises, and lets go when the sequencer releases isolation.
``+open_clamp=u_angle1.pk_valid`` forces that clamp's output to follow its input from the moment ``pwr_ang_ack`` falls, as a clamp with its isolation input tied inactive would.

============= =================================================================== ================ ========= ======
run           first errors                                                        simulated to     errors    wall
============= =================================================================== ================ ========= ======
early release ``link[3].u_link.slot_free_q`` and 11 more link flops x at 32,642.7 ns, 32,702.2 ns      1,398     1,032 s
              clamp output of ``u_angle0.bist_fail[0]`` x at 32,643.1 ns
open clamp    ``link[1].u_link.pk_valid_q`` x at 12,838.3 ns, clamp output of      12,897.8 ns      939       824 s
              ``u_angle1.pk_valid`` x at 12,838.7 ns
============= =================================================================== ================ ========= ======

Both runs closed with ``power_cycle: FAIL`` and vvp exit 1, and the target's checks on their logs passed.
In the early-release run the x passed the 36 cycles until the sequencer released isolation, and in the open-clamp run it went on from ``link[1]`` into the peak buffer and the speed unit of the point generator.
An earlier version of the bench printed the early-release run's errors of the link flops but not the clamp's, because the report limit was spent before the falling edge that checks the clamps. The first clamp error of each isolation period is now always printed.

Run time
--------

The target was run as ``make -f Makefile -f mk/power_cycle.mk power-cycle`` with ``POWER_CYCLE_TOP_NETLIST``, ``POWER_CYCLE_ANGLE_NETLIST`` and ``POWER_CYCLE_WORK`` pointing at the copies of the synthesis netlists and a build folder.
The Makefile includes ``mk/power_cycle.mk`` itself by now, so make read the recipe twice and warned that the second one overrides the first, which is the same. ``make power-cycle`` runs it alone.
It took 2,544 s of wall time, of which about 75 s went to the generator's yosys read and the compile.
The normal run took 2,507 s on one thread. The two negative runs took 1,032 s and 824 s one after the other on a second thread.
That is about 62,300 clk_core cycles in 2,507 s, or 25 a second on average, slower while the partitions are powered and faster while they are off.

The run is already at its smallest. It needs an angle frame on each side of the cycle and two detection-only frames while the rail is off, and 9 rows is the smallest frame.
The weight reload through the port (257 register writes) cannot be skipped either, because the weights are lost with the rail.

Findings and gaps
-----------------

* Synthesis merged the four links' ``isolate_q`` registers into one, ``link[0].u_link.isolate_q``, which drives the enables of all 276 link clamps. The specification has each link register the isolation next to its clamps. The generator prints the flop behind each link's enable, which must be read again on the final netlist.
* The partition's flops come up with random values rather than x, see Forces. The bench therefore does not show that a partition reset clears every state that an x start would leave.
* Only top flops are watched. X written into the top's macros while the rail is off would be seen only through the flops that read them.
* The 128 clamps on ``pk_power`` feed no top flop, so for them only the clamp output itself is checked.
* The open-clamp negative starts at the rail going off, not at time 0, so it shows the check during the cycle rather than at the first power-up.
* The top macros start from zeros. The run with ``+memories_unknown`` was not made.
* Timing, the clock tree and scan flops were not simulated, and the final netlists were not run.

Run on the final netlists of top-m and angle-i
----------------------------------------------

The first run of ``make power-cycle`` on the ECO stages' netlists (``6_final.v``) of top-m and angle-i failed.
All three runs stopped at 39,898.8 ns (43,893 cycles) with ``error: sequencer in state 3, expected 2``: ``ANGLE_RUN`` had been cleared at beat 3,072 of frame 0, and the sequencer never left RUNNING; no frame ended (normal run 3,461 s, early release 3,468 s, open clamp 4,019 s), so the negative runs failed for this reason, not for theirs.

What was read in scratch simulations of the same netlists with monitors added (none of them is part of the target):

- From the first power-up, ``u_angle0`` and ``u_angle3`` drove ``pk_valid`` at 1, ``slot_free`` stayed low, and the point output carried points before any frame was sent.
- In ``u_angle0`` the flop ``u_peaks.pk_valid$_SDFF_PN0_`` held QN at 0, the random power-up value that the bench forces at 32 ns, while the partition's reset was asserted and the flop's D input read the reset value: the force was never released.
- The bench released the power-up forces from four threads forked with ``join_none`` inside the automatic task ``wake_partitions``. A counter of those releases stayed at 0 while a counter of the partition clock's edges rose from 85 ns; in one probe with more monitors the force was released, in the others not. Icarus did not run the forked threads reliably.

The releases now run in four static processes, one for each partition's clock port, which ``wake_partitions`` arms (``tb/power_cycle_tb.sv``); what they do, and when, is unchanged.

The second run (``make power-cycle``, the normal run on one thread and both negative runs one after the other on a second) printed::

  power_cycle: isolation released at 115.4 ns
  power_cycle: frame 0: 20 angle points before the power cycle, 20 expected
  power_cycle: pwr_ang_ack fell at 12837.8 ns, 19016 partition flops forced to x
  power_cycle: frame 2: 4 detection-only points while the rail is off, 4 expected
  power_cycle: frame 3: 8 detection-only points while the rail is off, 8 expected
  power_cycle: pwr_ang_ack rose at 32643.1 ns
  power_cycle: isolation released at 32675.8 ns
  power_cycle: frame 4: 20 angle points after power-up, 20 expected
  power_cycle: 4218 top flops, 4014 watched from the rail going off, 40 of the others loaded later
  power_cycle: 200 listed as not loaded since reset, 4 with an unknown D at rail off, 92 as copies of unloaded partition outputs
  power_cycle: 292 clamp outputs checked, 0 cycles with one of them not 0 while isolation was on
  power_cycle: 4754 partition flops and 10 macros forced in each copy
  power_cycle: 4 frames (2 angle, 2 detection-only) with 52 points checked
  power_cycle: rail off from 12837.8 ns to 32643.1 ns, isolation released at 32675.8 ns, simulated time 56608.8 ns
  power_cycle: PASS
  vvp exit 0, wall time 4192 s

Negative runs: ``+release_early`` ended with ``power_cycle: FAIL, 1398 errors`` (``vvp exit 1, wall time 1912 s``), its first error ``error: top flop link[3].u_link.pk_last_q$_DFF_P_, which captures u_angle3.pk_last, went unknown while the rail is off (cycle 35911, 32642.7 ns)``; ``+open_clamp=u_angle1.pk_valid`` ended with ``power_cycle: FAIL, 939 errors`` (``vvp exit 1, wall time 1483 s``), its first error ``error: top flop link[1].u_link.pk_valid_q$_DFF_P_, which captures u_angle1.pk_valid, went unknown while the rail is off (cycle 14124, 12838.3 ns)``. The target's checks on their logs passed.

Run in the clean checkout of run clean-a
----------------------------------------

``make power-cycle`` ran again as a part of ``make signoff`` in the clean checkout of run clean-a (commit 3649e4b), on its final netlists, which are byte for byte those of top-m and angle-i (``clean-run.rst``).
The normal run printed the same lines as the second run above and ended with ``power_cycle: PASS`` (``vvp exit 0, wall time 4607 s``).
``+release_early`` ended with ``power_cycle: FAIL, 1398 errors`` (2,030 s) and ``+open_clamp=u_angle1.pk_valid`` with ``power_cycle: FAIL, 939 errors`` (1,664 s), with the same first errors as above, and the target's checks on their logs passed.
The generator found the isolation enables of all four links on ``link[0].u_link.isolate_q``, which is the open item on the merged isolation register.
