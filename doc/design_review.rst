Design review
=============

The plan was reviewed against the requirements before design work, and a second time by reading the plan alone.
Each finding below gives the failing case, its severity, the fix now in the specification and the test or run that covers it.
Bench runs are named by their plusargs (``+test=NAME``).

==== ========================================================= ======== ======================================================= ===============================================
id   failing case                                              severity fix                                                     covered by
==== ========================================================= ======== ======================================================= ===============================================
R1   Two slots cap a partition at full rate. A fourth          high     slot released when the azimuth reads of the row's last  ``+test=workload`` (FIGURE detection_cycles),
     detection of a row throttles the input, so a stretch               detection end; detection_cycles measures the interval   assertion on slot and credit counts in doa_top
     with every lane busy at full rate does not exist.                  between detections of one row; rate bound specified
R2   One message per detection with four credits stops the     medium   one message per row with a 64-bit hit mask, one credit  ``+test=dense_row`` (points of other
     single CFAR for 11 detection times on a dense row while            a slot                                                  partitions arrive during the dense row)
     the other partitions run dry.
R3   The last four rows of a frame wait for rows that never    high     flush at the last beat of the frame; edge rows use the  ``+test=frames`` (targets in the first and
     come, so their slots are never released.                           clipped window with 95, 111, 132 or 153 training cells  last four rows, back-to-back frames)
R4   Weights on VDD_ANG are lost at power-down and the only    high     separate ANGLE_POWER and ANGLE_RUN; reported powered-   ``+test=power`` (reload after a power cycle,
     write window is invisible to software.                             idle state for loading; writes in other states are      flagged write while off), ``+test=tables``
                                                                        dropped and flagged
R5   cfg_addr[7:0] is filled by the weights, leaving no        medium   cfg_addr[8:0], settings from word 256; top tables       ``+test=tables``, ``+test=regport``
     address for partition settings.                                    through indirect address and data registers
R6   Peaks of frame F can leave after the first points of      medium   a new frame's first mask is held until the previous     ``+test=frames`` (empty frame, back-to-back),
     frame F+1, and an empty frame has no point for                     frame is complete; one point held back for the last     ``+test=power`` (mode change between frames)
     point_tlast.                                                       flag; an empty frame gives one empty point
R7   A core reset alone leaves the partitions with stale       high     sequencer reset state holds isolation and partition     ``+test=core_reset``, ``+test=resets_random``
     slots and the rail handshake with a stale acknowledge.             reset; every power-up waits for pwr_ang_ack low first
R8   Test mode opens the clamps with VDD_ANG off, and scan     high     in test mode a kept gate holds pwr_ang_req high and     four-state check on the RTL (``scripts/xprop_check.sh``),
     shift toggles the rail request.                                    isolation is released only while pwr_ang_ack is high;   scan shift simulation through all 20 chains of the
                                                                        the acknowledge register is kept off the chains         final netlists (``make scan-shift-top``)
R9   reg port budgets of 2.5 ns cannot be met through a        high     every reg port registered on clk_reg at the             sign-off timing in every mode,
     0.909 ns crossing.                                                 pins; only register-to-register crossings               ``+test=regport``
                                                                        carry the bound
R10  A partition outline set at synthesis misses 53% after     medium   outline fixed at 181.764 by 185.76 um from the routed   utilization check on the routed partition
     routing because of hold buffers and growth.                        area of run angle-d (17,180 um2 at 53%)                 (``make check-floorplan-routed``), runs angle-d, angle-e
R11  Macro power is counted twice in the IR load.              medium   run-time copies of the fakeram Liberty without power    sign-off power and IR runs (``make macro-libs``);
                                                                        groups                                                  partition power 76.5 to 42.8 mW on angle-d
S1   A mode change at a frame boundary hangs the drain when    high     the mode is latched at each frame's first beat and      ``+test=power`` (with each frame's first beat one
     frames arrive back to back, and a frame started at the             carried with the frame; the sequencer also changes      cycle after the last beat of the frame before,
     dispatcher's boundary uses stale bank data.                        state in the cycle that accepts a first beat, and the   ANGLE_RUN cleared, set again and ANGLE_POWER
                                                                        frame takes the mode of the state entered; only angle   cleared during frames; STATUS read throughout)
                                                                        frames are written into partitions; every mask of an
                                                                        angle frame is sent
S2   With the output stalled and a quiet scene, the ring       high     a ring entry is reused only when its row has no         ``+test=backpressure`` (one detection, then
     overwrites a row whose points are still waiting, because           detection without points; the check is part of the      more than 16 empty rows under a stalled output)
     empty masks free slots without credits.                            registered cube_tready
S3   A spectrum without a strict local maximum (energy in one  high     ties broken by the lower cell index, so every spectrum   ``+test=workload`` and model cases with equal
     elevation row, or all zero) returns no peak, so the                has a peak; pk_last marks the final peak of each        elevation powers
     detection never completes.                                         detection
==== ========================================================= ======== ======================================================= ===============================================


Results
-------

