Floorplan and clocking
======================

The top ``doa_top`` is an L of 574 by 391.28 um. Its upper-right quarter, the notch, holds the Doppler FFT engine of the chip and is not part of the block.
The four partitions are hard blocks of one hardened ``doa_angle``. P1, P2 and P3 form the south row from west to east, and P0 stands on P1 in the west column.
The top's own logic and its four macros lie in the top area east of P0 and above the south row, and in the channels.

Partition
---------

The partition is a rectangle of 181.764 by 185.76 um. Its width follows from the bank row and its height from 53% utilization of the routed design, counted as cells, taps and macros over the core.

============================== ================ ===============
item                           size             area (um2)
============================== ================ ===============
u_bank0 to u_bank7             8 x 16.72 x 84   11,236
u_weights                      8.36 x 42        351
u_beams                        8.36 x 33.6      281
macros together                                 11,868
cells, taps and macros routed                   17,180
core needed at 53%                              32,415
core of 181.764 x 181.44                        32,980
============================== ================ ===============

The routed area is that of run angle-d, the first partition taken to GDS, on a die of 181.764 by 194.4 um where it came to 49.7%.
The core height is a multiple of 2.16 um (eight rows and a whole number of M4 tracks), and the core keeps 2.16 um from the north and south edges, because the grid tool drops the vias of rails that lie on the die edge.
The trial die of 181.764 by 177.12 um had reached 53.6% at placement (run angle-c) and would have come to about 54.7% once routed, which review finding R10 foresaw.
The outline is fixed from here on, and the utilization of the routed partition is held to at most 53% by the floorplan check.

The eight banks stand in one row along the south edge as four facing pairs. In each pair the west bank is flipped (FN) and the east bank is not (N), so both pin edges face a 12 um gap.
A pair is 16.72 + 12 + 16.72 = 45.44 um wide, and four pairs take 181.76 um, which sets the partition width.
Each gap holds one bank of slot 0 and one of slot 1, with the write and read registers of both.
Banks 0 to 3 hold slot 0 and banks 4 to 7 slot 1, and pair j holds banks j and j+4, so a slot's write traffic and the other slot's lane reads are spread over all four gaps.
The weights and beams macros and the lanes are above the bank row, and the signal pins are on the north edge's east half and the east edge's north half, so the logic core is in the north-east corner.

The partition routes signals on M1 to M6. Its grid has M1 and M2 rails, M5 straps at a 2.7 um pitch and M6 straps at a 5.4 um pitch, with the supply pins on the M6 straps.
The M5 straps end at the core, so the north edge's M5 signal pins never touch them. At a 5.4 um M5 pitch the drop inside the partition was 0.54% (run angle-e) against its 0.4% share, with the worst cells in the gaps between facing banks.

Top
---

============ ================ ============ ================================
instance     place            orientation  pins face
============ ================ ============ ================================
u_angle1     south-west       N            horizontal channel
u_angle0     above u_angle1   FS           the same channel, mirrored
u_angle2     south row middle FN           horizontal channel
u_angle3     south row east   FN           horizontal channel, under notch
============ ================ ============ ================================

A 12 um horizontal channel runs along the top of the south row, and 12 um vertical channels separate P1 from P2 and P2 from P3.
Three partition widths and two channels take 3 x 181.764 + 2 x 12 = 569.3 um of the 574 um width, and two partition heights and one channel take 2 x 185.76 + 12 = 383.5 um of the 391.28 um height, with 2.16 um at the south and west edges and the rest at the north edge.
The notch's lower edge is the top of the horizontal channel, at 2.16 + 185.76 + 12 = 199.92 um.
The clamps of each partition stand in the channel next to its pins, ahead of the first top flop.

================== ========= ========= =====================================================================================================================
direction          top       partition what each share holds
================== ========= ========= =====================================================================================================================
top to partition   600 ps    282 ps    top: distribution register, up to 200 um of repeated wire, clock mismatch; partition: port buffer, pin register setup
partition to top   600 ps    282 ps    partition: output register, port buffer; top: clamp in the channel, wire, first top flop
================== ========= ========= =====================================================================================================================

