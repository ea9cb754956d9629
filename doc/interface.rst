Interface
=========

This chapter specifies what is seen at the ports of ``doa_top`` and ``doa_angle`` and in the register map.
It is written to be verified from. Arithmetic and data formats are in the specification chapter, section Arithmetic.

Top ports
---------

All ports except the register port are synchronous to ``clk_core``.

================== ===== ======= ==========================================================
port               dir   width   function
================== ===== ======= ==========================================================
clk_core           in    1       core clock, 1.1 GHz
rst_core_n         in    1       core reset, asynchronous assertion, active low
clk_reg            in    1       register port clock, 200 MHz, asynchronous to clk_core
rst_reg_n          in    1       register port reset, asynchronous assertion, active low
cube_tdata         in    128     four complex samples, lane e in bits 32e+31 to 32e, I low
cube_tvalid        in    1       AXI4-Stream valid
cube_tready        out   1       AXI4-Stream ready, driven by a register
cube_tlast         in    1       last beat of a range row
cube_tuser         in    1       first beat of a frame
point_tdata        out   64      point, format in the specification
point_tvalid       out   1       AXI4-Stream valid
point_tready       in    1       AXI4-Stream ready
point_tlast        out   1       last point of a frame
reg_req            in    1       register request, four-phase
reg_write          in    1       1 for a write
reg_addr           in    8       word address
reg_wdata          in    32      write data
reg_ack            out   1       register acknowledge
reg_rdata          out   32      read data, valid while reg_ack is high
pwr_ang_req        out   1       VDD_ANG rail request
pwr_ang_ack        in    1       VDD_ANG rail good
scan_en            in    1       scan shift enable
scan_in            in    20      scan chain inputs
scan_out           out   20      scan chain outputs
test_mode          in    1       test mode, static during test
================== ===== ======= ==========================================================

Scan chains 0 to 15 are the partitions' chains (chain 4p+c is chain c of ``u_angle``\ p).
Chains 16 to 18 are the top's clk_core chains and chain 19 the top's clk_reg chain.
Outside test mode ``scan_en`` and ``scan_in`` must be held low, because the scan-inserted netlist shifts whenever ``scan_en`` is high. ``scan_out[15:0]`` is then low.
Through scan shift the tester holds ``test_mode``, ``pwr_ang_ack``, ``rst_core_n`` and ``rst_reg_n`` high, so that the partition chains pass their clamps.

Cube input
----------

A beat is transferred when ``cube_tvalid`` and ``cube_tready`` are both high at a rising edge of ``clk_core``.
A row is 1024 beats. Beat k of a row carries Doppler bin k/16 (integer division) and azimuth channel k mod 16.
A frame is ``FRAME_ROWS`` rows. The top counts beats and rows itself.
``cube_tlast`` must be high exactly on beat 1023 of each row and ``cube_tuser`` exactly on beat 0 of row 0.
A mismatch sets ``FLAGS.CUBE_FORMAT`` and is otherwise ignored, so the beat count stays in charge.

``cube_tready`` is low during core reset, while memory BIST runs, and at the first beat of a row when that row cannot be taken.
A row can be taken when both of these hold:

* its ring entry is free, which means that the row 16 rows earlier has been tested by the CFAR, has been used as training for every row that needs it, and has no detection whose points are not yet in the point queue;
* in an angle frame, the partition that owns the row has a free slot.

While the sequencer is IDLE or RUNNING, the first row of every frame also waits for a free slot in partition 0, because the frame's mode is fixed only when its first beat is accepted.
Once the first beat of a row is accepted, ``cube_tready`` stays high for the rest of the row, so the source can always send a row at full rate.
The source may hold ``cube_tvalid`` low at any time. ``cube_tready`` does not depend on ``cube_tvalid``.

Point output
------------

A point is transferred when ``point_tvalid`` and ``point_tready`` are both high.
``point_tvalid`` stays high with stable data until the point is taken.
``point_tlast`` is high on the last point of a frame, and equals bit 61 of ``point_tdata``.
A frame without detections gives exactly one point with the empty bit set and ``point_tlast`` high.
All points of a frame leave before the first point of the next frame.
Within a frame, points of different rows and of different partitions leave in any order.
The peaks of one detection leave in rank order, and the detection-only points of one row leave in rising Doppler bin.