The bench runs pass in ``make test`` (``signoff run --only lock,design,bench,mutants,coverage`` on both levels), last run at commit cb64711 in a clean checkout.
The runs named below are angle-j and top-o, the layout of the current design (run record Frame mode, link isolation and the workload window).

==== =================================================================================================
id   result
==== =================================================================================================
R1   ``+test=workload`` passes with detection_cycles = 768 at both levels
R2   ``+test=dense_row`` passes
R3   ``+test=frames`` passes
R4   ``+test=power`` and ``+test=tables`` pass; the power-cycle simulation of the final netlists of top-o and angle-j: R4_PC
R5   ``+test=tables`` and ``+test=regport`` pass
R6   ``+test=frames`` and ``+test=power`` pass
R7   ``+test=core_reset`` and both ``+test=resets_random`` runs pass
R8   four-state check passes at both levels; scan shift passes through the partition's 4 chains and the top's 20 chains (angle-j, top-o)
R9   sign-off timing passes in every mode at both levels: partition setup +4.3 ps, hold +7.8 ps (angle-j); top setup +21.5 ps, hold +9.5 ps (top-o); flat timing on both final netlists setup +4.3 ps, hold +9.5 ps
R10  ``make check-floorplan-routed`` reads 52.9% on angle-j and passes
R11  sign-off power over three streamed dense frames: partition 48.1 mW (angle-j), top 213.5 mW (top-o); drop at the top 1.37% (VDD), 1.19% (VDD_ANG), 1.37% (VSS) (estimates: fakeram views)
S1   ``+test=power`` passes at commit cb64711; with the RTL of commit 4183cb6 it fails (``STATUS shows RUNNING in back-to-back frame 1, expected DRAIN``, and the points of that frame are angle points)
S2   ``+test=backpressure`` passes
S3   ``+test=workload`` passes, and the model's self-tests with equal elevation powers pass
==== =================================================================================================

Isolation change after release 1.0
----------------------------------

The plan for release 1.1, in which each link's isolation register stands beside its own clamps as a functional ECO on the released top, was read against the requirements and the released project.

==== ========================================================= ======== ======================================================= ===============================================
id   failing case                                              severity fix                                                     covered by
==== ========================================================= ======== ======================================================= ===============================================
E1   New isolation registers stitched into the clk_core        high     the three registers are the same non-scan flop as       scan shift on the ECO database
     chains would toggle the clamps that partition chains 4             link 0's, they match SCAN_EXCLUDE, and no chain is      (23,222 top scan flops on 20 chains)
     to 15 pass during shift.                                           touched
E2   A rule that follows buffers only fails a correct ECO,     high     each link's 73 enables must trace through buffers and   ``make check-domains`` on the ECO database, and
     and an ECO that keeps the shared test-mode gate leaves             inverters to that link's own register, the 4 chain      as a negative input on release 1.0's final
     three links' chain clamps on link 0's register.                    outputs through exactly one gate of that link; every    netlist and a reduced netlist with a shared gate
                                                                        link gets its own gate beside its register
E3   The top's incremental detailed route stopped once on      high     only the touched nets and the port clock nets are       the ECO stage's own route, open and hold checks;
     DRT-1231 at an untouched flop, and a later one left a              routed again; on DRT-1231 the nets named lose their     sign-off's routing, parasitics and lvs
     port branch open.                                                  wires and the route runs again; the stage checks
                                                                        opens and scan hold at FF
E4   A clean run of release 1.0 plus the ECO exceeds a         medium   release 1.1's make signoff signs off the partition and  the clean-run record of release 1.1
     working day.                                                       the ECO configuration only; the partition's release
                                                                        run follows its sign-off; the clean run may span two
                                                                        invocations on one build folder
E5   March C- reads the last word in earlier passes, so a      low      none; mutant top 103 stays a listed survivor            the mutant record
     planted last-word fault cannot expose the early BIST
     done of mutant top 103.
==== ========================================================= ======== ======================================================= ===============================================

The results below are those of run iso-f (the ECO's stage record), on the ECO's routed database, and of its sign-off run.

==== =================================================================================================
id   result
==== =================================================================================================
E1   scan shift on the ECO database passes: 23,222 top scan flops on 20 chains, none off them; the three new registers are the only new flops without scan
E2   check-domains passes on the ECO database, each link's 73 enables from its own register and gate; it fails on release 1.0's final netlist and on the reduced netlist with a shared gate
E3   the touched nets, the port clock nets and the two nets that the global route stripped were routed in a process of their own; DRT-1231 stopped the first process on an untouched flop's scan enable, and the second, with that net's wire removed, ended clean; the stage's open check and scan hold at FF (+4.4 ps) pass, and the command's routing (0 of 27,820 nets open), parasitics and lvs pass. The same retry inside one process (runs iso-a to iso-d) left 108 violations in the router that the written database does not hold
E4   no clean run of the ECO ran to its end (clean-b and clean-c abandoned, clean-d stopped after its first invocation); the ECO left the build, and the current design carries the four registers in its RTL, laid out in run top-o, where scan shift (23,222 scan flops on 20 chains) and check-domains (each link's 73 enables from its own register) pass
E5   mutant top 103 stays a listed survivor
==== =================================================================================================