Both shares add to 882 ps, the period less the 27 ps of setup uncertainty.
The partition's SDC states them as input and output delays of 600 ps against the mean clock arrival, with minimum delays of 0.
``scan_en`` and ``test_mode`` are static in functional operation and have 0 ps. In scan mode every port has 2.5 ns, the tester's budget.
In the top's functional modes the scan inputs have 0 ps, because they reach only scan inputs, and the scan outputs 100 ps: the partitions' chain outputs pass their clamps only in test mode, and the top's own chain outputs, which follow their last flops, are read only in shift. Sign-off refused a 0 ps output budget (run top-f).

Boundary budget
---------------

The split follows from the period of 909 ps at SS. The 27 ps of setup uncertainty come off first, and the 882 ps left are shared so that each side carries its own clock-to-output or setup and the top also carries the channel.
On the partition's side of an input there is the port buffer (about 25 ps), the hold buffers that its repair puts on a pin with a 0 ps minimum delay (up to five of about 30 ps), the pin register's setup (about 20 ps) and its clock offset from the mean (up to 40 ps), about 240 ps in all. An output holds the register's clock-to-output (62 to 95 ps for SDFHx1), an inverter, a placement buffer, the port buffer and the register's clock offset from the mean.
Both are given 282 ps, which leaves 600 ps to the top. The top's side of an input holds the distribution register's clock-to-output, up to 200 um of repeated wire (four BUFx12f stages of 60 um, 27 to 61 ps each), a gate or two and the offset between the top's tree and the partition's. An output holds the clamp in the channel (22 to 80 ps), the wire and the first top flop's setup (19 to 40 ps).
What is left of the 600 ps serves the nets that the channel feeds carry across the south row, about 570 um long.

The routed top (run top-h, with the copies of run angle-f, flat timing at SS) uses the split as below. Each row is the worst setup path through the copy's signal pins. The boundary is taken at the first partition cell of an input and at the port buffer's output of an output, and both shares are counted from the copy's mean clock arrival, so that they add up to the period less the slack. The partition's share includes the 27 ps of uncertainty, so its budget is 309 ps.

======== ========= ===================================================== ======== ============== ==========
copy     direction path                                                  top (ps) partition (ps) slack (ps)
======== ========= ===================================================== ======== ============== ==========
u_angle0 input     ``u_dispatch.det_mask[52]`` to ``det_mask_reg[52]``   285.4    324.9          298.6
u_angle1 input     ``u_dispatch.det_mask[52]`` to ``det_mask_reg[52]``   277.2    325.9          305.9
u_angle2 input     ``u_dispatch.det_mask[47]`` to ``det_mask_reg[47]``   246.5    325.6          336.9
u_angle3 input     ``u_regs.cosine_data[9]`` to ``cfg_wdata_reg[9]``     552.9    263.8          92.3
u_angle0 output    ``bist_fail[7]`` to ``link[0].u_link.bist_fail_q[7]`` 157.0    294.0          458.0
u_angle1 output    ``bist_fail[6]`` to ``link[1].u_link.bist_fail_q[6]`` 183.6    286.4          438.9
u_angle2 output    ``bist_fail[6]`` to ``link[2].u_link.bist_fail_q[6]`` 164.7    286.8          457.6
u_angle3 output    ``bist_done`` to ``link[3].u_link.bist_done_q``       344.3    241.1          323.6
======== ========= ===================================================== ======== ============== ==========

The top uses at most 553 ps of its 600 ps, on the input of ``u_angle3`` that is fed along the channel from the register block. The outputs use 157 to 344 ps of it.
On the ``det_mask`` inputs of the three other copies the partition takes 325 ps, 16 ps over its share. The pin is driven by a BUFx2 placement buffer of the top that loads 38.5 fF, and its 256 ps slew makes the first of the pin's five hold buffers take 83 ps, where the partition's own sign-off assumes a BUFx2 on the pin alone. The top's unused share covers this with over 290 ps of slack.

Clock
-----