``point_tready`` may be low for any number of cycles. The stall propagates upstream as described in the specification, section Back-pressure, and no point is lost or duplicated.

Register port
-------------

The register port is a four-phase handshake on ``clk_reg``.
Every ``reg_`` input is sampled by a ``clk_reg`` register next to the pins and every ``reg_`` output is driven by one.

1. The host drives ``reg_write``, ``reg_addr`` and ``reg_wdata`` and then raises ``reg_req``. They must stay stable while ``reg_req`` is high.
2. The block performs the access in the ``clk_core`` register file and raises ``reg_ack``. For a read, ``reg_rdata`` holds the data from one ``clk_reg`` cycle before ``reg_ack`` rises until ``reg_ack`` falls.
3. The host lowers ``reg_req``.
4. The block lowers ``reg_ack``. The host may start the next access once it has seen ``reg_ack`` low.

A request is not acknowledged while ``clk_core`` logic is in reset. A request that is pending when the core reset ends is performed after it ends.
There is one exception, because no asynchronous path enters the ``clk_reg`` domain. An access that the core completed just before a core reset began can still be acknowledged up to 4 ``clk_reg`` cycles into the reset.
An access that a core reset cuts off before ``clk_reg`` has seen its completion is performed again after the reset. Software must therefore allow for a write in flight at a core reset taking effect twice.
An access completes in at most 8 ``clk_reg`` cycles plus 8 ``clk_core`` cycles from ``reg_req`` rising to ``reg_ack`` rising.

Registers
---------

Addresses are word addresses. Unmapped addresses read as zero and ignore writes.
Reserved bits and write-only registers read as zero.

======== ============== ====== ================================================================= ============
address  name           access bits                                                              reset
======== ============== ====== ================================================================= ============
0x00     ID             RO     [31:0] 0x0D0A0100                                                 0x0D0A0100
0x01     CONTROL        RW     [0] ANGLE_POWER, [1] ANGLE_RUN                                    0
0x02     STATUS         RO     [2:0] sequencer state, [3] frame in progress, [4] BIST busy       0
0x03     FLAGS          W1C    [0] TABLE_DROP, [1] CUBE_FORMAT, [2] BIST_REFUSED                 0
0x04     FRAME_ROWS     RW     [8:0] rows a frame, 9 to 256                                      64
0x05     CFAR_ALPHA     RW     [15:0] threshold factor, unsigned, 4 fraction bits                0x0080
0x06     VSTEP          RW     [15:0] velocity of one Doppler bin, signed                        1
0x07     EGO_VX         RW     [15:0] ego velocity x, signed                                     0
0x08     EGO_VY         RW     [15:0] ego velocity y, signed                                     0
0x09     EGO_VZ         RW     [15:0] ego velocity z, signed                                     0
0x0A     BIST_CONTROL   WO     [0] start                                                         0
0x10     TABLE_ADDR     RW     [8:0] index, [18:16] target                                       0
0x11     TABLE_DATA     WO     [31:0] table word                                                 0
0x20     BIST_TOP       RO     [0] done, [1] ring0, [2] ring1, [3] cosine, [4] queue failed      0
0x21     BIST_ANGLE0    RO     [0] done, [8:1] bank0 to bank7, [9] weights, [10] beams failed    0
0x22     BIST_ANGLE1    RO     as BIST_ANGLE0                                                    0
0x23     BIST_ANGLE2    RO     as BIST_ANGLE0                                                    0
0x24     BIST_ANGLE3    RO     as BIST_ANGLE0                                                    0
0x30     FRAME_COUNT    RO     [31:0] frames completed at the point output                       0
0x31     POINT_COUNT    RO     [31:0] points transferred at the point output                     0
======== ============== ====== ================================================================= ============

