Specification
=============

Torbernite-DOA is the detection-and-angle point former of a 4-D imaging radar processor, built in ASAP7 for 1.1 GHz at SS, 0.63 V, 100 C.
The top level ``doa_top`` receives the range-Doppler cube, sums channel magnitudes, runs a 2-D cell-averaging CFAR and turns detections into 64-bit points.
Four copies of the hardened partition ``doa_angle`` (``u_angle0`` to ``u_angle3``) hold the channel vectors of their rows and form a 32 by 8 azimuth-elevation spectrum for each detection.
The partitions sit on the switchable rail VDD_ANG. The top stays on VDD and can run without them in detection-only operation.

Ports, registers and link protocols are in the interface chapter.
The RTL of both levels is frozen, together with the partition outline, the top's L and the bump map of the floorplan chapter. A change to any of them from here on is an ECO, with its own sign-off configuration.

Data flow
---------

A cube row is one range bin. It holds 64 Doppler bins by 64 virtual channels of 16+16-bit samples, sent as 1024 beats of 128 bits.
Beat k carries Doppler bin d = k/16 and azimuth channel a = k mod 16. Lane e of the beat (bits 32e+31 to 32e) is elevation row e, with I in the low half.

================ ========= ======================================================================
stage            level     work
================ ========= ======================================================================
input            top       register the beat at acceptance
magnitude        top       sum the magnitudes of the 64 samples of each cell
row ring         top       16 rows of 64 cells in two 256x64 macros
CFAR             top       test row r once row r+4 is complete, or at the frame's flush
dispatch         top       send the hit mask of row r to partition r mod 4, or hits to the point generator
cube router      top       write every beat of an angle row into partition r mod 4
azimuth          partition 32 beams for each of 4 elevation rows, 16 channels each
elevation        partition 8-point DFT over the 4 elevation rows for each azimuth beam
peaks            partition power of 256 cells, local maxima, up to four by falling power
point generator  top       level from the ring, ego-motion correction, 64-bit point
point queue      top       256x64 macro ahead of the point output
================ ========= ======================================================================

Arithmetic
----------

All values are two's complement unless called unsigned. ``>>>`` is an arithmetic shift right, which rounds toward minus infinity.
``sat16(x)`` limits x to the range -32768 to 32767.

Cell value
~~~~~~~~~~

For a sample (I, Q) the magnitude is ``m = max(|I|, |Q|) + (min(|I|, |Q|) >> 1)``, with ``|-32768| = 32768``.
The cell value x[r][d] is the unsigned sum of m over the 64 samples of the 16 beats of Doppler bin d in row r. It is at most 3,145,728 and is kept as 32 bits.

CFAR
~~~~

The window of row r and bin d holds the cells of rows r-4 to r+4 and bins d-10 to d+10, with bins counted modulo 64.
The guard block is rows r-1 to r+1 and bins d-2 to d+2. The training cells are the window less the guard block.
Rows outside 0 to FRAME_ROWS-1 are left out, so the training count n is 174 for an inner row and 95, 111, 132 or 153 for the first and last four rows (153, 132, 111 and 95 for rows N-4 to N-1).
The cell under test is itself in the guard block.

With T the sum of the training cells, cell (r, d) is a detection when ``16 * n * x[r][d] > CFAR_ALPHA * T``, compared as unsigned integers at full width.

Azimuth beams
~~~~~~~~~~~~~

A detection at row r and bin d uses the samples s[a][e] of beat 16d+a of row r.
Weight word (b/2)*16+a holds w[b][a] in bits 15 to 0 and w[b+1][a] in bits 31 to 16 for even b, each as an 8-bit real part in the low byte and an 8-bit imaginary part in the high byte.

``B[b][e] = sum over a of s[a][e] * w[b][a]``, a complex product without conjugation. B has 32-bit real and imaginary parts and cannot overflow them.

Elevation spectrum
~~~~~~~~~~~~~~~~~~

Each beam is rounded to ``B'[b][e] = sat16(B[b][e] >>> ELEV_SHIFT)``, real and imaginary parts alike.
``X[b][k] = sum over e = 0 to 3 of B'[b][e] * t[(k*e) mod 8]`` for k = 0 to 7, with fixed twiddles t:

=== ====== =======
j   real   imag
=== ====== =======
0   127    0
1   90     -90
2   0      -127
3   -90    -90
4   -127   0
5   -90    90
6   0      127
7   90     90
=== ====== =======

The power of cell (b, k) is ``P = xr*xr + xi*xi`` with ``xr = sat16(Re X >>> 9)`` and ``xi = sat16(Im X >>> 9)``. P is unsigned and below 2^31.

Peaks
~~~~~

Cells are ordered by power and then by index c = 8b + k, so that cell c ranks above cell c' when P[c] > P[c'], or P[c] = P[c'] and c < c'.
A cell is a peak when it ranks above each of its up to 8 neighbours (b±1, k±1 inside 0 to 31 and 0 to 7, no wrap).
The highest-ranking cell is always a peak, so every detection gives at least one.
The partition returns the up to four highest-ranking peaks in rank order. The last of them has ``pk_last`` set.

Point
~~~~~

========= ======= ===================================================================
bits      field   contents
========= ======= ===================================================================
63        empty   1 for the single point of a frame without detections
62        angle   1 for an angle point, 0 for a detection-only point
61        last    last point of the frame, equal to point_tlast
60:59     rank    peak rank 0 to 3, 0 for a detection-only point
58:51     range   row within the frame
50:45     doppler Doppler bin
44:40     azimuth beam b, 0 for a detection-only point
39:37     elev    elevation bin k, 0 for a detection-only point
36:21     speed   radial velocity, signed
20:0      level   min(x[r][d], 2^21 - 1)
========= ======= ===================================================================

An empty point has bits 63 and 61 set, bit 62 set when the frame was an angle frame, and all other fields zero.

The measured velocity is ``vm = sd * VSTEP`` with sd = d for d < 32 and d - 64 otherwise.
For an angle point, the cosine table word at index 8b + k holds three 10-bit signed direction cosines cx (bits 9 to 0), cy (19 to 10) and cz (29 to 20), with 512 standing for 1.
The speed is ``sat16(vm + ((cx*EGO_VX + cy*EGO_VY + cz*EGO_VZ) >>> 9))``. For a detection-only point it is ``sat16(vm)``.

Top micro-architecture
----------------------

Input and magnitude
~~~~~~~~~~~~~~~~~~~

The beat is registered at acceptance (edge E0). The magnitude unit computes four sample magnitudes and their sum in one pipeline and accumulates 16 beats into the cell value.
Two cells form one ring word, the even bin in bits 31 to 0.

Row ring
~~~~~~~~

Every accepted row gets a sequence number q that counts across frames. Its ring entry is q mod 16.
Entries with even q mod 16 are in ``u_ring0`` and odd ones in ``u_ring1``, at word address ((q mod 16) >> 1) * 32 + d/2.
The ring macros have one port each. Magnitude writes take priority over CFAR and point generator reads.

CFAR
~~~~

The CFAR tests rows in order. Row r of a frame with N rows is tested once row min(r+4, N-1) is in the ring.
For each bin it forms column sums of the window's rows and of the guard rows, and slides 21-bin and 5-bin sums along the bins modulo 64.
It produces one decision a bin and the row's 64-bit hit mask, and counts the row's detections.

Dispatch and frames
~~~~~~~~~~~~~~~~~~~

The mode of a frame is fixed when its first beat is accepted. The sequencer can change state at that edge, and the frame is an angle frame when the state entered is RUNNING, that is with ANGLE_POWER and ANGLE_RUN set in IDLE or RUNNING.
Only the rows of angle frames are written into partitions.
The hit mask of a row of an angle frame goes to partition r mod 4 as one ``det_`` message, empty or not. The hits of a row of a detection-only frame go to the point generator one by one in rising bin order.

The dispatcher holds a frame's first hit mask until the previous frame is complete at the point output.
A frame is complete when every row has been tested and dispatched, every detection has its points in the queue, and its last point has been written with the last bit.
The point generator holds back the newest point of the frame in a register. It writes the held point into the queue when the next point of the same frame arrives, and with the last bit when the frame is complete.

Point generator
~~~~~~~~~~~~~~~

The point generator takes peaks from four peak buffers of four entries (one a partition, each entry freeing one ``pk_credit``) and hits from the dispatcher.
For each it reads the cell value from the ring, reads the cosine word for angle points, forms the speed and writes the point.
Each entry of the per-entry outstanding counts (one per ring entry) is raised by the detections of a dispatched row and lowered by each point of a detection-only hit or each peak with ``pk_last``.

Point queue
~~~~~~~~~~~

The queue is a 256-word FIFO in ``u_queue`` with a two-entry output register, so ``point_tvalid`` and ``point_tdata`` come from registers.

Back-pressure
~~~~~~~~~~~~~

A full point queue stops the point generator, which stops taking peaks and so returning ``pk_credit``.
A partition without credits holds its peaks, and its lanes stop before the elevation phase of the next detection.
The partition then takes no mask, so the top holds ``det_`` messages, and the CFAR stops once its mask output is full.
The ring then fills and ``cube_tready`` drops at the next row start.
The input also stops at a row start while the row's partition has no free slot in an angle frame.

Rate bound
~~~~~~~~~~

At full input rate a row arrives every 1024 cycles. Row r can be tested after row r+4 has arrived, and its slot is needed for row r+8, which starts 3072 cycles after row r+4 ends.
A partition therefore has about 3072 cycles less the CFAR latency for the detections of each of its rows.
With ``FRAME_ROWS`` a multiple of 4 and 768 cycles a detection, up to three detections a row pass at full rate without throttling, and a fourth throttles the input by a few hundred cycles a row.
Rows with more detections drop ``cube_tready`` while the slot is busy, and the lanes then run back to back.

With other values of ``FRAME_ROWS`` the bound does not hold at frame boundaries.
Row r of a frame of N rows is tested once row min(r+4, N-1) has arrived, and row 0 of the next frame goes to partition 0 while that partition's older slot may still hold a row from the end of the previous frame.
The first row of a frame can then wait for that slot, even with no detection at all.
Nothing is lost, and the input simply waits.

Partition micro-architecture
----------------------------

Cube write path
~~~~~~~~~~~~~~~

The ``cw_`` inputs are registered at the pins (E2). The bank write register (E3) holds address, data and enable, so the bank samples the beat at E4.
The beat of row slot s with index k goes into bank 4s + k/256 at address k mod 256.

Schedule of the lanes
~~~~~~~~~~~~~~~~~~~~~

The detection queue holds two masks. The scheduler takes the detections of the oldest mask in rising bin order.
A detection occupies the lanes for 3072/LANES cycles, 512*4/LANES for the azimuth phase and 256*4/LANES for the elevation phase, and for any cycles in which the lanes wait for the return buffer (below).
The lanes go from one detection to the next with no idle cycle if the scheduler has taken the next detection before the last cycle of the elevation phase of the one before it.
LANES must divide 4, so the accepted values are 2 and 4 in this design. Each lane is a complex multiplier of a 16+16-bit sample by an 8+8-bit weight with its accumulators.

The scheduler keeps one taken detection ready for the lanes. It searches the oldest mask one group of eight bins a cycle, and takes a detection once the search has reached the detection's group and the lanes have started the detection before it.
A mask becomes the oldest two cycles after its ``det_valid``, or, if a mask is ahead of it, in the cycle after the scheduler takes that mask's last detection.
An empty mask stays the oldest until the slots of every earlier row have been released; under the partition link rules that happens before the next mask arrives.
The scheduler therefore takes a detection 0 to 7 cycles after the later of two cycles: the cycle in which the lanes start the detection before it, and the second cycle after its mask's ``det_valid``.
The delay is the number of groups that the search still has to pass in the later cycle.
The lanes start a taken detection in the later of two cycles: the second cycle after the scheduler takes it, and the cycle after the last cycle of the elevation phase of the detection before it.
A detection taken in that last elevation cycle, or later, therefore starts two cycles after the take, and the lanes are idle for at least one cycle before it.
For example, a mask with detections in bins 2 and 52 whose ``det_valid`` is high in cycle 0 at an idle partition has its detections taken in cycles 2 and 9; the lanes start the first in cycle 4, and ``det_credit`` pulses in cycle 10.
For example at LANES 2, a mask with one detection in bin 0 whose ``det_valid`` is high in cycle 0 at an idle partition is taken in cycle 2, starts in cycle 4 and has its last elevation cycle in cycle 1539.
If the next mask holds one detection in bins 0 to 7, it is taken two cycles after its ``det_valid``; with ``det_valid`` in cycle 1536, 1537 or 1538 it is taken in cycle 1538, 1539 or 1540 and the lanes start it in cycle 1540, 1541 or 1542.

In the azimuth phase with four lanes, lane e works on elevation row e. Cycle t reads bank word (d, a) and weight word p*16+a with p = t/32 and a = (t/2) mod 16, and the lanes accumulate beam 2p + (t mod 2).
After the 32 cycles of beam pair p, the eight beams 2p and 2p+1 are written into ``u_beams`` at words 4b+e.
With two lanes, each beam and channel takes two cycles, one for rows 0 and 1 and one for rows 2 and 3.

In the elevation phase the lanes read the four words of beam b from ``u_beams``, round them, and multiply them by the twiddles of bin k. The four products form X[b][k].
The power unit squares X, and the peak unit keeps three columns of eight powers, judges each column once its right neighbour column is known, and keeps the four highest-ranking peaks.

The peaks of a detection move to a return buffer when its elevation phase ends. They leave one a cycle while credits allow.
With credits at hand, ``pk_valid`` of the first peak is high 26 cycles after the last cycle of the elevation phase, the depth of the lane, power and peak pipelines, at LANES 2 and at LANES 4.
If the return buffer still holds peaks when the next detection's elevation phase would start, the lanes wait.

Slot release
~~~~~~~~~~~~

A slot is released with a ``slot_free`` pulse when its mask is empty, or when the azimuth phase of its last detection ends.
Cube writes into a slot and lane reads from the other slot never meet on one bank, because each slot has its own four banks.

Memories
--------

========== ================== ===== ========= ===============================================================
instance   kit macro          count level     contents
========== ================== ===== ========= ===============================================================
u_ring0/1  fakeram_256x64     2     top       row ring, even and odd entries
u_cosine   fakeram7_256x32    1     top       direction cosines, index 8b + k
u_queue    fakeram_256x64     1     top       point queue
u_bank0-7  fakeram_256x128    8     partition channel vectors, banks 0 to 3 slot 0 and 4 to 7 slot 1
u_weights  fakeram7_256x32    1     partition azimuth weights
u_beams    fakeregfile_128x64 1     partition azimuth beams, word 4b+e, real part in bits 31 to 0
========== ================== ===== ========= ===============================================================

Every macro sits behind a wrapper (``sram_sp`` for the single-port macros and ``sram_1r1w`` for ``u_beams``) with an enable, a write enable, an address, write data and registered read data.
Read data is registered next to the macro before any multiplexer. A read that the macro samples at edge n is in the wrapper's read register from edge n+1.

Clocks
------

========== =========== =============================== =====================
clock      port        frequency                       use
========== =========== =============================== =====================
clk_core   clk_core    1.1 GHz (0.909 ns)              datapath, both levels
clk_reg    clk_reg     200 MHz, asynchronous           register port
scan       both ports  100 MHz                         scan shift
========== =========== =============================== =====================

The top gates each partition's clock with one clock gate a partition (kit ICG behind the wrapper ``clock_gate``), whose test enable is ``test_mode``.
These four gates close only while VDD_ANG is off, and no other clock is gated. Registers that load under an enable hold their value through a multiplexer ahead of D, so in operation no flop is clock gated.
The statement of work (section 3, Power domains) asks for clock gating throughout, which the design does not meet.

Register port crossing
~~~~~~~~~~~~~~~~~~~~~~

The clk_reg side captures the request in its pin registers and passes a request level through a two-flop synchronizer into clk_core.
Address, write data and the write bit are held stable while that level is high, so they cross as qualified data.
The clk_core side performs the access, loads the read data into a holding register and raises a done level, which returns through a two-flop synchronizer.
The clk_reg side then loads ``reg_rdata`` and raises ``reg_ack`` in the next cycle.

Resets
------

``rst_core_n`` and ``rst_reg_n`` are asynchronous inputs. Each passes a two-flop reset synchronizer in its own domain, whose output is used as a synchronous reset. Only the synchronizers see the raw inputs.

============ =============== =================================================================================
reset        minimum length  effect alone
============ =============== =================================================================================
rst_core_n   8 clk_core      all clk_core logic to reset state; sequencer to its reset state; cube input, point
                             output and BIST stopped; pending register access waits; partitions held in rst_n
rst_reg_n    4 clk_reg       register port to idle with reg_ack low; clk_core registers keep their values; a
                             request in flight is completed or not, and its done level is cleared by the handshake
rst_n        16 clk_core     whole partition to reset state: slots free, queues and peaks empty, ELEV_SHIFT 8
============ =============== =================================================================================

The sequencer's reset state is OFF (``STATUS`` code 0). It keeps isolation on, ``rst_n`` asserted and ``pwr_ang_req`` low, with the partition clocks running while ``pwr_ang_ack`` is high, so a core reset clears the partitions together with the top.
A power-up asked for while ``pwr_ang_ack`` is still high waits in POWER_UP until it falls, so it never sees a stale acknowledge.

Inside the partition, ``rst_n`` passes one flop whose asynchronous set is driven by ``rst_n`` itself, so the partition reset is already asserted at the first edge of a clock that the top ungates during reset.
Release still comes one clk_core edge after ``rst_n`` rises.

Power sequencing
----------------

==== =========================================================== ==============================================================
step power down (ANGLE_RUN or ANGLE_POWER cleared)                power up (ANGLE_POWER set)
==== =========================================================== ==============================================================
1    the next frame starts detection-only                        wait for pwr_ang_ack low, then raise pwr_ang_req
2    DRAIN: every credit back, every peak received, both slots    wait for pwr_ang_ack high
     free in every partition
3    assert isolation                                            ungate partition clocks with rst_n asserted for 32 cycles
4    gate partition clocks                                       release rst_n
5    drop pwr_ang_req, wait for pwr_ang_ack low                  release isolation, enter IDLE
6    enter OFF                                                   with ANGLE_RUN set, enter RUNNING between frames
==== =========================================================== ==============================================================

After DRAIN the sequencer enters IDLE if ANGLE_POWER is still set, and POWER_DOWN otherwise.
ANGLE_POWER cleared in IDLE enters POWER_DOWN at once, so the power-down starts at step 3, without DRAIN.
State changes between IDLE, RUNNING and DRAIN happen only while no frame is in progress at the input, which includes the cycle that accepts a frame's first beat, so every point of one frame has the same kind.
With frames back to back that cycle is the only one between frames, and a mode change still takes effect at the next frame.

Each partition output bit passes a kit AND cell in the wrapper ``iso_clamp`` in the top, whose other input is low while isolation is on, so the clamp value is 0.
Each partition's link registers the sequencer's isolation next to its clamps, so a clamp follows the sequencer one cycle later. The sequencer's steps last many cycles, so the extra cycle changes no order of events.
The four link registers hold the same value, and synthesis merges equal registers, so each carries a keep attribute.
Each register (``link[k].u_link.isolate_q``) is a non-scan flop placed beside its link's clamps.
It drives the 69 functional clamps of its link through buffers and inverters only, and the 4 chain-output clamps through one test-mode AND gate of its own, and no cell on these paths serves another link.
The registers stay off the scan chains, because in test mode they release the clamps through which the partition chains pass.
``pwr_ang_req`` is driven from a register next to its pin, one cycle after the sequencer's request.
In test mode ``pwr_ang_req`` is forced high by a kept OR cell, and isolation is released only while ``pwr_ang_ack`` is high.

Memory BIST
-----------

Each controller runs March C- on all its macros at once, with all-zero and all-one data:
up (w0), up (r0, w1), up (r1, w0), down (r0, w1), down (r1, w0), up (r0).
A 128-word macro runs the same sequence over its own 128 words. A run takes about 2,600 cycles.
Each macro has a sticky fail bit. Done is held until the next start or reset.
The top controller also passes the start to the partitions while IDLE and collects their done and fail bits into ``BIST_ANGLE0`` to ``BIST_ANGLE3``.

Scan
----

Full scan covers both levels. Every chain stays inside one power domain and one clock domain.
Each partition has four chains, and the top four (three on clk_core and one on clk_reg). The partition declares its scan ports in its RTL, with ``scan_out`` tied low until scan insertion.
The partitions' chain outputs pass their scan clamps only in test mode, so ``scan_out[15:0]`` is low in operation and in memory BIST.
Scan flops are the kit's SDFH cells, swapped in by a scripted step after synthesis.