Each partition is clocked through a clock gate in the top, and its own tree adds about 280 ps at the slow corner (the mean of the shortest and longest clock tree path in its timing view).
After global placement each gate is moved beside its partition's clock pin, in the channel, so that the gated clock is a short wire. Left to the placer, the gate of ``u_angle3`` landed beside the gates of P1 and P2 in run top-n, and its gated clock went around P2 through repeaters and reached ``u_angle3`` 166 ps after ``u_angle2`` at the fast corner.
The top's tree builder treats the gate as a single sink, so after the tree the flow compares the mean clock arrival of the top's registers with that of the partitions' registers and moves the top's register tree at its root by whole buffers, a delay buffer more when the partitions are later, one of the tree builder's delay buffers less when they are earlier, until the two are within half a buffer.
The top's four memories are taken off the clock before the tree is built and are then clocked from the nearest leaf of the register tree, so that they do not join the tree of the clock gates.
The rail request and acknowledge registers stand at the north end of the P2-P3 channel, among the channel's other port registers, while their port buffers and the request's kept gate stand at the pins on the south edge. At the pins, at the end of a 190 um clock branch, they were clocked 188 ps after the mean of the port registers (run top-f, limit 45 ps); the 450 ps outside budget leaves over 300 ps for the buffered wire down the channel.
No layer below M7 crosses a partition, and M7 is vertical, so every west-east connection between the P1-P2 and P2-P3 channels runs through the horizontal channel, about 570 um where a straight line measures 190. The tree builder and the repairs draw straight lines, so after the tree the flow gives each such connection a chain of buffers along the channels, one every 60 um (``flow/doa_top/channel_feeds.tcl``): the four clock gates take their clock from the clock port by three chains of four BUFx12 (201 to 205 um; the gates of P1 and P2 face each other and share one), their enable by chains of their own, and every signal net with pins on both sides of a partition of the south row gets a chain to its far pins (65 nets in run top-h). The ECO stage makes those repeaters BUFx12f.
Clock nets are routed on M4 to M7, near the M5 that the tree's wire estimate assumes. The global router's session does not keep the layer settings made at the floorplan, so they are read again before global routing; in run top-f, without that, the branch to one partition's clock gate ran on M2 and M3 and arrived 266 ps late with a 0.8 ns slew.

Power grid and bumps
--------------------

The top adds M7 straps over its own area and over each partition, where they meet the partition's M6 pins, and an M8 and M9 mesh of VDD, VDD_ANG and VSS over the whole L.
Every strap of a net crosses every other strap of that net, so the four partitions' VDD_ANG and the VSS of both domains are joined in metal.
The M8 and M9 straps are 1.8 um wide at 1.0 um spacing (the deck allows 2.0 um and asks 1.0 um between wide shapes), in groups of four, VSS, VDD, VDD_ANG, VDD, every 11.2 um. VDD takes two straps in each group because its current comes from four bumps and crosses the partitions to reach the channels.
Run top-f, with one 1.6 um strap of each net every 12.5 um on M9 and every 21.6 um on M8, dropped 3.53% on VDD, 2.42% on VSS and 2.19% on VDD_ANG against the 2.0% limit.

The bumps stand on a 50 um array that starts 25 um from the south-west corner, one 16 um pad a site, over the whole L except the notch.
VSS takes the sites whose column and row add to an even number. Of the others, a site over a partition feeds VDD_ANG and any other site VDD.
Each bump is a set of feed points on the M9 straps of its net under the pad. The 11.2 um group puts at least one strap of each net under every pad.

======== ===== =========================================================
net      bumps sites
======== ===== =========================================================
VSS      34    every other site, over partitions and the top alike
VDD_ANG  30    odd sites over a partition
VDD      4     odd sites over the top area, none falls on a channel
======== ===== =========================================================

VDD has only these four bumps, and it reaches the channels over the M8 and M9 mesh. Its drop is judged at the top's sign-off with the bumps as the only feed points.
The outline (partition 181.764 by 185.76 um, L 574 by 391.28 um) and this bump map are fixed from RTL freeze on.