``FRAME_ROWS`` takes the written 32-bit value as unsigned and limits it to the range 9 to 256, so 300 and 0xFFFFFFFF both store 256.
A value written while a frame is in progress acts from the next frame.
A write of ``CFAR_ALPHA``, ``VSTEP`` or the ego velocity during a frame takes effect at some cell of that frame, which is not specified, and for every cell from the next frame. Software writes them between frames.
``BIST_ANGLE0`` to ``BIST_ANGLE3`` read 0 while the partitions are isolated or in reset, so a power-down or a core reset clears them.

``STATUS[3]`` is set from a frame's first accepted beat until its last point has been transferred at the point output.
``STATUS[4]`` is set from a BIST start until the top controller and every started partition controller are done. The cube input is held during that time, and table writes are dropped and flagged (section Table access).

Sequencer states in ``STATUS[2:0]``:

===== ============ ==========================================================
code  state        meaning
===== ============ ==========================================================
0     OFF          VDD_ANG off or not requested, partitions isolated
1     POWER_UP     power-up sequence in progress
2     IDLE         powered-idle, weights and settings can be written
3     RUNNING      frames start in angle operation
4     DRAIN        stopping, angle frames still outstanding
5     POWER_DOWN   power-down sequence in progress
===== ============ ==========================================================

Table access
------------

``TABLE_ADDR`` selects a table and a word. A write of ``TABLE_DATA`` writes that word and then adds one to the index (modulo 512).

======= ================================ =============================================================
target  table                            allowed in
======= ================================ =============================================================
0       cosine table, index 0 to 255     every state but RUNNING and DRAIN, and not while BIST runs
1 to 4  cfg space of u_angle0 to 3       IDLE only, and not while BIST runs
7       cfg space of all four partitions IDLE only, and not while BIST runs
======= ================================ =============================================================

A ``TABLE_DATA`` write outside the allowed states is dropped, sets ``FLAGS.TABLE_DROP`` and still advances the index.
A write to the cosine table at an index of 256 or more, or to targets 5 and 6, is dropped and flagged the same way.

The cfg space of a partition is:

========= ============ ====================================================
cfg_addr  name         contents
========= ============ ====================================================
0-255     weights      word (b/2)*16+a: beams b and b+1 of channel a
256       ELEV_SHIFT   [3:0] shift that rounds azimuth beams, reset 8
257-511   reserved     writes ignored
========= ============ ====================================================

The weights and ``ELEV_SHIFT`` are lost when VDD_ANG goes off, at a partition reset (``ELEV_SHIFT`` returns to 8) and, for the weights, when partition BIST runs.
Top BIST leaves every word of the cosine table zero. Software reloads the tables after each of these.

Requests that meet
------------------

============================================== ===============================================================================
case                                           outcome
============================================== ===============================================================================
CONTROL written during POWER_UP or POWER_DOWN  the sequence in progress completes, then the sequencer follows CONTROL
ANGLE_RUN set while OFF                        no effect until ANGLE_POWER is set and the power-up ends
ANGLE_RUN cleared while RUNNING                the next frame is detection-only; DRAIN lasts until the last angle frame is done
ANGLE_POWER cleared while RUNNING              as ANGLE_RUN cleared, then the power-down follows DRAIN
ANGLE_RUN set while DRAIN                      DRAIN completes, then IDLE and RUNNING are entered at frame boundaries, so with
                                               frames back to back the first frame after the drain is still detection-only
table write while RUNNING or DRAIN             cosine and cfg writes are dropped and flagged
table write while OFF                          cfg writes dropped and flagged, cosine writes performed
BIST start while a frame is in progress        refused, FLAGS.BIST_REFUSED set
BIST start while RUNNING, DRAIN or sequencing  refused, FLAGS.BIST_REFUSED set
BIST start while OFF                           top BIST runs, partition BIST is not started and its done bits stay 0
BIST start while IDLE                          top and all partition controllers run
BIST start while BIST runs                     refused, FLAGS.BIST_REFUSED set
register access during BIST                    performed normally; the cube input is stopped
register access during core reset              not acknowledged until the reset ends, then performed
FLAGS write of 1 in the cycle a flag is set    the flag stays set
cube row start and slot release in one cycle   the row waits; the slot counts as free from the next cycle
============================================== ===============================================================================

Power control
-------------

``pwr_ang_req`` and ``pwr_ang_ack`` are synchronous to ``clk_core``.
The regulator raises ``pwr_ang_ack`` after it has brought VDD_ANG up in answer to ``pwr_ang_req`` high, and lowers it after VDD_ANG is off in answer to ``pwr_ang_req`` low.
The block never raises ``pwr_ang_req`` while ``pwr_ang_ack`` is still high from an earlier request.
With ``test_mode`` high, ``pwr_ang_req`` is held high.

Partition ports
---------------

Every partition input except ``clk_core``, ``rst_n``, ``scan_en``, ``scan_in`` and ``test_mode`` is captured by a register next to its pin, and every output except ``scan_out`` is driven by one.

============== ===== ====== ===============================================================
port           dir   width  function
============== ===== ====== ===============================================================
clk_core       in    1      gated core clock from the top
rst_n          in    1      synchronous reset, active low, at least 16 cycles
cw_valid       in    1      cube word valid
cw_first       in    1      first beat of a row
cw_data        in    128    beat
det_valid      in    1      hit mask message valid
det_row        in    8      row tag
det_mask       in    64     hit mask, bit d for Doppler bin d
det_credit     out   1      one-cycle pulse, one mask message taken
pk_valid       out   1      peak message valid, one cycle a peak
pk_row         out   8      row tag of the detection
pk_doppler     out   6      Doppler bin of the detection
pk_azimuth     out   5      azimuth beam
pk_elevation   out   3      elevation bin
pk_power       out   32     peak power
pk_last        out   1      last peak of this detection
pk_credit      in    1      one-cycle pulse, one peak buffer freed in the top
slot_free      out   1      one-cycle pulse, one row slot released
cfg_we         in    1      cfg write
cfg_addr       in    9      cfg address
cfg_wdata      in    32     cfg data
bist_start     in    1      one-cycle pulse, start memory BIST
bist_done      out   1      BIST finished, held until the next start or reset
bist_fail      out   10     per-macro fail, [7:0] banks, [8] weights, [9] beams
scan_en        in    1      scan shift enable
scan_in        in    4      scan chain inputs
scan_out       out   4      scan chain outputs
test_mode      in    1      test mode
============== ===== ====== ===============================================================

Partition link rules
--------------------

* After ``rst_n`` ends the partition holds two free slots, has two ``det_`` credits to give, and holds four ``pk_`` credits.
* The top sends ``cw_`` beats of a row only into a free slot. Rows go into slot 0, 1, 0, 1 and so on from reset. A row is 1024 beats, with ``cw_first`` on its first beat. Beats of one row may have gaps.
* The top sends the hit mask of a row only after the row's last beat, with one ``det_`` credit. The masks arrive in the order of the rows.
* The partition pulses ``det_credit`` one cycle after the scheduler takes the mask's last detection. The scheduler takes a detection 0 to 7 cycles after the later of the cycle in which the lanes start the detection before it and the second cycle after its mask's ``det_valid`` (the specification, section Schedule of the lanes). The lanes start a detection two or more cycles after the scheduler takes it, so the credit comes before the lanes start the mask's last detection. If the mask's ``det_valid`` comes two or more cycles before the lanes start the detection before its last one, the credit comes 1 to 8 cycles after that start, at least 3072/LANES - 8 cycles before the last detection starts. For an empty mask it pulses once the slots of every earlier row have been released, three cycles after its ``det_valid`` at the earliest.
* The partition pulses ``slot_free`` for a row when the mask has arrived and the azimuth phase of the row's last detection has finished reading its banks, or when the mask is empty.
* The partition sends a ``pk_`` message only while it holds a credit. It returns one to four peaks for every detection, the last with ``pk_last``.
* ``pk_credit`` and ``det_valid`` can arrive in any cycle, also in the cycle in which the partition sends.
